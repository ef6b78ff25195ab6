# ----------------------------------------------------------------------------
# metal.mk : release 1.3 metal-only change of both levels
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/flow.mk, whose stamps, corners,
# stream rule and view commands it uses.

# METAL_RELEASE holds the routed release 1.2 of each level, by default the
# build's own. A copy elsewhere is read as it stands, since no rule of
# flow.mk reaches it.
METAL_DIR     := $(FLOW_DIR)/metal
METAL_RELEASE ?= $(BUILD)
METAL_THREADS ?= $(PNR_THREADS)

METAL_CHANGE.pfr_slice ?= $(METAL_DIR)/pfr_slice.change.tcl
METAL_CHANGE.pfr_top   ?= $(METAL_DIR)/pfr_top.change.tcl

# The top's change is timed and streamed with the 1.3 slice's views and
# GDS where they are built, else with those of release 1.2. Which one was
# read is part of the stamp. Build the slice first (make metal does).
METAL_SLICE_13   := $(wildcard $(BUILD)/pfr_slice_1_3/handoff/pfr_slice_ff.lib)
METAL_VIEW_DIR.pfr_slice :=
METAL_VIEW_DIR.pfr_top   := $(if $(METAL_SLICE_13),../pfr_slice_1_3/handoff,handoff)
METAL_VIEWS.pfr_slice    :=
METAL_VIEWS.pfr_top      := $(foreach view,.lef _ss.lib _ff.lib .clock,\
                              $(BUILD)/pfr_slice/$(METAL_VIEW_DIR.pfr_top)/pfr_slice$(view))

# The stream rule of flow.mk serves the 1.3 levels through these.
BLOCK_VIEWS.pfr_slice_1_3 :=
BLOCK_VIEWS.pfr_top_1_3   := $(METAL_VIEWS.pfr_top)
BLOCK_GDS.pfr_slice_1_3   :=
BLOCK_GDS.pfr_top_1_3     := $(if $(METAL_SLICE_13),$(BUILD)/pfr_slice_1_3/6_final.gds,$(BUILD)/pfr_slice/6_final.gds)

# A change script may source helpers from its own folder.
METAL_INPUTS = $(METAL_RELEASE)/$(1)/6_final.odb $(METAL_RELEASE)/$(1)/1_synth.sdc $(2) \
               $(filter-out %.change.tcl,$(wildcard $(dir $(2))*.tcl)) \
               $(FLOW_COMMON) $(FLOW_DIR)/settings/$(1).tcl $(METAL_DIR)/7_metal.tcl \
               $(METAL_DIR)/7_metal_route.tcl $(METAL_DIR)/wires.tcl $(METAL_VIEWS.$(1))

METAL_SETTINGS = $(PNR_VERSION) $(FLOW_HOME) threads=$(METAL_THREADS) $(TIMING_CORNERS) \
                 $(METAL_VIEW_DIR.$(1))

# $(call run_metal,LEVEL,CHANGE,FOLDER)
# The stage runs the isolated route as a session of its own, with the
# router's command from METAL_ROUTER.
define run_metal
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	mkdir -p $(3)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(3) THREADS=$(METAL_THREADS) FLOW_EXPLORE=0 \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNERS='$(TIMING_CORNERS)' \
	  BLOCK_VIEW_DIR=$(METAL_VIEW_DIR.$(1)) ROUTER_OPTIONS=$(ROUTER_OPTIONS) \
	  METAL_BASE=$(METAL_RELEASE)/$(1) METAL_CHANGE=$(2) METAL_ROUTER='$(PNR)' \
	  $(PNR) -exit $(METAL_DIR)/7_metal.tcl > $(3)/7_metal.log 2>&1 \
	  || { tail -30 $(3)/7_metal.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# The stage writes the database, DEF, netlist and SDC, and the parasitics
# last, as the final stage does.
define metal_rules
$(BUILD)/$(1)_1_3/7_metal.sum: $(call METAL_INPUTS,$(1),$(METAL_CHANGE.$(1))) FORCE
	$$(call content_stamp,$(call METAL_SETTINGS,$(1)))

$(BUILD)/$(1)_1_3/6_final.spef: $(BUILD)/$(1)_1_3/7_metal.sum
	$$(call run_metal,$(1),$(METAL_CHANGE.$(1)),$(BUILD)/$(1)_1_3)

$(BUILD)/$(1)_1_3/6_final.odb $(BUILD)/$(1)_1_3/6_final.def $(BUILD)/$(1)_1_3/6_final.v \
  $(BUILD)/$(1)_1_3/6_final.sdc $(BUILD)/$(1)_1_3/1_synth.sdc \
  $(BUILD)/$(1)_1_3/7_metal.spares.txt: $(BUILD)/$(1)_1_3/6_final.spef ;
endef

$(foreach level,$(LEVELS),$(eval $(call metal_rules,$(level))))

# ----------------------------------------------------------------------------
# Changed masks
# ----------------------------------------------------------------------------
# The GDS layers whose shapes differ from release 1.2, each level by its own
# wiring. The top's masks are those of its report and its slice's together.
$(BUILD)/%_1_3/6_final.masks.rpt: $(METAL_RELEASE)/%/6_final.gds $(BUILD)/%_1_3/6_final.gds \
  $(METAL_DIR)/mask_diff.py $(LAYER_MAP)
	$(KLAYOUT) -zz -r $(METAL_DIR)/mask_diff.py -rd old=$< -rd new=$(BUILD)/$*_1_3/6_final.gds \
	  -rd layer_map=$(LAYER_MAP) -rd report=$@.new > $(BUILD)/$*_1_3/mask_diff.log 2>&1 \
	  || { tail -20 $(BUILD)/$*_1_3/mask_diff.log; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Views of the 1.3 slice
# ----------------------------------------------------------------------------
METAL_VIEW_INPUTS = $(BUILD)/pfr_slice_1_3/6_final.odb $(BUILD)/pfr_slice_1_3/6_final.spef \
                    $(BUILD)/pfr_slice_1_3/1_synth.sdc $(FLOW_COMMON) $(FLOW_DIR)/settings/pfr_slice.tcl \
                    $(FLOW_DIR)/handoff.tcl

$(BUILD)/pfr_slice_1_3/handoff.sum: $(METAL_VIEW_INPUTS) FORCE
	$(call content_stamp,$(PNR_VERSION) $(FLOW_HOME) threads=$(METAL_THREADS) $(VIEW_CORNERS))

$(BUILD)/pfr_slice_1_3/handoff/pfr_slice_ff.lib: $(BUILD)/pfr_slice_1_3/handoff.sum
	mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),\
	  LEVEL=pfr_slice FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD)/pfr_slice_1_3 THREADS=$(METAL_THREADS) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNER=$(corner) VIEW_STAGE=6_final VIEW_DIR=handoff \
	  $(PNR) -exit $(FLOW_DIR)/handoff.tcl > $(BUILD)/pfr_slice_1_3/handoff_$(corner).log 2>&1 \
	  || { tail -30 $(BUILD)/pfr_slice_1_3/handoff_$(corner).log; exit 1; };)

