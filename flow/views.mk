# Hand-off views of each revision under build/views/REVISION. make views builds every revision, and
# make views REVISION=base or REVISION=eco builds one.

REVISIONS := base eco
ifeq ($(origin REVISION),command line)
REVISIONS := $(REVISION)
endif
REVISION ?= base
VIEWS_DIR := $(BUILD)/views/$(REVISION)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast

# Database folder and constraints of each revision
VIEWS_DB_DIR_base := $(ROUTE_DIR)
VIEWS_DB_DIR_eco := $(BUILD)/eco
VIEWS_SDC_base_func := constraints/func.sdc
VIEWS_SDC_base_shift := constraints/shift.sdc
VIEWS_SDC_eco_func := constraints/eco/func.sdc
VIEWS_SDC_eco_shift := constraints/eco/shift.sdc
VIEWS_DB_DIR := $(VIEWS_DB_DIR_$(REVISION))
VIEWS_DB := $(VIEWS_DB_DIR)/final.odb
VIEWS_SDC_SOURCES := $(wildcard constraints/*.sdc constraints/eco/*.sdc)

VIEWS_FILES := $(VIEWS_DIR)/cpb.gds $(VIEWS_DIR)/cpb.lef $(VIEWS_DIR)/cpb.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cpb_$(corner).lib $(VIEWS_DIR)/cpb_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cpb_$(mode)_$(corner).sdc))
VIEWS_CHECK_INPUTS := flow/check_views.py flow/pin_table.py doc/plan.rst $(VIEWS_DB_DIR)/final.def

.PHONY: views views-revision check-views check-views-broken

# Every revision is tried, and a revision that can't be built fails the target.
views:
	@status=0; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory views-revision REVISION=$$revision || { echo "views: $$revision failed"; status=1; }; \
	done; \
	exit $$status

views-revision: check-views

check-views: $(VIEWS_FILES) $(VIEWS_CHECK_INPUTS)
	python3 flow/check_views.py $(REVISION) $(VIEWS_DIR) $(VIEWS_DB_DIR)/final.def 2>&1 | tee $(VIEWS_WORK)/check_views.log

# The same check on a LEF with the first two ingress data pins swapped must fail on their order and places
check-views-broken: $(VIEWS_FILES) $(VIEWS_CHECK_INPUTS)
	sed -e 's/^\(  [A-Z]* \)in_data\[0\]$$/\1in_data_swap/' -e 's/^\(  [A-Z]* \)in_data\[1\]$$/\1in_data[0]/' \
	  -e 's/^\(  [A-Z]* \)in_data_swap$$/\1in_data[1]/' $(VIEWS_DIR)/cpb.lef > $(VIEWS_WORK)/cpb_swapped.lef
	@if python3 flow/check_views.py $(REVISION) $(VIEWS_DIR) $(VIEWS_DB_DIR)/final.def $(VIEWS_WORK)/cpb_swapped.lef \
	  > $(VIEWS_WORK)/check_views_broken.log 2>&1; then \
	  cat $(VIEWS_WORK)/check_views_broken.log; echo "check-views-broken: the check passed a LEF with two pins swapped"; exit 1; fi
	@grep "FAILS" $(VIEWS_WORK)/check_views_broken.log
	@grep -q "LEF pins, shapes and sides against the DEF FAILS" $(VIEWS_WORK)/check_views_broken.log
	@echo "check-views-broken: the check fails the LEF with in_data[0] and in_data[1] swapped"

# Layout views, copied from the revision's database folder
$(VIEWS_DIR)/cpb.gds: $(VIEWS_DB_DIR)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEWS_DIR)/cpb.v: $(VIEWS_DB_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cpb.lef: $(VIEWS_WORK)/cpb_unordered.lef doc/plan.rst flow/lef_order.py flow/pin_table.py
	python3 flow/lef_order.py $< doc/plan.rst $@

$(addprefix $(VIEWS_DIR)/cpb_,$(addsuffix .spef,$(VIEWS_CORNERS))): $(VIEWS_WORK)/cpb.spef
	ln -f $< $@ 2>/dev/null || cp $< $@

# Constraints of each mode and corner, and the functional ones without drivers for the timing models
define views_constraints
$(VIEWS_DIR)/cpb_$(1)_$(2).sdc: $(VIEWS_WORK)/arrival_$(1)_$(2).txt $(VIEWS_SDC_SOURCES) flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $(VIEWS_SDC_$(REVISION)_$(1)) $$< $$@ 1 "cpb $(REVISION), $(1) mode, $(2) corner"

endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_constraints,$(mode),$(corner)))))

$(VIEWS_WORK)/model_%.sdc: $(VIEWS_WORK)/arrival_func_%.txt $(VIEWS_SDC_SOURCES) flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $(VIEWS_SDC_$(REVISION)_func) $< $@ 0 "cpb $(REVISION), func mode, $* corner, for the timing model"

.PRECIOUS: $(VIEWS_WORK)/model_%.sdc
