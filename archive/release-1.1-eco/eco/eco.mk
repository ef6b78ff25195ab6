# ----------------------------------------------------------------------------
# eco.mk : release 1.1, group result register as an ECO
# ----------------------------------------------------------------------------
# Included by the root Makefile after the flow. Release 1.0's sources stay as
# they are: the patches in eco/ go onto a copy under the build folder, and
# the layout stage starts from the top's routed 1.0 database.

ECO_SRC   := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/pfr_top_eco
ECO_CELLS := $(ECO_BUILD)/cells

ECO_PATCHES := eco/rtl.patch eco/constraints.patch eco/model.patch eco/bench.patch eco/xprop.patch
ECO_COPIED  := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.py model/*.ini constraints/*.sdc \
                 designs/*.json tests/xprop/*.sv) tests/cases/vectors.hex

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(BUILD)/eco/src.sum: $(ECO_COPIED) $(ECO_PATCHES) eco/relocate.py FORCE
	$(call content_stamp,$(ECO_SRC))

$(ECO_SRC)/designs/pfr_top.json: $(BUILD)/eco/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/relocate.py $@ $(ECO_SRC)

eco-src: $(ECO_SRC)/designs/pfr_top.json

# Sources of the patched top for synthesis, macro models left out
eco_rtl = $$($(PYTHON) -c 'import json, sys; print(*[f for f in json.load(open(sys.argv[1]))["files"] \
	if "/macros/" not in f])' $(ECO_SRC)/designs/pfr_top.json)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The whole patched top, which equivalence takes as its reference
$(ECO_BUILD)/1_synth.sum: $(BUILD)/eco/src.sum $(ECO_SRC)/designs/pfr_top.json tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_TOOL_VERSION) $(SLOW_LIBS) $(MACRO_LIBS.pfr_top) $(DONT_USE) \
	  $(BLACKBOXES.pfr_top) $(RESETS.pfr_top))

$(ECO_BUILD)/1_synth.sdc: $(ECO_BUILD)/1_synth.sum
	rm -rf $(ECO_BUILD)/stages
	$(call synthesize_into,pfr_top,$(ECO_BUILD),$(eco_rtl),$(ECO_SRC)/constraints/pfr_top.func.sdc,\
	  $(BLACKBOXES.pfr_top),$(RESETS.pfr_top),$(MACRO_LIBS.pfr_top))
	{ echo 'set ::pfr_mode func'; echo 'set ::pfr_scan_free 1'; cat $(ECO_SRC)/constraints/pfr_top.sdc; } > $@
	@grep -h "^cells" $(ECO_BUILD)/synth_results.txt | sed 's/^/pfr_top 1.1: /'

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sdc ;

# The change alone: the new unit and the gates after the read mux, with the
# 1.0 signals that they read as ports
ECO_CELL_RTL = $(ECO_SRC)/rtl/pfr_sync.sv $(ECO_SRC)/rtl/pfr_group_result.sv eco/pfr_group_eco.sv

$(ECO_CELLS)/1_synth.sum: $(BUILD)/eco/src.sum $(ECO_SRC)/designs/pfr_top.json eco/pfr_group_eco.sv eco/pfr_group_eco.sdc tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_TOOL_VERSION) $(SLOW_LIBS) $(DONT_USE))

$(ECO_CELLS)/1_synth.v: $(ECO_CELLS)/1_synth.sum
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize_into,pfr_group_eco,$(@D),$(ECO_CELL_RTL),eco/pfr_group_eco.sdc,,hresetn,)
	@grep -h "^cells" $(@D)/synth_results.txt | sed 's/^/change alone: /'

eco-synth: $(ECO_BUILD)/1_synth.v $(ECO_CELLS)/1_synth.v

# ----------------------------------------------------------------------------
# Layout stage
# ----------------------------------------------------------------------------
# The script edits the top's routed 1.0 database and writes the same files
# as the final stage, so the views, checks and sign-off read them alike.
ECO_STAGE_INPUTS = $(BUILD)/pfr_top/6_final.odb $(BUILD)/pfr_top/6_final.spef \
                   $(BUILD)/pfr_top/4_2_scan.chains.rpt $(ECO_CELLS)/1_synth.v $(ECO_BUILD)/1_synth.sdc \
                   $(FLOW_COMMON) $(FLOW_DIR)/settings/pfr_top.tcl $(FLOW_DIR)/eco/7_eco.tcl \
                   $(FLOW_DIR)/eco/netlist_cells.py $(BLOCK_VIEWS.pfr_top)

$(ECO_BUILD)/6_final.sum: $(ECO_STAGE_INPUTS) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(TIMING_CORNERS))

$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.sum
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	$(PYTHON) $(FLOW_DIR)/eco/netlist_cells.py $(ECO_CELLS)/1_synth.v > $(ECO_BUILD)/eco_cells.tcl
	LEVEL=pfr_top FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(ECO_BUILD) START_DIR=$(BUILD)/pfr_top \
	  THREADS=$(PNR_THREADS) PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNERS='$(TIMING_CORNERS)' \
	  BLOCK_VIEW_DIR=$(BLOCK_VIEW_DIR) ROUTER_OPTIONS=$(ROUTER_OPTIONS) \
	  $(PNR) -exit $(FLOW_DIR)/eco/7_eco.tcl > $(ECO_BUILD)/7_eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/7_eco.log; exit 1; }

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.sdc \
  $(ECO_BUILD)/4_2_scan.chains.rpt: $(ECO_BUILD)/6_final.spef ;

# The GDS and its picture follow the top's rules
BLOCK_GDS.pfr_top_eco   := $(BLOCK_GDS.pfr_top)
BLOCK_VIEWS.pfr_top_eco := $(BLOCK_VIEWS.pfr_top)

# The 1.0 top comes first, in a make of its own, since its stages and the
# slice's share pattern rules that make uses only once in a chain.
eco:
	$(MAKE) top
	$(MAKE) $(ECO_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views of the 1.1 top
# ----------------------------------------------------------------------------
ECO_HANDOFF_INPUTS = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/1_synth.sdc \
                     $(FLOW_COMMON) $(FLOW_DIR)/settings/pfr_top.tcl $(FLOW_DIR)/handoff.tcl \
                     $(BLOCK_VIEWS.pfr_top)

$(ECO_BUILD)/handoff.sum: $(ECO_HANDOFF_INPUTS) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(VIEW_CORNERS))

$(ECO_BUILD)/handoff/pfr_top_ff.lib: $(ECO_BUILD)/handoff.sum
	mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call run_eco_view,$(corner)))

$(ECO_BUILD)/handoff/pfr_top.lef $(ECO_BUILD)/handoff/pfr_top_ss.lib $(ECO_BUILD)/handoff/pfr_top_tt.lib \
  $(ECO_BUILD)/handoff/pfr_top.clock: $(ECO_BUILD)/handoff/pfr_top_ff.lib ;

define run_eco_view
	LEVEL=pfr_top FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNER=$(1) VIEW_STAGE=6_final VIEW_DIR=handoff \
	  $(PNR) -exit $(FLOW_DIR)/handoff.tcl > $(ECO_BUILD)/handoff_$(1).log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/handoff_$(1).log; exit 1; }

endef

$(ECO_BUILD)/handoff/pfr_top.gds: $(ECO_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/handoff/pfr_top.v: $(ECO_BUILD)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/handoff/pfr_top.spef: $(ECO_BUILD)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

define eco_mode_sdc_rules
$(ECO_BUILD)/handoff_$(1).sum: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(BUILD)/eco/src.sum \
  $(FLOW_COMMON) $(FLOW_DIR)/settings/pfr_top.tcl $(FLOW_DIR)/handoff_sdc.tcl $(BLOCK_VIEWS.pfr_top) FORCE
	$$(call content_stamp,$(FLOW_SETTINGS))

$(ECO_BUILD)/handoff/pfr_top_$(1).sdc: $(ECO_BUILD)/handoff_$(1).sum
	mkdir -p $$(@D)
	LEVEL=pfr_top FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) \
	  PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) CORNER=SS VIEW_MODE=$(1) BLOCK_VIEW_DIR=$(BLOCK_VIEW_DIR) \
	  CONSTRAINTS_DIR=$(ECO_SRC)/constraints \
	  $(PNR) -exit $(FLOW_DIR)/handoff_sdc.tcl > $(ECO_BUILD)/handoff_$(1).log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/handoff_$(1).log; exit 1; }

endef

$(foreach mode,func shift,$(eval $(call eco_mode_sdc_rules,$(mode))))

HANDOFF.pfr_top_eco := $(foreach view,.gds .lef _ss.lib _tt.lib _ff.lib .clock .v .spef _func.sdc _shift.sdc,\
                         $(ECO_BUILD)/handoff/pfr_top$(view))

eco-handoff: eco
	$(MAKE) $(HANDOFF.pfr_top_eco)

# make handoff gives release 1.1's views of the top after both levels' own
handoff:
	$(MAKE) eco-handoff

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------
# The bench, its coverage and mutants on the patched copy, beside 1.0's
bench-pfr_top_eco: $(ECO_SRC)/designs/pfr_top.json
	$(SIGNOFF) run signoff/pfr_top_eco.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/pfr_top_eco.bench

.PHONY: eco eco-src eco-synth eco-handoff bench-pfr_top_eco

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The whole top, and the changed region with the change's cells selected:
# the core side by the crossing logic, the bus side by the address flops and
# the read gates in the channel above the first slice.
ECO_REGION := 0 35 200 145

$(ECO_BUILD)/eco_region.png: $(ECO_BUILD)/6_final.def $(FLOW_DIR)/eco/picture.tcl $(BLOCK_VIEWS.pfr_top)
	DEF=$< PICTURE=$@ AREA='$(ECO_REGION)' RESOLUTION=0.2 BLOCK_LEFS='$(filter %.lef,$(BLOCK_VIEWS.pfr_top))' \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -exit $(FLOW_DIR)/eco/picture.tcl > $(ECO_BUILD)/eco_region.picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_region.picture.log; exit 1; }

eco-pictures: eco
	$(MAKE) $(ECO_BUILD)/6_final.png $(ECO_BUILD)/eco_region.png

.PHONY: eco-pictures
