# Equivalence of the mutants that the sign-off's mutant check leaves alive but whose change no output can see,
# by gatesyn and eqcheck (tools/mutant_equiv.sh). Each survivor must be proved EQUIVALENT to the RTL, and the
# control, which does change the logic, must be found different. Any other end fails the target.

MUTANT_DIR := $(BUILD)/mutant-equiv
MUTANTS_EQUIVALENT := survivor18_packer_align survivor22_drain_arbiter
MUTANTS_DIFFERENT := control_ahb_size
# survivor101_packer_programs is in neither list: eqcheck gave no answer for it, with and without the resets named
# and scan_en held at 0 (runs/mutant_survivors.rst). Its target runs with MUTANT_EXPECT given on the command line.
MUTANT_LIBERTY_LIST = $(EQUIV_LIBERTY_LIST)
export MUTANT_LIBERTY_LIST EQUIV_THREADS EQUIV_WALL_S

.PHONY: mutant-equiv

mutant-equiv: $(foreach mutant,$(MUTANTS_EQUIVALENT) $(MUTANTS_DIFFERENT),$(MUTANT_DIR)/$(mutant)/passed)
	@cat $(foreach mutant,$(MUTANTS_EQUIVALENT) $(MUTANTS_DIFFERENT),$(MUTANT_DIR)/$(mutant)/passed)

# Reference of the unchanged RTL, as the equivalence of the synthesized netlist takes it
$(MUTANT_DIR)/ref/ref.v: $(RTL_FILES) tools/mutants.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn ref --top cpb $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(EQUIV_THREADS) \
	  --findings $(@D)/ref.findings -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/ref.log

MUTANT_INPUTS := $(MUTANT_DIR)/ref/ref.v $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc tools/equiv/synth.yaml \
  tools/equiv/summary.tcl tools/mutant_equiv.sh tools/mutants.mk

$(foreach mutant,$(MUTANTS_EQUIVALENT),$(eval $(MUTANT_DIR)/$(mutant)/passed: MUTANT_EXPECT := equivalent))
$(foreach mutant,$(MUTANTS_DIFFERENT),$(eval $(MUTANT_DIR)/$(mutant)/passed: MUTANT_EXPECT := different))

$(MUTANT_DIR)/%/passed: tests/mutants/%.sed $(MUTANT_INPUTS)
	tools/mutant_equiv.sh $< $(@D) $(MUTANT_DIR)/ref $(MUTANT_EXPECT) $(RTL_FILES) 2>&1 | tee $(@D).log
	tail -n 1 $(@D).log > $@
