# Drain pin move on the routed base layout (make eco), its layout checks, equivalence with the RTL and scan shift.
# The stages run in laypnr; eqcheck, gatesyn and Poppy come in through the recipes of equiv.mk and scan.mk. This file
# is read before those, so their files are named here in full.

ECO_DIR := $(BUILD)/eco
ECO_BASE := $(ROUTE_DIR)/final.odb
export ECO_DIR ECO_BASE

ECO_SETTINGS := flow/settings.tcl flow/eco_settings.tcl $(wildcard constraints/eco/*.sdc) constraints/func.sdc \
  constraints/shift.sdc constraints/cpb_common.sdc

.PHONY: eco checks-eco equiv-eco scan-shift-eco eco-report

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.spef $(ECO_DIR)/final.v

# Three stages, each on the database that the one before saved
$(ECO_DIR)/place.sha256: $(ECO_BASE) $(ECO_SETTINGS) flow/eco_place.tcl $(wildcard tools/hooks/eco_*.tcl) FORCE
	$(input_sums)

$(ECO_DIR)/route.sha256: $(ECO_DIR)/place.odb $(ECO_SETTINGS) flow/eco_route.tcl $(wildcard tools/hooks/route_*.tcl) FORCE
	$(input_sums)

$(ECO_DIR)/final.sha256: $(ECO_DIR)/route.odb $(ECO_SETTINGS) flow/eco_finish.tcl FORCE
	$(input_sums)

$(ECO_DIR)/place.odb: $(ECO_DIR)/place.sha256
	$(ROUTER_RUN) flow/eco_place.tcl 2>&1 | tee $(ECO_DIR)/place.log

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.sha256
	$(ROUTER_RUN) flow/eco_route.tcl 2>&1 | tee $(ECO_DIR)/route.log

$(ECO_DIR)/final.def: $(ECO_DIR)/final.sha256
	$(ROUTER_RUN) flow/eco_finish.tcl 2>&1 | tee $(ECO_DIR)/finish.log

$(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_DIR)/final.v: $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/stream.py
	klayout -b -r flow/stream.py -rd def_file=$< -rd gds=$@ 2>&1 | tee $(ECO_DIR)/stream.log

# Clock slew, port registers and cell shares of the ECO layout, as make checks runs them on the base. It reads the
# files that make eco left and builds nothing, because ROUTE_DIR here names the ECO folder.
checks-eco: ROUTE_DIR = $(ECO_DIR)
checks-eco:
	@test -f $(ECO_DIR)/final.odb -a -f $(ECO_DIR)/final.spef || { echo "checks-eco: run make eco first"; exit 1; }
	$(run_checks)

# Equivalence of the ECO netlist with the frozen RTL
equiv-eco: $(BUILD)/equiv/eco/passed

$(BUILD)/equiv/eco/passed: $(ECO_DIR)/final.odb $(SYNTH_DIR)/cpb.v $(RTL_FILES) tools/equiv/layout.yaml \
  tools/equiv/write_netlist.tcl tools/equiv/drop_ports.tcl tools/equiv/summary.tcl tools/equiv.mk
	$(call equiv_layout,eco,$(ECO_DIR)/final.odb)

# Scan shift of the ECO netlist through all 16 chains
scan-shift-eco: $(BUILD)/scan-eco/cpb.v $(BUILD)/scan/cells/asap7_L.v $(BUILD)/scan/cells/asap7_SL.v
	$(call scan_check,$(BUILD)/scan-eco/cpb.v,$(BUILD)/scan-eco)

$(BUILD)/scan-eco/cpb.v: $(ECO_DIR)/final.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(ROUTER_RUN) tests/scan/write_netlist.tcl

# Records for runs/eco.rst: the cells touched, the clock tree against the base's (whose make checks and make
# checks-eco reports it reads), and the port path slacks of the base under both budgets and of the ECO layout.
# Every part runs, and any failure fails the target.
ECO_REPORT := $(ECO_DIR)/report

eco-report: $(ECO_DIR)/final.def $(ECO_DIR)/final.spef
	@mkdir -p $(ECO_REPORT); status=0; \
	python3 eco/touched_cells.py $(ROUTE_DIR)/final.def $(ECO_DIR)/final.def $(ECO_REPORT)/touched_cells.txt || status=1; \
	python3 eco/compare_clock_tree.py $(ROUTE_DIR)/final.def $(ECO_DIR)/final.def $(ROUTE_DIR)/checks $(ECO_DIR)/checks \
	  $(ECO_REPORT)/clock_tree.txt || status=1; \
	for run in "base constraints/func.sdc $(ROUTE_DIR)" "base_eco_budgets constraints/eco/func.sdc $(ROUTE_DIR)" \
	  "eco constraints/eco/func.sdc $(ECO_DIR)"; do \
	  set -- $$run; \
	  SLACK_DB=$$3/final.odb SLACK_SPEF=$$3/final.spef SLACK_SDC=$$2 SLACK_OUT=$(ECO_REPORT)/port_slack_$$1.txt \
	    $(ROUTER_RUN) flow/eco_port_slack.tcl > $(ECO_REPORT)/port_slack_$$1.log 2>&1 || status=1; \
	  echo "$$1:"; cat $(ECO_REPORT)/port_slack_$$1.txt; \
	done; \
	exit $$status
