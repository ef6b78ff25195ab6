# ----------------------------------------------------------------------------
# flow.mk : layout stages from floorplan to hand-off views
# ----------------------------------------------------------------------------
# Included by the root Makefile after tools/tools.mk, which names the router
# as PNR (a shell that takes OpenROAD's -exit SCRIPT).

FLOW_DIR   := flow
VIEWER     ?= openroad

# Every router run takes 8 threads, whatever make's own jobs, so that a
# stage repeats exactly. FLOW_EXPLORE=1 lets a stage go on past a missed
# setup guard, and a stage made so is made again without it.
PNR_THREADS  := 8
FLOW_EXPLORE ?= 0

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings/common.tcl $(FLOW_DIR)/report.tcl \
               $(FLOW_DIR)/tech/asap7.tcl $(FLOW_DIR)/tech/layer_rc_pfr_slice.tcl $(FLOW_DIR)/tech/layer_rc_pfr_top.tcl $(FLOW_DIR)/tech/cells.tcl \
               $(FLOW_DIR)/tech/gates.tcl $(ROUTER_OPTIONS)

# The top reads the slice through its routed hand-off views. With
# SLICE_VIEWS=placed it reads views of the placed slice instead, to work on
# the top before the slice is routed; their clock latency is no final one.
SLICE_VIEWS ?= handoff
BLOCK_VIEW_DIR        := $(if $(filter placed,$(SLICE_VIEWS)),placed_views,handoff)
BLOCK_VIEWS.pfr_slice :=
BLOCK_VIEWS.pfr_top   := $(foreach view,.lef _ss.lib _ff.lib .clock,$(BUILD)/pfr_slice/$(BLOCK_VIEW_DIR)/pfr_slice$(view))

# The top's chains run through the slices, whose lengths its report adds.
BLOCK_CHAINS.pfr_slice :=
BLOCK_CHAINS.pfr_top   := $(BUILD)/pfr_slice/4_2_scan.chains.rpt

# Every stage of a level that holds a block times it through the block's
# views, so each depends on them.
SPARE_NET_INPUTS = $(BUILD)/$(1)/1_synth.v $(FLOW_COMMON) $(FLOW_DIR)/settings/$(1).tcl \
                   $(FLOW_DIR)/1_2_spares.tcl $(FLOW_DIR)/netlist_spares.py $(BLOCK_VIEWS.$(1))
FLOORPLAN_INPUTS = $(BUILD)/$(1)/1_2_spares.v $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/2_floorplan.tcl \
                   $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/scan_swap.tcl $(BLOCK_VIEWS.$(1))
PDN_INPUTS       = $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/3_pdn.tcl $(FLOW_DIR)/grid_$(1).tcl \
                   $(BLOCK_VIEWS.$(1))
GLOBAL_INPUTS    = $(BUILD)/$(1)/3_pdn.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/4_1_global.tcl $(BLOCK_VIEWS.$(1))
SPARES_INPUTS    = $(BUILD)/$(1)/4_1_global.odb $(FLOW_COMMON) $(FLOW_DIR)/settings/$(1).tcl \
                   $(FLOW_DIR)/4_1_spares.tcl $(FLOW_DIR)/spares.py $(BLOCK_VIEWS.$(1))
SCAN_INPUTS      = $(BUILD)/$(1)/4_1_spares.odb $(FLOW_COMMON) $(FLOW_DIR)/settings/$(1).tcl \
                   $(FLOW_DIR)/4_2_scan.tcl $(BLOCK_CHAINS.$(1)) $(BLOCK_VIEWS.$(1))
PLACE_INPUTS     = $(BUILD)/$(1)/4_2_scan.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/4_place.tcl $(BLOCK_VIEWS.$(1))
CTS_INPUTS       = $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/5_cts.tcl $(BLOCK_VIEWS.$(1))
GRT_INPUTS       = $(BUILD)/$(1)/5_cts.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/6_1_global_route.tcl \
                   $(BLOCK_VIEWS.$(1))
