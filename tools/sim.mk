# Testbench runs in Poppy, and in Verilator as the sign-off builds the bench

SIM_DIR := $(BUILD)/bench
SIM_THREADS ?= 4
SIM_RUNS := workload backpressure discontinuity overflow descriptors malformed stc reset_core reset_ahb \
  reset_stc reset_all latency underflow_mark
SIM_MODELS := rtl/models/ICGx1_ASAP7_75t_L.sv $(wildcard rtl/models/fake*.sv)
SIM_SOURCES := $(SIM_MODELS) $(RTL_FILES) $(shell grep '^tb/' tb/files.f)
SIM_PERIOD := +period_ns=0.851
POPPY_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(SIM_MODELS) $(RTL_FILES)

.PHONY: sim xcheck sim-random-start sim-verilator $(addprefix sim-,$(SIM_RUNS))

sim: $(addprefix sim-,$(SIM_RUNS))

# A run passes when its last line is BENCH PASS
$(addprefix sim-,$(SIM_RUNS)): sim-%:
	@mkdir -p $(SIM_DIR)
	$(POPPY_SIM) -f tb/files.f --top cpb_tb +test=$* $(SIM_PERIOD) > $(SIM_DIR)/$*.log 2>&1; \
	  status=$$?; grep -v "warning:" $(SIM_DIR)/$*.log | tail -n 4; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/$*.log)" = "BENCH PASS"

# Registers and memories start unknown, and the control outputs must be known once the resets have acted
xcheck:
	@mkdir -p $(SIM_DIR)
	$(POPPY_SIM) tb/cpb_xcheck_tb.sv --top cpb_xcheck_tb > $(SIM_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep "XCHECK" $(SIM_DIR)/xcheck.log; \
	  test $$status -eq 0 && grep -q "XCHECK PASS" $(SIM_DIR)/xcheck.log

# The reset runs again from random start states of the block, in two states
SIM_RANDOM_SEEDS := 1 2 3
SIM_RESET_RUNS := reset_core reset_ahb reset_stc reset_all

sim-random-start:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for seed in $(SIM_RANDOM_SEEDS); do for run in $(SIM_RESET_RUNS); do \
	  log=$(SIM_DIR)/random-$$seed-$$run.log; \
	  $(POPPY_SIM) --two-state=random:$$seed --two-state-module cpb -f tb/files.f --top cpb_tb +test=$$run \
	    $(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $$log); \
	  printf "seed %s %-12s %s\n" $$seed $$run "$$last"; \
	  test $$status -eq 0 -a "$$last" = "BENCH PASS" || failed=1; \
	done; done; \
	test $$failed -eq 0

# The bench as the sign-off builds and runs it, with each run's time
$(SIM_DIR)/verilator/cpb_tb: $(SIM_SOURCES) tb/cpb_tb_tests.svh tb/files.f
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cpb_tb \
	  -Mdir $(SIM_DIR)/verilator -o cpb_tb $(SIM_MODELS) $(RTL_FILES) -f tb/files.f > $(SIM_DIR)/verilator.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/cpb_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s%N); \
	  timeout 120 $< +test=$$run $(SIM_PERIOD) > $(SIM_DIR)/verilator-$$run.log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -v "^- " $(SIM_DIR)/verilator-$$run.log | tail -n 1); \
	  printf "%-14s %6d ms  %s\n" $$run $$milliseconds "$$last"; \
	  test "$$last" = "BENCH PASS" || failed=1; \
	done; \
	test $$failed -eq 0
