# Equivalence of the synthesized and laid-out netlists with the RTL, by eqcheck. Only its exit 0 passes: 1 is a
# difference and 2 is no answer within the budget, and both fail the target.

EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS := 6
EQUIV_WALL_S := 900

# Slow-corner Liberty as synthesis reads it, LVT first and the SRAM macros last. The macros have no function in
# their views, so both sides keep them as boxes that are compared at their pins.
EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,\
  $(sort $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(EQUIV_NLDM)/$(macro).lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY_LIST := [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))]

.PHONY: equiv-synth equiv-place equiv-final

equiv-synth: $(EQUIV_DIR)/synth/passed
equiv-place: $(EQUIV_DIR)/place/passed
equiv-final: $(EQUIV_DIR)/final/passed

# A later layout stage whose database is FLOW_DIR/STAGE.odb is checked by make equiv-STAGE
equiv-%: $(EQUIV_DIR)/%/passed
	@true

# The checker refuses paths through a symbolic link and inputs in its own folder, so each job runs in the real
# path of its folder and reads copies in in/ below it.
define equiv_run
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  $(1) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; checker_status=$$?; cat eqcheck.out; \
	  tclsh $(CURDIR)/tools/equiv/summary.tcl report.json $(2) > summary.txt; summary_status=$$?; cat summary.txt; \
	  test $$checker_status -eq 0 -a $$summary_status -eq 0; }
	touch $@
endef

# Synthesized netlist, with the stages of synthesis as hints
$(EQUIV_DIR)/synth/passed: $(SYNTH_DIR)/cpb.v $(RTL_FILES) tools/equiv/synth.yaml tools/equiv/summary.tcl tools/equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/cpb.v $(@D)/in/cpb.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	gatesyn ref --top cpb $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(EQUIV_THREADS) \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_FILES) 2>&1 | tee $(@D)/ref.log
	$(call equiv_run,tools/equiv/synth.yaml,synth)

# Netlist of layout stage $(1), written from database $(2) by the router. scan_out leaves the reference and a copy
# of the netlist, and the job holds scan_en at 0.
define equiv_layout
	rm -rf $(@D)
	mkdir -p $(@D)/in
	EQUIV_DB=$(2) EQUIV_NETLIST=$(@D)/cpb_$(1).v $(ROUTER_RUN) tools/equiv/write_netlist.tcl 2>&1 \
	  | tee $(@D)/write_netlist.log
	tclsh tools/equiv/drop_ports.tcl $(@D)/cpb_$(1).v $(@D)/in/cpb.v scan_out
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	gatesyn ref --top cpb $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_FILES) 2>&1 | tee $(@D)/ref.log
	$(call equiv_run,tools/equiv/layout.yaml,$(1))
endef

EQUIV_LAYOUT_INPUTS := $(SYNTH_DIR)/cpb.v $(RTL_FILES) tools/equiv/layout.yaml tools/equiv/write_netlist.tcl \
  tools/equiv/drop_ports.tcl tools/equiv/summary.tcl tools/equiv.mk

# Stages whose database lies in FLOW_DIR, placement among them
$(EQUIV_DIR)/%/passed: $(FLOW_DIR)/%.def $(EQUIV_LAYOUT_INPUTS)
	$(call equiv_layout,$*,$(FLOW_DIR)/$*.odb)

# The routed database with fill, the last netlist of the flow
$(EQUIV_DIR)/final/passed: $(ROUTE_DIR)/final.odb $(EQUIV_LAYOUT_INPUTS)
	$(call equiv_layout,final,$(ROUTE_DIR)/final.odb)
