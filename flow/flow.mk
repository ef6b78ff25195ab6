# ----------------------------------------------------------------------------
# flow.mk : floorplan, power grid, placement and slice views
# ----------------------------------------------------------------------------
# Included by the root Makefile after tools/tools.mk, which names the router
# as PNR (a shell that takes OpenROAD's -exit SCRIPT).

FLOW_DIR   := flow
VIEWER     ?= openroad

# One router run takes 8 threads, or 4 when make runs jobs side by side.
PNR_THREADS ?= $(if $(filter-out -j1,$(filter -j%,$(MAKEFLAGS))),4,8)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings/common.tcl \
               $(FLOW_DIR)/tech/asap7.tcl $(FLOW_DIR)/tech/cells.tcl $(FLOW_DIR)/tech/gates.tcl

# The top reads the slice through its placed views.
BLOCK_VIEWS.pfr_slice :=
BLOCK_VIEWS.pfr_top   := $(BUILD)/pfr_slice/pfr_slice.lef \
                         $(BUILD)/pfr_slice/pfr_slice_ss.lib $(BUILD)/pfr_slice/pfr_slice_ff.lib

FLOORPLAN_INPUTS = $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/2_floorplan.tcl \
                   $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/scan_swap.tcl $(BLOCK_VIEWS.$(1))
PDN_INPUTS       = $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/3_pdn.tcl $(FLOW_DIR)/grid_$(1).tcl
PLACE_INPUTS     = $(BUILD)/$(1)/3_pdn.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/4_place.tcl
VIEW_INPUTS      = $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/abstract.tcl

FLOW_SETTINGS = $(PNR_VERSION) $(FLOW_HOME)

# A stage runs in the router with its level, folders and thread count in the
# environment, and leaves its log beside its results.
define run_stage
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	LEVEL=$* FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD)/$* THREADS=$(PNR_THREADS) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) -exit $(FLOW_DIR)/$(1).tcl > $(BUILD)/$*/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$*/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
# GDS layer map for the merge, read from the kit's KLayout technology.
LAYER_MAP := $(BUILD)/tech/asap7.layermap

$(LAYER_MAP): $(FLOW_DIR)/tech/layer_map.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON) $^ $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/%/2_floorplan.sum: $$(call FLOORPLAN_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sum
	$(call run_stage,2_floorplan)

$(BUILD)/%/3_pdn.sum: $$(call PDN_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.sum
	$(call run_stage,3_pdn)

$(BUILD)/%/4_place.sum: $$(call PLACE_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

# The stage writes the database, then the DEF. Only the DEF is the rule's
# target, since make remakes a grouped target that a second path reaches.
$(BUILD)/%/4_place.def: $(BUILD)/%/4_place.sum
	$(call run_stage,4_place)

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.def ;

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
# One corner a session, since a session with several corners loaded gives
# every view the slow clock-to-output.
define run_view
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	LEVEL=pfr_slice FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD)/pfr_slice THREADS=$(PNR_THREADS) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNER=$(1) \
	  $(PNR) -exit $(FLOW_DIR)/abstract.tcl > $(BUILD)/pfr_slice/abstract_$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/pfr_slice/abstract_$(1).log; exit 1; }
endef

$(BUILD)/pfr_slice/abstract.sum: $(call VIEW_INPUTS,pfr_slice) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

# The slow session writes the LEF too, and the fast one comes last.
$(BUILD)/pfr_slice/pfr_slice_ff.lib: $(BUILD)/pfr_slice/abstract.sum
	$(call run_view,ss)
	$(call run_view,ff)

$(BUILD)/pfr_slice/pfr_slice.lef $(BUILD)/pfr_slice/pfr_slice_ss.lib: $(BUILD)/pfr_slice/pfr_slice_ff.lib ;

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.def $(FLOW_DIR)/picture.tcl $$(filter %.lef,$$(BLOCK_VIEWS.$$*))
	DEF=$< PICTURE=$@ BLOCK_LEFS='$(filter %.lef,$(BLOCK_VIEWS.$*))' \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
check-floorplan-%: $(BUILD)/%/4_place.def
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $* --def $< \
	  --plan $(BUILD)/$*/2_floorplan.plan.json --settings $(FLOW_DIR)/settings

# The kept bad case must be rejected, and its rejection is the pass.
check-floorplan-bad:
	! $(PYTHON) $(FLOW_DIR)/check_floorplan.py --level pfr_top --def tests/cases/floorplan_bad/pfr_top.def \
	  --plan tests/cases/floorplan_bad/pfr_top.plan.json --settings $(FLOW_DIR)/settings
	@echo "check-floorplan-bad: the bad floorplan was rejected"

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
tech:      $(LAYER_MAP)
floorplan: $(BUILD)/pfr_slice/2_floorplan.odb $(BUILD)/pfr_top/2_floorplan.odb
pdn:       $(BUILD)/pfr_slice/3_pdn.odb $(BUILD)/pfr_top/3_pdn.odb
place:     $(BUILD)/pfr_slice/4_place.def $(BUILD)/pfr_top/4_place.def
views:     $(BLOCK_VIEWS.pfr_top)
pictures:  $(BUILD)/pfr_slice/4_place.png $(BUILD)/pfr_top/4_place.png
check-floorplan: check-floorplan-pfr_slice check-floorplan-pfr_top check-floorplan-bad

.PRECIOUS: $(BUILD)/%/2_floorplan.sum $(BUILD)/%/3_pdn.sum $(BUILD)/%/4_place.sum \
           $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_place.odb $(BUILD)/%/4_place.def
.PHONY: tech floorplan pdn place views pictures check-floorplan check-floorplan-bad
