# Testbench runs in Poppy, and in Verilator as the sign-off builds the bench

SIM_DIR := $(BUILD)/bench
SIM_THREADS ?= 4

# A run of this list that fails is listed in signoff/pending under sim-RUN, with hyphens for underscores.
# On the RTL of 95b88a7 with the bench of 1f9e467 every run passes seeds 1 to 20 and 12, 32 and 48 programs.
SIM_RUNS := workload backpressure discontinuity overflow descriptors malformed stc reset_core reset_ahb \
  reset_stc reset_all latency underflow_mark rewind underflow_discard underflow_two_discards underflow_order \
  duplicates rewind_paths third_repeated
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

# The reset runs again from random start states of the block, in two states. Then a bad core state forced after
# the reset must still fire the checks in cpb_ingress and cpb_drain, so that their hold-off hides nothing.
SIM_RANDOM_SEEDS := 1 2 3 4 5 6 7 8
SIM_RESET_RUNS := reset_core reset_ahb reset_stc reset_all

sim-random-start:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for seed in $(SIM_RANDOM_SEEDS); do for run in $(SIM_RESET_RUNS); do \
	  log=$(SIM_DIR)/random-$$seed-$$run.log; \
	  $(POPPY_SIM) --two-state=random:$$seed --two-state-module cpb -f tb/files.f --top cpb_tb +test=$$run \
	    $(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $$log); \
	  printf "seed %s %-12s %s, exit %s\n" $$seed $$run "$$last" $$status; \
	  test $$status -eq 0 -a "$$last" = "BENCH PASS" || failed=1; \
	done; done; \
	log=$(SIM_DIR)/random-bad-state.log; \
	$(POPPY_SIM) --two-state=random:1 --two-state-module cpb -f tb/files.f tests/cases/bad_state_after_reset.sv \
	  --top cpb_tb --top cpb_tb_bad_state +test=latency $(SIM_PERIOD) > $$log 2>&1; \
	fired=$$(grep -E -c "cpb_(ingress|drain).sv:[0-9]+: \[ProcAssertFail\]" $$log); \
	printf "bad state forced after reset: %s checks fired\n" $$fired; \
	grep -q "cpb_ingress.sv:[0-9]*: \[ProcAssertFail\]" $$log && grep -q "cpb_drain.sv:[0-9]*: \[ProcAssertFail\]" $$log || failed=1; \
	test $$failed -eq 0

# The bench as the sign-off builds and runs it, with each run's time
$(SIM_DIR)/verilator/cpb_tb: $(SIM_SOURCES) tb/cpb_tb_tests.svh tb/files.f
	@mkdir -p $(SIM_DIR)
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

# Every run on many seeds, three simulations at a time. A run's log is seeds/RUN-SEED.log, and the summary
# names each failure with its row in signoff/pending, if it has one: a row for that log (sim-seeds-RUN-SEED) or
# for every seed of the run (sim-RUN, with hyphens for underscores). Not part of the landing check.
SEEDS ?= $(shell seq 1 20)
SWEEP_JOBS ?= 3
SWEEP_THREADS ?= 2
SEED_DIR := $(SIM_DIR)/seeds
SEED_LOGS := $(foreach seed,$(SEEDS),$(foreach run,$(SIM_RUNS),$(SEED_DIR)/$(run)-$(seed).log))
POPPY_SWEEP = poppy sim --threads $(SWEEP_THREADS) --build-threads $(SWEEP_THREADS) $(SIM_MODELS) $(RTL_FILES)

.PHONY: sim-seeds sim-programs

# Pass or FAIL of one log, by the exit status and the last line
define sweep_verdict
	status=$$?; last=$$(tail -n 1 $@); \
	  if test $$status -eq 0 -a "$$last" = "BENCH PASS"; then verdict=pass; else verdict=FAIL; fi; \
	  echo $$verdict > $(@:.log=.verdict)
endef

# Counts per run over this call's logs, then every failure, and the target fails on any
define sweep_summary
	@cd $(1) && failed=0; \
	for run in $(SIM_RUNS); do \
	  total=0; passed=0; \
	  for name in $(notdir $(basename $(3))); do \
	    case $$name in $$run-*) total=$$((total + 1)); grep -q pass $$name.verdict && passed=$$((passed + 1));; esac; \
	  done; \
	  printf "%-14s %3d of %3d pass\n" $$run $$passed $$total; \
	done; \
	for name in $(notdir $(basename $(3))); do \
	  grep -q pass $$name.verdict && continue; \
	  failed=$$((failed + 1)); \
	  key=sim-$$(echo $${name%-*} | tr _ -); \
	  row=$$(grep -qs -e "^$(2)-$$name " -e "^$$key " $(CURDIR)/signoff/pending && echo "listed in signoff/pending" || \
	    echo "not listed"); \
	  printf "FAIL %-22s %s, %s\n" $$name "$$(grep -v 'warning:' $$name.log | grep -m 1 -E 'BENCH ERROR|ERROR|[Ee]rror:' | cut -c 1-100)" "$$row"; \
	done; \
	total=$(words $(3)); \
	echo "$(2): $$((total - failed)) of $$total runs pass"; \
	test $$failed -eq 0
endef

sim-seeds:
	@mkdir -p $(SEED_DIR)
	@rm -f $(SEED_LOGS) $(SEED_LOGS:.log=.verdict)
	@$(MAKE) --no-print-directory -j $(SWEEP_JOBS) $(SEED_LOGS)
	$(call sweep_summary,$(SEED_DIR),sim-seeds,$(SEED_LOGS))

$(SEED_DIR)/%.log: FORCE
	@run=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); \
	$(POPPY_SWEEP) -f tb/files.f --top cpb_tb +test=$$run +seed=$$seed $(SIM_PERIOD) > $@ 2>&1; \
	$(sweep_verdict); \
	printf "%-14s seed %-3s %s\n" $$run $$seed $$verdict

# Every run at seed 1 with the block at other sizes. The bench itself never overrides PROGRAMS, so a second top
# sets it. Not part of the landing check.
SIM_PROGRAMS ?= 12 32 48
PROGRAMS_DIR := $(SIM_DIR)/programs
PROGRAMS_LOGS := $(foreach count,$(SIM_PROGRAMS),$(foreach run,$(SIM_RUNS),$(PROGRAMS_DIR)/$(run)-$(count).log))

sim-programs:
	@mkdir -p $(PROGRAMS_DIR)
	@rm -f $(PROGRAMS_LOGS) $(PROGRAMS_LOGS:.log=.verdict)
	@$(MAKE) --no-print-directory -j $(SWEEP_JOBS) $(PROGRAMS_LOGS)
	$(call sweep_summary,$(PROGRAMS_DIR),sim-programs,$(PROGRAMS_LOGS))

$(PROGRAMS_DIR)/%.log: FORCE
	@run=$(word 1,$(subst -, ,$*)); count=$(word 2,$(subst -, ,$*)); \
	$(POPPY_SWEEP) -f tb/files.f tb/cpb_tb_programs.sv --top cpb_tb --top cpb_tb_programs -G PROGRAMS=$$count \
	  +test=$$run $(SIM_PERIOD) > $@ 2>&1; \
	$(sweep_verdict); \
	printf "%-14s PROGRAMS %-3s %s\n" $$run $$count $$verdict