ROUTE_INPUTS     = $(BUILD)/$(1)/6_1_global_route.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/6_2_detail_route.tcl \
                   $(BLOCK_VIEWS.$(1))
ECO_INPUTS       = $(BUILD)/$(1)/6_2_detail_route.odb $(BUILD)/$(1)/6_2_detail_route.spef \
                   $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) $(FLOW_DIR)/settings/$(1).tcl \
                   $(FLOW_DIR)/6_3_eco.tcl $(BLOCK_VIEWS.$(1))
FINAL_INPUTS     = $(BUILD)/$(1)/6_3_eco.odb $(BUILD)/$(1)/1_synth.sdc $(FLOW_COMMON) \
                   $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/6_final.tcl $(BLOCK_VIEWS.$(1))
HANDOFF_INPUTS   = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/1_synth.sdc \
                   $(FLOW_COMMON) $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/handoff.tcl \
                   $(BLOCK_VIEWS.$(1))
MODE_SDC_INPUTS  = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef constraints/$(1).sdc \
                   constraints/$(1).$(2).sdc $(FLOW_COMMON) $(FLOW_DIR)/settings/$(1).tcl \
                   $(FLOW_DIR)/handoff_sdc.tcl $(BLOCK_VIEWS.$(1))

FLOW_SETTINGS = $(PNR_VERSION) $(FLOW_HOME) threads=$(PNR_THREADS) explore=$(FLOW_EXPLORE)

# A stage runs in the router with its level, folders and thread count in the
# environment, and leaves its log beside its results.
define run_stage
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	LEVEL=$* FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD)/$* THREADS=$(PNR_THREADS) FLOW_EXPLORE=$(FLOW_EXPLORE) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) $(if $(2),CORNERS='$(2)') CTS_ARGS='$(PNR_CTS_ARGS)' \
	  BLOCK_VIEW_DIR=$(BLOCK_VIEW_DIR) ROUTER_OPTIONS=$(ROUTER_OPTIONS) \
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

# Cell lists, written from the kit's config.mk, LEF and Liberty with the
# team's choices in the generator. The file is committed and rewritten only
# when tech-setup is asked for. The check compares TECH_CELLS with a fresh
# copy, and the kept bad case must fail it.
TECH_CELLS ?= $(FLOW_DIR)/tech/cells.tcl
TECH_BAD   := tests/cases/tech_bad/cells.tcl
TECH_FRESH := $(BUILD)/tech/cells.tcl

# $(call generate_cells,OUTPUT)
generate_cells = $(PYTHON) $(FLOW_DIR)/tech/generate.py --kit $(FLOW_HOME)/platforms/asap7 \
	  --settings $(FLOW_DIR)/settings/common.tcl --output $(1)

tech-setup:
	$(call generate_cells,$(FLOW_DIR)/tech/cells.tcl)

check-tech-setup:
	@mkdir -p $(dir $(TECH_FRESH))
	@$(call generate_cells,$(TECH_FRESH))
	@diff -u $(TECH_CELLS) $(TECH_FRESH) \
	  || { echo "check-tech-setup: FAIL, $(TECH_CELLS) differs from the kit's set-up (make tech-setup)"; exit 1; }
	@echo "check-tech-setup: PASS, $(TECH_CELLS) matches the kit's set-up"

check-tech-setup-bad:
	@mkdir -p $(dir $(TECH_FRESH))
	@status=0; $(MAKE) --no-print-directory check-tech-setup TECH_CELLS=$(TECH_BAD) \
	  > $(BUILD)/tech/check_bad.log 2>&1 || status=$$?; \
	cat $(BUILD)/tech/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^check-tech-setup: FAIL, " $(BUILD)/tech/check_bad.log; \
	then echo "check-tech-setup-bad: PASS, the altered cell lists were rejected"; \
	else echo "check-tech-setup-bad: FAIL, the altered cell lists were not rejected (exit $$status)"; exit 1; fi

.PHONY: tech-setup check-tech-setup check-tech-setup-bad

# The stages' overflow gate on the release 1.0 top's last global route,
# which left 32 tracks of overflow. The target passes only when the gate
# stops on it.
OVERFLOW_BAD := tests/cases/overflow_bad/congestion.rpt

