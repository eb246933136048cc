# Tool commands of the build: gatesyn synthesizes, laypnr places and routes, openroad draws and checks DEF files.
# Stage scripts outside tools/ keep to OpenROAD's commands, so ROUTER_RUN may name openroad instead.

SYNTH_SCRIPT := tools/synth.tcl
ROUTER_RUN := laypnr -exit
VIEWER_RUN := openroad -no_splash -exit
FLOW_HOOKS := tools/hooks
export FLOW_HOOKS

# Synthesis at the slow corner, with the inner stages kept for equivalence
$(SYNTH_DIR)/cpb.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
