# Steps of the hand-off views that laypnr runs on a revision's routed database (flow/views.mk has the rest)

VIEWS_ROUTER_INPUTS := $(VIEWS_DB) flow/settings.tcl

$(VIEWS_WORK)/cpb_unordered.lef $(VIEWS_WORK)/cpb.spef &: $(VIEWS_ROUTER_INPUTS) flow/views_layout.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_WORK) $(ROUTER_RUN) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1

# Mean clock arrival of each mode and corner, one session each
define views_arrival
$(VIEWS_WORK)/arrival_$(1)_$(2).txt: $(VIEWS_WORK)/cpb.spef $(VIEWS_ROUTER_INPUTS) $(VIEWS_SDC_SOURCES) flow/views_arrival.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_WORK)/cpb.spef VIEWS_CORNER=$(2) VIEWS_SDC=$(VIEWS_SDC_$(REVISION)_$(1)) \
	  VIEWS_ARRIVALS=$$@ $(ROUTER_RUN) flow/views_arrival.tcl > $(VIEWS_WORK)/arrival_$(1)_$(2).log 2>&1

endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_arrival,$(mode),$(corner)))))

# Timing model of each corner, one session each
$(VIEWS_DIR)/cpb_%.lib: $(VIEWS_WORK)/model_%.sdc $(VIEWS_WORK)/cpb.spef $(VIEWS_ROUTER_INPUTS) flow/views_model.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_WORK)/cpb.spef VIEWS_CORNER=$* VIEWS_SDC=$< VIEWS_LIBERTY=$@ \
	  $(ROUTER_RUN) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1