check-overflow-bad:
	@mkdir -p $(BUILD)/checks
	@printf 'source $(FLOW_DIR)/tech/gates.tcl\nset stage_start [clock milliseconds]\ngate_overflow bad_case $(OVERFLOW_BAD)\ngate_close bad_case\n' \
	  > $(BUILD)/checks/overflow_bad.tcl
	@status=0; tclsh $(BUILD)/checks/overflow_bad.tcl > $(BUILD)/checks/overflow_bad.log 2>&1 || status=$$?; \
	cat $(BUILD)/checks/overflow_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^GATE FAIL: bad_case left 32 track" $(BUILD)/checks/overflow_bad.log; \
	then echo "check-overflow-bad: PASS, the overflow stopped the gate"; \
	else echo "check-overflow-bad: FAIL, the overflow did not stop the gate (exit $$status)"; exit 1; fi

.PHONY: check-overflow-bad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The spare islands join the synthesized netlist before the floorplan, so
# that the netlist which the equivalence checks compare with holds them.
$(BUILD)/%/1_2_spares.sum: $$(call SPARE_NET_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/1_2_spares.v: $(BUILD)/%/1_2_spares.sum
	$(call run_stage,1_2_spares)

$(BUILD)/%/1_2_spares.json: $(BUILD)/%/1_2_spares.v ;

$(BUILD)/%/2_floorplan.sum: $$(call FLOORPLAN_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sum
	$(call run_stage,2_floorplan)

$(BUILD)/%/3_pdn.sum: $$(call PDN_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.sum
	$(call run_stage,3_pdn)

$(BUILD)/%/4_1_global.sum: $$(call GLOBAL_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/4_1_global.odb: $(BUILD)/%/4_1_global.sum
	$(call run_stage,4_1_global)

$(BUILD)/%/4_1_spares.sum: $$(call SPARES_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/4_1_spares.odb: $(BUILD)/%/4_1_spares.sum
	$(call run_stage,4_1_spares)

$(BUILD)/%/4_1_spares.islands.json: $(BUILD)/%/4_1_spares.odb ;

$(BUILD)/%/4_2_scan.sum: $$(call SCAN_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/%/4_2_scan.odb: $(BUILD)/%/4_2_scan.sum
	$(call run_stage,4_2_scan)

$(BUILD)/%/4_2_scan.chains.rpt: $(BUILD)/%/4_2_scan.odb ;

$(BUILD)/%/4_place.sum: $$(call PLACE_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

# The stage writes the database, then the DEF. Only the DEF is the rule's
# target, since make remakes a grouped target that a second path reaches.
$(BUILD)/%/4_place.def: $(BUILD)/%/4_place.sum
	$(call run_stage,4_place)

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.def ;

# From the clock tree on, every stage times the slow and the fast corner.
TIMING_CORNERS := SS FF

$(BUILD)/%/5_cts.sum: $$(call CTS_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(TIMING_CORNERS) $(PNR_CTS_ARGS))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.sum
	$(call run_stage,5_cts,$(TIMING_CORNERS))

$(BUILD)/%/6_1_global_route.sum: $$(call GRT_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(TIMING_CORNERS))

$(BUILD)/%/6_1_global_route.odb: $(BUILD)/%/6_1_global_route.sum
	$(call run_stage,6_1_global_route,$(TIMING_CORNERS))

$(BUILD)/%/6_2_detail_route.sum: $$(call ROUTE_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(TIMING_CORNERS))

# The stage writes the database first and the extracted parasitics last.
$(BUILD)/%/6_2_detail_route.spef: $(BUILD)/%/6_2_detail_route.sum
	$(call run_stage,6_2_detail_route,$(TIMING_CORNERS))

$(BUILD)/%/6_2_detail_route.odb: $(BUILD)/%/6_2_detail_route.spef ;

$(BUILD)/%/6_3_eco.sum: $$(call ECO_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(TIMING_CORNERS))

$(BUILD)/%/6_3_eco.odb: $(BUILD)/%/6_3_eco.sum
	$(call run_stage,6_3_eco,$(TIMING_CORNERS))

$(BUILD)/%/6_final.sum: $$(call FINAL_INPUTS,$$*) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(TIMING_CORNERS))

# The stage writes the database, DEF, netlist and SDC, and the parasitics last.
$(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.sum
	$(call run_stage,6_final,$(TIMING_CORNERS))

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.sdc: \
  $(BUILD)/%/6_final.spef ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Each level is streamed from its DEF and merged with the kit's cells and the
# GDS of the blocks it holds. The memories have no layout in the kit and stay
# empty, as black boxes.
KLAYOUT     ?= klayout
KIT_GDS     := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
EMPTY_CELLS := fakeregfile_* fakeram7_*

BLOCK_GDS.pfr_slice :=
BLOCK_GDS.pfr_top   := $(BUILD)/pfr_slice/6_final.gds

STREAM_INPUTS = $(BUILD)/$(1)/6_final.def $(FLOW_DIR)/stream.py $(LAYER_MAP) $(KIT_GDS) $(KIT_LEFS) \
                $(BLOCK_GDS.$(1)) $(filter %.lef,$(BLOCK_VIEWS.$(1)))

$(BUILD)/%/6_final.gds.sum: $$(call STREAM_INPUTS,$$*) FORCE
	$(call content_stamp,$(EMPTY_CELLS))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.gds.sum
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd def_file=$(BUILD)/$*/6_final.def -rd output=$@.new \
	  -rd layer_map=$(LAYER_MAP) -rd lefs='$(KIT_LEFS) $(filter %.lef,$(BLOCK_VIEWS.$*))' \
	  -rd gds_files='$(BLOCK_GDS.$*) $(KIT_GDS)' -rd empty_cells='$(EMPTY_CELLS)' \
	  > $(BUILD)/$*/stream.log 2>&1 || { tail -20 $(BUILD)/$*/stream.log; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One corner a session, since a session with several corners loaded gives
# every view the slow clock-to-output. The slow session writes the LEF too.
VIEW_CORNERS := SS TT FF

define run_view
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	LEVEL=$(2) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD)/$(2) THREADS=$(PNR_THREADS) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNER=$(1) VIEW_STAGE=$(3) VIEW_DIR=$(4) \
	  $(PNR) -exit $(FLOW_DIR)/handoff.tcl > $(BUILD)/$(2)/$(4)_$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/$(4)_$(1).log; exit 1; }

endef

define handoff_rules
$(BUILD)/$(1)/handoff.sum: $(call HANDOFF_INPUTS,$(1)) FORCE
	$$(call content_stamp,$(FLOW_SETTINGS) $(VIEW_CORNERS))

$(BUILD)/$(1)/handoff/$(1)_ff.lib: $(BUILD)/$(1)/handoff.sum
	mkdir -p $$(@D)
	$$(foreach corner,$(VIEW_CORNERS),$$(call run_view,$$(corner),$(1),6_final,handoff))

$(BUILD)/$(1)/handoff/$(1).lef $(BUILD)/$(1)/handoff/$(1)_ss.lib $(BUILD)/$(1)/handoff/$(1)_tt.lib \
  $(BUILD)/$(1)/handoff/$(1).clock: $(BUILD)/$(1)/handoff/$(1)_ff.lib ;

$(BUILD)/$(1)/handoff/$(1).gds: $(BUILD)/$(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/handoff/$(1).v: $(BUILD)/$(1)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/handoff/$(1).spef: $(BUILD)/$(1)/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,func shift,$(call mode_sdc_rules,$(1),$(mode)))
HANDOFF.$(1) := $(foreach view,.gds .lef _ss.lib _tt.lib _ff.lib .clock .v .spef _func.sdc _shift.sdc,$(BUILD)/$(1)/handoff/$(1)$(view))
endef

# Constraints of each mode, resolved on the routed tree at the slow corner
define mode_sdc_rules
$(BUILD)/$(1)/handoff_$(2).sum: $(call MODE_SDC_INPUTS,$(1),$(2)) FORCE
	$$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/$(1)/handoff/$(1)_$(2).sdc: $(BUILD)/$(1)/handoff_$(2).sum
	mkdir -p $$(@D)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD)/$(1) THREADS=$(PNR_THREADS) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNER=SS VIEW_MODE=$(2) BLOCK_VIEW_DIR=$(BLOCK_VIEW_DIR) \
	  $(PNR) -exit $(FLOW_DIR)/handoff_sdc.tcl > $(BUILD)/$(1)/handoff_$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/handoff_$(2).log; exit 1; }

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Views of the placed slice, at the slow and the fast corner
PLACED_VIEW_INPUTS = $(BUILD)/pfr_slice/4_place.odb $(BUILD)/pfr_slice/1_synth.sdc $(FLOW_COMMON) \
                     $(FLOW_DIR)/settings/pfr_slice.tcl $(FLOW_DIR)/handoff.tcl

$(BUILD)/pfr_slice/placed_views.sum: $(PLACED_VIEW_INPUTS) FORCE
	$(call content_stamp,$(FLOW_SETTINGS))

$(BUILD)/pfr_slice/placed_views/pfr_slice_ff.lib: $(BUILD)/pfr_slice/placed_views.sum
	mkdir -p $(@D)
	$(foreach corner,SS FF,$(call run_view,$(corner),pfr_slice,4_place,placed_views))

$(BUILD)/pfr_slice/placed_views/pfr_slice.lef $(BUILD)/pfr_slice/placed_views/pfr_slice_ss.lib \
  $(BUILD)/pfr_slice/placed_views/pfr_slice.clock: $(BUILD)/pfr_slice/placed_views/pfr_slice_ff.lib ;

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%.png: $(BUILD)/%.def $(FLOW_DIR)/picture.tcl $$(filter %.lef,$$(BLOCK_VIEWS.$$(*D)))
	DEF=$< PICTURE=$@ BLOCK_LEFS='$(filter %.lef,$(BLOCK_VIEWS.$(*D)))' \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/$*.picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.picture.log; exit 1; }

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
# The top's stages and the slice's are the same pattern rules, which make
# uses only once in a chain, so every entry point that reaches the top makes
# the slice's views first, in a make of their own.
TOP_TARGETS.floorplan := $(BUILD)/pfr_top/2_floorplan.odb
TOP_TARGETS.pdn       := $(BUILD)/pfr_top/3_pdn.odb
TOP_TARGETS.place     := $(BUILD)/pfr_top/4_place.def
TOP_TARGETS.cts       := $(BUILD)/pfr_top/5_cts.odb
TOP_TARGETS.route     := $(BUILD)/pfr_top/6_2_detail_route.odb
TOP_TARGETS.final     := $(BUILD)/pfr_top/6_final.spef
TOP_TARGETS.gds       := $(BUILD)/pfr_top/6_final.gds
TOP_TARGETS.top       := $(HANDOFF.pfr_top)
# The placed level with its spare cells selected and each island framed,
# since an island is only a few pixels of a whole-die picture
$(BUILD)/%/4_place.islands.png: $(BUILD)/%/4_place.def $(BUILD)/%/4_1_spares.islands.json \
  $(FLOW_DIR)/islands_picture.tcl $(FLOW_DIR)/mark_islands.py $$(filter %.lef,$$(BLOCK_VIEWS.$$*))
	DEF=$< PICTURE=$@.raw.png RESOLUTION=0.25 \
	  BLOCK_LEFS='$(filter %.lef,$(BLOCK_VIEWS.$*))' FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -exit $(FLOW_DIR)/islands_picture.tcl > $(BUILD)/$*/islands_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/islands_picture.log; exit 1; }
	eval convert $@.raw.png -fill none -stroke yellow -strokewidth 4 \
	  $$($(PYTHON) $(FLOW_DIR)/mark_islands.py $(BUILD)/$*/4_1_spares.islands.json --resolution 0.25 \
	  --height $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["die"][3])' \
	  $(BUILD)/$*/2_floorplan.plan.json) | tr '\n' ' ') -colors 64 $@

TOP_TARGETS.pictures  := $(BUILD)/pfr_top/4_place.png $(BUILD)/pfr_top/6_final.png $(BUILD)/pfr_top/4_place.islands.png

tech:      $(LAYER_MAP)
views:     $(BLOCK_VIEWS.pfr_top)
slice:     $(HANDOFF.pfr_slice)
floorplan: $(BUILD)/pfr_slice/2_floorplan.odb
pdn:       $(BUILD)/pfr_slice/3_pdn.odb
place:     $(BUILD)/pfr_slice/4_place.def
cts:       $(BUILD)/pfr_slice/5_cts.odb
route:     $(BUILD)/pfr_slice/6_2_detail_route.odb
final:     $(BUILD)/pfr_slice/6_final.spef
gds:       $(BUILD)/pfr_slice/6_final.gds
pictures:  $(BUILD)/pfr_slice/4_place.png $(BUILD)/pfr_slice/6_final.png $(BUILD)/pfr_slice/4_place.islands.png
handoff:   slice top
floorplan pdn place cts route final gds top pictures:
	$(MAKE) views
	$(MAKE) $(TOP_TARGETS.$@)
check-floorplan: check-floorplan-pfr_slice check-floorplan-pfr_top check-floorplan-bad

.PRECIOUS: $(BUILD)/%.sum $(BUILD)/%.odb $(BUILD)/%.def $(BUILD)/%.spef $(BUILD)/%.v $(BUILD)/%.sdc \
           $(BUILD)/%.gds $(BUILD)/%/4_2_scan.chains.rpt $(BUILD)/%/4_1_spares.islands.json
.PHONY: tech floorplan pdn place cts route final gds handoff views pictures slice top \
        check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The top's bump feed points for sign-off, rewritten from its routed DEF. The
# file is committed, since the sign-off configuration includes it.
bump-sources: $(BUILD)/pfr_top/6_final.def
	$(PYTHON) $(FLOW_DIR)/bump_sources.py $< signoff/pfr_top.bumps.toml

.PHONY: bump-sources

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# The worst 20 setup and hold endpoints of each level, mode and corner by
# class, one corner a session as in the sign-off run, timed on that run's
# extraction where there is one. PATHS_BUILD and PATHS_RUN point a level at
# another build and sign-off run, PATHS_DIR takes the reports elsewhere and
# CONSTRAINTS_DIR reads another copy of the constraints.
CONSTRAINTS_DIR ?= constraints
PATHS_BUILD     ?= $(BUILD)/$(level)
PATHS_RUN       ?= $(BUILD)/signoff/$(level)
PATHS_DIR       ?= $(PATHS_BUILD)
PATHS_SPEF       = $(firstword $(wildcard $(PATHS_RUN)/parasitics/$(1).spef) $(PATHS_BUILD)/6_final.spef)

worst-paths: $(foreach level,$(LEVELS),$(foreach mode,func shift,worst-paths-$(level)-$(mode)))

worst-paths-%:
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	$(eval level := $(word 1,$(subst -, ,$*)))
	$(eval mode := $(word 2,$(subst -, ,$*)))
	$(foreach corner,SS FF,\
	  LEVEL=$(level) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(PATHS_BUILD) THREADS=$(PNR_THREADS) PYTHON=$(PYTHON) \
	  FLOW_HOME=$(FLOW_HOME) CORNER=$(corner) BLOCK_VIEW_DIR=$(BLOCK_VIEW_DIR) PATHS_MODE=$(mode) \
	  PATHS_SPEF=$(call PATHS_SPEF,$(corner)) PATHS_DIR=$(PATHS_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	  $(PNR) -exit $(FLOW_DIR)/worst_paths.tcl > $(PATHS_DIR)/worst_paths_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/worst_paths_$(mode)_$(corner).log; exit 1; };)
	@head -1 $(PATHS_DIR)/worst_paths_$(mode)_SS.rpt

.PHONY: worst-paths
