# ============================================================================
# views.mk
# Hand-off views of snb, each read back by its user
# ============================================================================

VIEWS_FROM    ?= $(BACK_FINAL)
VIEWS_DIR     ?= $(SNB_BUILD)/views
VIEWS_THREADS ?= 2
STA           ?= sta

VIEWS_WORK   := $(VIEWS_DIR)/work
VIEWS_LOGS   := $(VIEWS_DIR)/logs
VIEW_MODES   := high low shift
VIEW_CORNERS := SS FF

views_env      = BUILD_DIR=$(VIEWS_WORK) VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
views_openroad = $(views_env) nice -n 10 $(OPENROAD) -threads $(VIEWS_THREADS) -no_splash -no_init -exit

# A step writes its log beside its outputs and shows the tail when it fails
views_log = > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -25 $(VIEWS_LOGS)/$(1).log; exit 1; }

VIEW_NAMES    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),snb_$(mode)_$(corner)))
VIEW_READBACK := $(VIEWS_LOGS)/readback_gds.ok $(VIEWS_LOGS)/readback_snb.ok \
                 $(VIEWS_LOGS)/readback_snb_pg.ok \
                 $(foreach name,$(VIEW_NAMES),$(VIEWS_LOGS)/readback_$(name).ok)

.PHONY: views

views: $(VIEW_READBACK)
	@cat $(VIEW_READBACK)
	@echo "views: every view built and read back in $(VIEWS_DIR)"

$(VIEWS_WORK) $(VIEWS_LOGS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# GDS, netlists and parasitics of the finished database
# ----------------------------------------------------------------------------
# make gds streams the final GDS with fill, so it is taken as it stands
$(VIEWS_DIR)/snb.gds: $(VIEWS_FROM)/snb.gds | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_DIR)/snb.v $(VIEWS_DIR)/snb_pg.v $(VIEWS_DIR)/snb.spef: $(VIEWS_DIR)/%: $(VIEWS_FROM)/snb.odb | $(VIEWS_LOGS)
	cp $(VIEWS_FROM)/$* $@

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------
# A session that writes several files has them all as targets of one rule
$(VIEWS_WORK)/snb.outline $(VIEWS_WORK)/snb.raw.lef $(VIEWS_WORK)/snb.masters \
    $(VIEWS_WORK)/snb.placements &: $(VIEWS_FROM)/snb.odb \
    flow/snb/views_abstract.tcl $(BACK_SETUP) | $(VIEWS_WORK) $(VIEWS_LOGS)
	$(views_openroad) flow/snb/views_abstract.tcl $(call views_log,abstract)

$(VIEWS_DIR)/snb.lef: $(VIEWS_WORK)/snb.outline flow/snb/views_lef.py
	$(PYTHON_EXE) flow/snb/views_lef.py --raw $(VIEWS_WORK)/snb.raw.lef --outline $< --out $@ \
	  $(call views_log,lef)

$(VIEWS_DIR)/snb.pins: $(VIEWS_FROM)/snb.odb scripts/pin_order.tcl $(BACK_SETUP) | $(VIEWS_LOGS)
	DATABASE=$(VIEWS_FROM)/snb.odb PIN_ORDER=$@ $(views_openroad) scripts/pin_order.tcl \
	  $(call views_log,pin_order)

# ----------------------------------------------------------------------------
# Integration SDC, one session a mode and corner
# ----------------------------------------------------------------------------
# Only the first corner's session writes the mode's inner constraints, which
# hold no corner
VIEW_INNER_CORNER := $(firstword $(VIEW_CORNERS))
view_inner = $(if $(filter $(VIEW_INNER_CORNER),$(2)),$(VIEWS_WORK)/snb_$(1)_inner.sdc)

define view_sdc
$(VIEWS_DIR)/snb_$(1)_$(2).sdc $(call view_inner,$(1),$(2)) &: \
    $(VIEWS_FROM)/snb.odb $(VIEWS_DIR)/snb.spef constraints/snb_$(1).sdc $(BACK_SDC) flow/snb/views_sdc.tcl \
    $(BACK_SETUP) | $(VIEWS_WORK) $(VIEWS_LOGS)
	MODE=$(1) CORNER=$(2) INNER_SDC=$(call view_inner,$(1),$(2)) $$(views_openroad) flow/snb/views_sdc.tcl \
	  $$(call views_log,sdc_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Timing models, one session a mode and corner
# ----------------------------------------------------------------------------
define view_model
$(VIEWS_DIR)/snb_$(1)_$(2).lib $(VIEWS_DIR)/snb_$(1)_$(2)_min.lib $(VIEWS_WORK)/snb_$(1)_$(2).slack &: \
    $(VIEWS_DIR)/snb_$(1)_$(2).sdc $(VIEWS_WORK)/snb_$(1)_inner.sdc tests/cases/snb_wrapper.sdc \
    flow/snb/views_model.tcl
	MODE=$(1) CORNER=$(2) $$(views_openroad) flow/snb/views_model.tcl $$(call views_log,model_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each read-back ends in one line "views: readback ... PASS|FAIL", which is
# kept as its result
views_result = grep '^views: readback .* PASS' $(VIEWS_LOGS)/$(1).log > $@

$(VIEWS_LOGS)/readback_gds.ok: $(VIEWS_DIR)/snb.gds $(VIEWS_WORK)/snb.placements flow/snb/views_gds.py
	$(PYTHON_EXE) flow/snb/views_gds.py --gds $< --outline $(VIEWS_WORK)/snb.outline \
	  --placements $(VIEWS_WORK)/snb.placements $(call views_log,readback_gds)
	$(call views_result,readback_gds)

$(VIEWS_LOGS)/readback_%.ok: $(VIEWS_DIR)/snb.lef $(VIEWS_DIR)/%.v $(VIEWS_DIR)/snb.pins \
    $(VIEWS_WORK)/snb.masters flow/snb/views_readback.tcl
	READBACK_NETLIST=$(VIEWS_DIR)/$*.v $(views_openroad) flow/snb/views_readback.tcl \
	  $(call views_log,readback_$*)
	$(call views_result,readback_$*)

define view_readback
$(VIEWS_LOGS)/readback_$(1).ok: $(VIEWS_DIR)/$(1).lib $(VIEWS_DIR)/$(1)_min.lib $(VIEWS_DIR)/$(1).sdc \
    $(VIEWS_WORK)/$(1).slack tests/cases/snb_wrapper.v tests/cases/snb_wrapper.sdc flow/snb/views_wrapper.tcl
	MODE=$(2) CORNER=$(3) $$(views_env) nice -n 10 $$(STA) -no_init -no_splash -exit flow/snb/views_wrapper.tcl \
	  $$(call views_log,readback_$(1))
	$$(call views_result,readback_$(1))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_readback,snb_$(mode)_$(corner),$(mode),$(corner)))))
