# Layout stages after placement, the GDS, and the sign-off of cpb

SIGNOFF_CONFIG ?= signoff/cpb.toml
SIGNOFF_OUT := $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# Named one by one, because the ECO keeps its own constraints in the same folder
ROUTE_CONSTRAINTS := constraints/cpb_common.sdc constraints/func.sdc constraints/shift.sdc
CTS_SCRIPTS := flow/settings.tcl flow/cts.tcl flow/scan_ends.tcl flow/scan_common.tcl
ROUTE_SCRIPTS := flow/settings.tcl flow/route.tcl flow/strip_congestion.tcl
FIX_SCRIPTS := flow/settings.tcl flow/route_fix.tcl
FINISH_SCRIPTS := flow/settings.tcl flow/finish.tcl
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift

.PHONY: cts global-route route final signoff checks

cts: $(ROUTE_DIR)/cts.odb
route: $(ROUTE_DIR)/route.odb
final: $(ROUTE_DIR)/final.gds $(ROUTE_DIR)/final.png

$(ROUTE_DIR)/cts.sha256: $(FLOW_DIR)/place.odb $(ROUTE_CONSTRAINTS) $(CTS_SCRIPTS) $(wildcard $(FLOW_HOOKS)/cts_*.tcl) FORCE
	$(input_sums)

$(ROUTE_DIR)/route.sha256: $(ROUTE_DIR)/cts.odb $(ROUTE_CONSTRAINTS) $(ROUTE_SCRIPTS) $(wildcard $(FLOW_HOOKS)/route_*.tcl) FORCE
	$(input_sums)

$(ROUTE_DIR)/route_fixed.sha256: $(ROUTE_DIR)/route.odb $(ROUTE_CONSTRAINTS) $(FIX_SCRIPTS) $(wildcard $(FLOW_HOOKS)/route_*.tcl) FORCE
	$(input_sums)

$(ROUTE_DIR)/final.sha256: $(ROUTE_DIR)/route_fixed.odb $(ROUTE_CONSTRAINTS) $(FINISH_SCRIPTS) FORCE
	$(input_sums)

$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/cts.sha256
	$(ROUTER_RUN) flow/cts.tcl 2>&1 | tee $(ROUTE_DIR)/cts.log

# Global routing and its repair alone, with the strip's congestion by layer, to judge a change before detailed routing
global-route: $(ROUTE_DIR)/cts.odb
	ROUTE_GLOBAL_ONLY=1 $(ROUTER_RUN) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/global_route.log

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.sha256
	$(ROUTER_RUN) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

# Last setup misses on extracted wires, by the delay cells that hold no longer needs
$(ROUTE_DIR)/route_fixed.odb: $(ROUTE_DIR)/route_fixed.sha256
	$(ROUTER_RUN) flow/route_fix.tcl 2>&1 | tee $(ROUTE_DIR)/route_fix.log

$(ROUTE_DIR)/final.def: $(ROUTE_DIR)/final.sha256
	$(ROUTER_RUN) flow/finish.tcl 2>&1 | tee $(ROUTE_DIR)/finish.log

