# Scan shift simulation of the stitched netlist in Poppy, on a netlist that laypnr writes from the layout

SCAN_DIR := $(BUILD)/scan
SCAN_DB ?= $(FLOW_DIR)/place.odb
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
SCAN_MODELS = $(wildcard $(SCAN_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_KIT_MODELS)/empty.v $(SCAN_CELLS) \
  $(wildcard rtl/models/*.sv)
SCAN_SIM = poppy sim --threads 4 --build-threads 4 -nospecify --top scan_shift_tb $(SCAN_MODELS)
SCAN_BROKEN_CHAIN := 5

.PHONY: scan-shift scan-shift-final scan-shift-broken scan-shift-broken-input scan-shift-broken-enable

# The placement stage writes its database beside its DEF
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.def

# Stitched netlists of the placed and the routed database
SCAN_FINAL_DIR := $(BUILD)/scan-final

$(SCAN_DIR)/cpb.v: $(SCAN_DB)
$(SCAN_FINAL_DIR)/cpb.v: $(ROUTE_DIR)/final.odb

$(SCAN_DIR)/cpb.v $(SCAN_FINAL_DIR)/cpb.v: tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(filter %.odb,$^) SCAN_NETLIST=$@ $(ROUTER_RUN) tests/scan/write_netlist.tcl

$(SCAN_CELLS) &: tests/scan/cell_models.tcl
	tclsh tests/scan/cell_models.tcl $(SCAN_KIT_MODELS) $(SCAN_DIR)/cells

# Chain trace, then the shift, of netlist $(1) in folder $(2). Both run, and either one failing fails the check.
scan_check = tclsh tests/scan/trace_chains.tcl $(1) $(2)/chains.svh $(2)/chains.txt | tee $(2)/trace.log; \
  trace=$${PIPESTATUS[0]}; \
  $(SCAN_SIM) +incdir+$(2) $(1) tests/scan/scan_shift_tb.sv 2>&1 | tee $(2)/shift.log; \
  shift=$${PIPESTATUS[0]}; \
  test $$trace -eq 0 -a $$shift -eq 0

scan-shift: $(SCAN_DIR)/cpb.v $(SCAN_CELLS)
	$(call scan_check,$(SCAN_DIR)/cpb.v,$(SCAN_DIR))

scan-shift-final: $(SCAN_FINAL_DIR)/cpb.v $(SCAN_CELLS)
	$(call scan_check,$(SCAN_FINAL_DIR)/cpb.v,$(SCAN_FINAL_DIR))

# The same check on copies with one chain broken must fail on that chain and pass the others
scan-shift-broken: scan-shift-broken-input scan-shift-broken-enable

scan-shift-broken-input scan-shift-broken-enable: scan-shift-broken-%: scan-shift
	@mkdir -p $(SCAN_DIR)/broken/$*
	tclsh tests/scan/break_chain.tcl $(SCAN_DIR)/cpb.v $(SCAN_DIR)/chains.txt $(SCAN_BROKEN_CHAIN) $* \
	  $(SCAN_DIR)/broken/$*/cpb.v
	if ( $(call scan_check,$(SCAN_DIR)/broken/$*/cpb.v,$(SCAN_DIR)/broken/$*) ); then \
	  echo "scan-shift-broken: the check passed chain $(SCAN_BROKEN_CHAIN) with its $* broken"; exit 1; fi
	grep -q "chain $(SCAN_BROKEN_CHAIN) of [0-9]* flops FAILS" $(SCAN_DIR)/broken/$*/shift.log
	test $$(grep -c "flops passes" $(SCAN_DIR)/broken/$*/shift.log) -eq $$(($$(wc -l < $(SCAN_DIR)/chains.txt) - 1))
	@echo "scan-shift-broken: the check fails chain $(SCAN_BROKEN_CHAIN) with its $* broken, and only that chain"
