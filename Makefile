# Build of the cpb block. The commands of the synthesis, layout and simulation tools stand in tools/*.mk.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
ROUTE_DIR := $(BUILD)/route
export SYNTH_DIR FLOW_DIR ROUTE_DIR

# RTL files in the order that design.json gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Views first, since tools/views.mk names its folders
-include flow/views.mk
include $(wildcard tools/*.mk)
-include model/model.mk
-include flow/route.mk

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/cpb_common.sdc
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl \
  flow/regions.tcl flow/keepout.tcl flow/power_grid.tcl flow/scan_swap.tcl flow/scan_common.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl

.PHONY: synth floorplan place early check-floorplan picture clean-flow

synth: $(SYNTH_DIR)/cpb.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.def

# A stage reruns only when the content of its inputs changes: each stage hangs on a file of input sums that is
# rewritten only when a sum differs.
define input_sums
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(CONSTRAINTS) design.json $(SYNTH_SCRIPT) FORCE
	$(input_sums)

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/cpb.v $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) $(wildcard $(FLOW_HOOKS)/floorplan_*.tcl) FORCE
	$(input_sums)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.odb $(CONSTRAINTS) $(PLACE_SCRIPTS) $(wildcard $(FLOW_HOOKS)/place_*.tcl) FORCE
	$(input_sums)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(ROUTER_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.sha256
	$(ROUTER_RUN) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

# Constraints and taps of the placed layout, by the sign-off command
early: $(FLOW_DIR)/place.def
	signoff run signoff/cpb.toml --early $(FLOW_DIR)/place.def -j $(FLOW_JOBS)

# Floorplan and scan targets, on the floorplan and on the placed layout
check-floorplan: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def
	CHECK_DEF=$(FLOW_DIR)/floorplan.def $(VIEWER_RUN) flow/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/place.def $(VIEWER_RUN) flow/check_floorplan.tcl

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.odb

# Small picture of the placed layout
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen $(VIEWER_RUN) flow/picture.tcl

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# Landing checks, as .ci/run calls them
SIGNOFF_CONFIG := signoff/cpb.toml

# The function checks run beside the flow as three sign-off runs, each on its own share of the 15 cores: 2 for the
# bench, 2 for coverage and 3 for the mutants, while the flow keeps 8 for its stages (flow/settings.tcl) and the
# sign-off checks between them. Every build of the bench spends about 17 minutes on one object file on one core,
# and a single sign-off run builds the coverage and mutant benches only when a bench build has given back its
# cores, so the three builds have to start together.
CI_CHECKS := lock,design,bench
CI_FUNCTION_JOBS := 2
CI_COVERAGE_JOBS := 2
CI_MUTANT_JOBS := 3
FLOW_JOBS := 8

.PHONY: ci ci-function ci-coverage ci-mutants ci-layout ci-slack ci-layout-eco ci-checks-eco

ci: ci-function ci-coverage ci-mutants place early check-floorplan ci-layout scan-shift-final equiv-final ci-slack \
  routed-slack eco ci-layout-eco routed-slack-eco ci-checks-eco equiv-eco scan-shift-eco mutant-equiv

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(BUILD)/signoff/ci-function

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(CI_COVERAGE_JOBS) --out $(BUILD)/signoff/ci-coverage

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_MUTANT_JOBS) --out $(BUILD)/signoff/ci-mutants

# Macros, supplies, router rules, opens, shorts and antennas of the routed layout, which the sign-off
# configuration names
ci-layout: $(ROUTE_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only macros,grid,routing,antenna -j $(FLOW_JOBS) --out $(BUILD)/signoff/ci-layout

# The ECO layout's own checks, as make checks-eco runs them, with measured misses judged against signoff/pending
ci-checks-eco: ROUTE_DIR = $(ECO_DIR)
ci-checks-eco:
	@test -f $(ECO_DIR)/final.odb -a -f $(ECO_DIR)/final.spef || { echo "ci-checks-eco: run make eco first"; exit 1; }
	-$(run_checks)
	$(call judge_checks,$(ECO_DIR),checks-eco)

# The same checks of the ECO layout, and the frozen check of the ECO against the routed base
ci-layout-eco: $(ECO_DIR)/final.def
	signoff run signoff/cpb_eco.toml --only frozen,macros,grid,routing,antenna -j $(FLOW_JOBS) \
	  --out $(BUILD)/signoff/ci-layout-eco

# Negative placed setup slack must stand in signoff/pending. Placed hold is on ideal clocks, so hold is judged
# on the routed layouts (routed-slack, routed-slack-eco).
ci-slack: $(FLOW_DIR)/place.def
	@summary=$(FLOW_DIR)/reports/place_summary.txt; \
	setup=$$(awk '/^worst slack max/ {print $$4}' $$summary); \
	hold=$$(awk '/^worst slack min/ {print $$4}' $$summary); \
	test -n "$$setup" -a -n "$$hold" || { echo "ci-slack: no slack in $$summary"; exit 1; }; \
	echo "ci-slack: placed setup $$setup ps, hold $$hold ps before the clock tree"; \
	if awk -v s=$$setup 'BEGIN {exit !(s < 0)}'; then \
	  grep -q '^cpb:slack ' signoff/pending || { echo "ci-slack: negative setup slack that signoff/pending does not list"; exit 1; }; \
	  echo "ci-slack: negative setup slack listed in signoff/pending"; \
	fi

# Routed setup at SS and hold at FF in both modes, each corner in a session of its own, on the base and on the ECO.
# A negative figure must stand in signoff/pending under the check's own key (routed-slack, routed-slack-eco), which
# has no colon because the sign-off's own slack check reads its own rows.
SLACK_MODES := func shift
SLACK_CORNERS := SS FF

# $(1) folder of the slack summaries, $(2) the key of the check
define judge_slack
	@status=0; \
	for mode in $(SLACK_MODES); do for corner in $(SLACK_CORNERS); do \
	  summary=$(1)/slack_$${mode}_$$corner.txt; \
	  worst=$$(awk '/^worst slack (max|min)/ {print $$4}' $$summary 2>/dev/null); \
	  check=$$([ $$corner = SS ] && echo setup || echo hold); \
	  if ! awk -v s="$$worst" 'BEGIN {exit !(s ~ /^-?[0-9]+(\.[0-9]+)?$$/)}'; then \
	    echo "slack: $(2) $$mode $$check at $$corner: no figure in $$summary"; status=1; continue; \
	  fi; \
	  echo "slack: $(2) $$mode $$check at $$corner: worst $$worst ps"; \
	  if awk -v s=$$worst 'BEGIN {exit !(s < 0)}'; then \
	    if grep -Eq '^$(2)[[:space:]]' signoff/pending; then \
	      echo "slack: negative $$check slack listed in signoff/pending"; \
	    else \
	      echo "slack: negative $$check slack that signoff/pending does not list"; status=1; \
	    fi; \
	  fi; \
	done; done; \
	exit $$status
endef

# $(1) database folder, $(2) constraints folder
define routed_slack
	@status=0; \
	for mode in $(SLACK_MODES); do for corner in $(SLACK_CORNERS); do \
	  ROUTE_DIR=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC_DIR=$(2) $(ROUTER_RUN) flow/check_slack.tcl \
	    > $(1)/checks/slack_$${mode}_$$corner.log 2>&1 || { echo "slack: $$mode $$corner session failed"; status=1; }; \
	done; done; \
	exit $$status
endef

.PHONY: routed-slack routed-slack-eco routed-slack-negative

routed-slack: $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef
	@mkdir -p $(ROUTE_DIR)/checks
	$(call routed_slack,$(ROUTE_DIR),constraints)
	$(call judge_slack,$(ROUTE_DIR)/checks,routed-slack)

routed-slack-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef
	@mkdir -p $(ECO_DIR)/checks
	$(call routed_slack,$(ECO_DIR),constraints/eco)
	$(call judge_slack,$(ECO_DIR)/checks,routed-slack-eco)

# The judgement on summaries with one negative hold figure (tests/cases/slack_negative) must fail
routed-slack-negative:
	@! $(MAKE) --no-print-directory judge-slack-cases

.PHONY: judge-slack-cases
judge-slack-cases:
	$(call judge_slack,tests/cases/slack_negative,routed-slack)

# The ECO's frozen table, written from the cells that the ECO moved in the routed base
eco-frozen: $(ECO_DIR)/final.def
	python3 eco/frozen_exceptions.py $(ROUTE_DIR)/final.def $(ECO_DIR)/final.def signoff/eco_frozen.toml