$(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef $(ROUTE_DIR)/final.v: $(ROUTE_DIR)/final.def

# GDS with the kit's cells placed as instances; the SRAMs ship no layout and stay empty
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.def flow/stream.py
	klayout -b -r flow/stream.py -rd def_file=$< -rd gds=$@ 2>&1 | tee $(ROUTE_DIR)/stream.log

$(ROUTE_DIR)/final.png: $(ROUTE_DIR)/final.def flow/final_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen $(VIEWER_RUN) flow/final_picture.tcl

# The project's own checks of the final layout: clock slew in each mode at each corner, the trees' skew and port
# registers at each corner, and the cell shares. Every one runs, and any failure fails the target. Each check that
# measured a miss is named in checks_failed.txt, and one that ended otherwise is named with -error.
define record_check
{ status=1; tail -n 1 $(2) | grep -Eq '(FAILS|^FAIL.*)$$' && echo $(1) >> $(ROUTE_DIR)/checks_failed.txt \
  || echo $(1)-error >> $(ROUTE_DIR)/checks_failed.txt; }
endef

define run_checks
	@status=0; rm -f $(ROUTE_DIR)/checks_failed.txt; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(ROUTE_DIR)/check_clock_slew_$${mode}_$$corner.log; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner $(ROUTER_RUN) flow/check_clock_slew.tcl > $$log 2>&1 \
	    || $(call record_check,clock-slew,$$log); \
	  tail -n 1 $$log; \
	done; done; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(ROUTE_DIR)/check_clock_tree_$$corner.log; \
	  CHECK_CORNER=$$corner $(ROUTER_RUN) flow/check_clock_tree.tcl > $$log 2>&1 || $(call record_check,clock-tree,$$log); \
	  tail -n 1 $$log; \
	done; \
	log=$(ROUTE_DIR)/check_cells.log; \
	$(ROUTER_RUN) flow/check_cells.tcl > $$log 2>&1 || $(call record_check,cells,$$log); \
	tail -n 1 $$log; \
	exit $$status
endef

# The landing check's judgement of those checks: a measured miss passes where signoff/pending lists it under the
# layout's key and the check's name (checks-eco-clock-slew, for example), and a check that did not end in a
# figure never does. make checks and make checks-eco, which make signoff runs, take no row.
PENDING ?= signoff/pending

define judge_checks
	@status=0; \
	for name in $$(sort -u $(1)/checks_failed.txt 2>/dev/null); do \
	  if grep -Eq "^$(2)-$$name[[:space:]]" $(PENDING); then \
	    echo "checks: $(2) $$name misses, listed in $(PENDING)"; \
	  else \
	    echo "checks: $(2) $$name misses, and $(PENDING) does not list it"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

checks: $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef
	$(run_checks)

# The slew check with its limit lowered below the worst pin behind a clock gate (tests/cases/clock_slew_limit.sdc)
# must fail on gated pins
.PHONY: check-clock-slew-limit
check-clock-slew-limit: $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef
	@log=$(ROUTE_DIR)/check_clock_slew_limit.log; \
	CHECK_MODE=func CHECK_CORNER=TT CHECK_SDC=tests/cases/clock_slew_limit.sdc $(ROUTER_RUN) flow/check_clock_slew.tcl \
	  > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)|behind a clock gate" $$log; \
	test $$status -ne 0 && grep -q "ps  .*behind a clock gate" $$log

# One whole sign-off run at a time, since each took about two hours and up to 36 GB here: the base revision, then the
# ECO revision on its frozen copy of the base. The project's own scripts run after each, even when it fails (scan
# shift of the routed netlist, the four-state reset simulation, the layout checks, and for the ECO its equivalence
# and records), and the hand-off views of both follow. Every one runs, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews both revisions' rows of runs/signoff.csv. SIGNOFF_REVISIONS=base runs one.
SIGNOFF_REVISIONS ?= base eco
SIGNOFF_CONFIG_base := signoff/cpb.toml
SIGNOFF_CONFIG_eco := signoff/cpb_eco.toml
SIGNOFF_OUT_base := $(SIGNOFF_OUT)
SIGNOFF_OUT_eco := $(BUILD)/signoff/full-eco
SIGNOFF_SCRIPTS_base := scan-shift-final xcheck checks
SIGNOFF_SCRIPTS_eco := scan-shift-eco equiv-eco checks-eco eco-report
SIGNOFF_LAYOUT_base := final
SIGNOFF_LAYOUT_eco := eco

signoff:
	@status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  case $$revision in \
	    base) config=$(SIGNOFF_CONFIG_base); out=$(SIGNOFF_OUT_base); layout="$(SIGNOFF_LAYOUT_base)"; \
	      scripts="$(SIGNOFF_SCRIPTS_base)";; \
	    eco) config=$(SIGNOFF_CONFIG_eco); out=$(SIGNOFF_OUT_eco); layout="$(SIGNOFF_LAYOUT_eco)"; \
	      scripts="$(SIGNOFF_SCRIPTS_eco)";; \
	    *) echo "signoff: no revision $$revision"; exit 1;; \
	  esac; \
	  $(MAKE) --no-print-directory $$layout || { echo "signoff: make $$layout failed"; status=1; continue; }; \
	  signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $$out || status=1; \
	  for target in $$scripts; do \
	    $(MAKE) --no-print-directory $$target || { echo "signoff: make $$target failed"; status=1; }; \
	  done; \
	  $(MAKE) --no-print-directory views REVISION=$$revision || { echo "signoff: views of $$revision failed"; status=1; }; \
	done; \
	exit $$status