$(BUILD)/pfr_slice_1_3/handoff/pfr_slice.lef $(BUILD)/pfr_slice_1_3/handoff/pfr_slice_ss.lib \
  $(BUILD)/pfr_slice_1_3/handoff/pfr_slice_tt.lib $(BUILD)/pfr_slice_1_3/handoff/pfr_slice.clock: \
  $(BUILD)/pfr_slice_1_3/handoff/pfr_slice_ff.lib ;

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Three changes of the slice that break the rules besides their connections:
# one moves a spare gate by a site, one drops the wire of a clock leaf net,
# and one cuts a segment out of a wire that the stage keeps. Each target
# passes only when the stage stops at the gate named.
METAL_BAD.cell      := tests/cases/metal_bad/pfr_slice.change.tcl
METAL_BAD_GATE.cell := GATE FAIL: change: 1 cell(s) or port(s) added, removed, resized or moved
METAL_BAD.wire      := tests/cases/metal_bad_wire/pfr_slice.change.tcl
METAL_BAD_GATE.wire := GATE FAIL: 1 untouched net(s) differ from the release
METAL_BAD.open      := tests/cases/metal_bad_open/pfr_slice.change.tcl
METAL_BAD_GATE.open := GATE FAIL: 1 touched net(s) not in one piece

check-metal-bad-cell check-metal-bad-wire check-metal-bad-open: check-metal-bad-%: $$(call METAL_INPUTS,pfr_slice,$$(METAL_BAD.$$*))
	@rm -rf $(BUILD)/checks/metal_bad_$*
	@mkdir -p $(BUILD)/checks
	@status=0; $(MAKE) --no-print-directory metal-bad-run-$* > $(BUILD)/checks/metal_bad_$*.log 2>&1 \
	  || status=$$?; \
	grep "GATE\|^  change:" $(BUILD)/checks/metal_bad_$*/7_metal.log; \
	if [ $$status -ne 0 ] && grep -qF "$(METAL_BAD_GATE.$*)" $(BUILD)/checks/metal_bad_$*/7_metal.log \
	   && [ ! -e $(BUILD)/checks/metal_bad_$*/6_final.odb ]; \
	then echo "$@: PASS, the stage stopped at the gate"; \
	else echo "$@: FAIL, the stage did not stop at the gate (exit $$status)"; exit 1; fi

metal-bad-run-cell metal-bad-run-wire metal-bad-run-open: metal-bad-run-%:
	$(call run_metal,pfr_slice,$(METAL_BAD.$*),$(BUILD)/checks/metal_bad_$*)

check-metal-bad: check-metal-bad-cell check-metal-bad-wire check-metal-bad-open

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
# The slice and its views come first, in a make of their own, so that the
# top reads them and the stream rule is used once in each chain.
metal-slice: $(BUILD)/pfr_slice_1_3/6_final.masks.rpt $(BUILD)/pfr_slice_1_3/handoff/pfr_slice_ff.lib
metal-top:   $(BUILD)/pfr_top_1_3/6_final.masks.rpt
metal:
	$(MAKE) metal-slice
	$(MAKE) metal-top

.PHONY: metal metal-slice metal-top check-metal-bad check-metal-bad-cell check-metal-bad-wire \
        check-metal-bad-open metal-bad-run-cell metal-bad-run-wire metal-bad-run-open
