# ----------------------------------------------------------------------------
# eco.mk : release 1.3, patched sources of both levels
# ----------------------------------------------------------------------------
# Release 1.2's sources stay as they are, since its layouts are rebuilt bit
# for bit. The patches in eco/ go onto a copy under the build folder.

ECO_SRC     := $(BUILD)/eco/src
ECO_LEVELS  := $(addsuffix _1_3,$(LEVELS))
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/xprop.patch
ECO_COPIED  := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.py model/*.ini constraints/*.sdc \
                 designs/*.json tests/xprop/*.sv tests/xprop/*.py) tests/cases/vectors.hex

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
	$(foreach level,$(LEVELS),$(PYTHON) eco/relocate.py $(ECO_SRC)/designs/$(level).json $(ECO_SRC) &&) true

$(ECO_SRC)/designs/pfr_slice.json: $(ECO_SRC)/designs/pfr_top.json ;

eco-src: $(ECO_SRC)/designs/pfr_top.json

# Sources of one patched level for synthesis, macro models left out
eco_rtl = $$($(PYTHON) -c 'import json, sys; print(*[f for f in json.load(open(sys.argv[1]))["files"] \
	if "/macros/" not in f])' $(ECO_SRC)/designs/$(1).json)

# Every source of one patched level, macro models included
eco_files = $$($(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
	$(ECO_SRC)/designs/$(1).json)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Each level of release 1.3 with the settings of its 1.2 synthesis, in a
# folder of its own beside the level's metal-only layout
define eco_synth_rules
$(BUILD)/$(1)_1_3/synth/1_synth.sum: $(BUILD)/eco/src.sum $(ECO_SRC)/designs/pfr_top.json tools/synth.tcl FORCE
	$$(call content_stamp,$$(call SYNTH_SETTINGS,$(1)))

$(BUILD)/$(1)_1_3/synth/1_synth.sdc: $(BUILD)/$(1)_1_3/synth/1_synth.sum
	rm -rf $$(@D)/stages
	$$(call synthesize_into,$(1),$$(@D),$$(call eco_rtl,$(1)),$(ECO_SRC)/constraints/$(1).func.sdc,\
	  $$(BLACKBOXES.$(1)),$$(RESETS.$(1)),$$(MACRO_LIBS.$(1)),$$(KEEP_CELLS.$(1)))
	{ echo 'set ::pfr_mode func'; echo 'set ::pfr_scan_free 1'; cat $(ECO_SRC)/constraints/$(1).sdc; } > $$@
	@grep -h "^cells\|^worst slack" $$(@D)/synth_results.txt | sed 's/^/$(1) 1.3: /'

$(BUILD)/$(1)_1_3/synth/1_synth.v: $(BUILD)/$(1)_1_3/synth/1_synth.sdc ;

endef

$(foreach level,$(LEVELS),$(eval $(call eco_synth_rules,$(level))))

synth-1.3: $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/synth/1_synth.v)

# ----------------------------------------------------------------------------
# Equivalence reference
# ----------------------------------------------------------------------------
# The 1.3 netlist with release 1.2's spare islands under the same names. The
# spares that the metal change used are left out, since in the layout they
# carry the new logic and must be paired with it by function, not by name.
# The islands are checked against release 1.2's list.
ECO_SPARES_INPUTS = $(BUILD)/$(1)_1_3/synth/1_synth.v $(BUILD)/$(1)_1_3/7_metal.spares.txt \
                    $(METAL_RELEASE)/$(1)/1_2_spares.json $(METAL_RELEASE)/$(1)/1_2_spares.facts.json \
                    $(FLOW_DIR)/netlist_spares.py

$(BUILD)/%/1_2_spares.facts.json: $(BUILD)/%/1_2_spares.v ;

define eco_reference_rules
$(BUILD)/$(1)_1_3/synth/1_2_spares.sum: $(call ECO_SPARES_INPUTS,$(1)) FORCE
	$$(call content_stamp,$(METAL_RELEASE))

$(BUILD)/$(1)_1_3/synth/1_2_spares.v: $(BUILD)/$(1)_1_3/synth/1_2_spares.sum
	$(PYTHON) $(FLOW_DIR)/netlist_spares.py --release $(METAL_RELEASE)/$(1)/1_2_spares.json \
	  --leave-out $(BUILD)/$(1)_1_3/7_metal.spares.txt $(METAL_RELEASE)/$(1)/1_2_spares.facts.json \
	  $(BUILD)/$(1)_1_3/synth/1_synth.v $$@.new $(BUILD)/$(1)_1_3/synth/1_2_spares.json
	mv $$@.new $$@

$(BUILD)/$(1)_1_3/synth/1_2_spares.json: $(BUILD)/$(1)_1_3/synth/1_2_spares.v ;

endef

$(foreach level,$(LEVELS),$(eval $(call eco_reference_rules,$(level))))

reference-1.3: $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/synth/1_2_spares.v)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
test-model-1.3: eco-src
	cd $(ECO_SRC) && $(MODEL_PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
# Sign-off of the function
# ----------------------------------------------------------------------------
# The bench, its coverage and mutants on the patched copy, one folder a level
bench-1.3: eco-src
	@failed=0; for level in $(ECO_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$$level.bench || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# The project's RTL X-propagation and copy-stability checks, run on the
# patched copy with its benches and with result folders of their own
$(addprefix check-xprop-,$(ECO_LEVELS)): check-xprop-%: eco-src
	@mkdir -p $(CHECK_DIR)/xprop_$*
	@$(call run_check,x-propagation,$(CHECK_DIR)/xprop_$*/sim.log,\
	  $(call simulate,$(*:_1_3=)_xprop_tb,$(call eco_files,$(*:_1_3=)) $(ECO_SRC)/$(NO_SPARES) \
	  $(ECO_SRC)/tests/xprop/$(*:_1_3=)_xprop_tb.sv,$(SEQ_MODEL) $(TIE_MODEL),+level=$*,$(CHECK_DIR)/xprop_$*/sim.log))

check-xprop-1.3: check-xprop-pfr_top_1_3 check-xprop-pfr_slice_1_3

# The metal-only netlists with the patched bench. The spare flops that the
# change used carry new logic and are left out of the bench's list, which
# holds every other spare flop of the level and of the slices below it.
XPROP_USED.pfr_slice_1_3 = pfr_slice=$(BUILD)/pfr_slice_1_3/7_metal.spares.txt
XPROP_USED.pfr_top_1_3   = $(XPROP_USED.pfr_slice_1_3) pfr_top=$(BUILD)/pfr_top_1_3/7_metal.spares.txt

$(addprefix check-xprop-netlist-,$(ECO_LEVELS)): check-xprop-netlist-%: eco-src
	@$(call need_files,$(GATES.$*) $(patsubst %=,,$(subst =,= ,$(XPROP_USED.$*))))
	@mkdir -p $(CHECK_DIR)/xprop_netlist_$*
	@$(call cell_aliases,$(CHECK_DIR)/xprop_netlist_$*/aliases.v,$(GATES.$*))
	@$(PYTHON) $(XPROP_TB_DIR)/spare_list.py --top $(*:_1_3=) --scope $(*:_1_3=)_xprop_tb.dut \
	  $(addprefix --used ,$(XPROP_USED.$*)) --output $(CHECK_DIR)/xprop_netlist_$*/spare_flops.sv $(GATES.$*) \
	  > $(CHECK_DIR)/xprop_netlist_$*/spare_flops.log 2>&1 || { echo "x-propagation $*.6_final: FAIL, $$(tail -1 \
	  $(CHECK_DIR)/xprop_netlist_$*/spare_flops.log)"; exit 1; }
	@$(call run_check,x-propagation,$(CHECK_DIR)/xprop_netlist_$*/sim.log,\
	  $(call simulate_gates,$(*:_1_3=)_xprop_tb,$(GATES.$*) $(CHECK_DIR)/xprop_netlist_$*/spare_flops.sv \
	  $(ECO_SRC)/tests/xprop/$(*:_1_3=)_xprop_tb.sv,$(CELL_MODELS) $(CHECK_DIR)/xprop_netlist_$*/aliases.v $(MACRO_MODELS),\
	  +level=$*.6_final,$(CHECK_DIR)/xprop_netlist_$*/sim.log))

check-xprop-netlist-1.3: check-xprop-netlist-pfr_slice_1_3 check-xprop-netlist-pfr_top_1_3

check-copy-1.3: eco-src
	@mkdir -p $(CHECK_DIR)/copy_1_3
	@failed=0; $(foreach run,$(COPY_RUNS),$(call copy_check,$(run),$(ECO_SRC),$(CHECK_DIR)/copy_1_3,pfr_top_1_3)) \
	  exit $$failed

# Bad cases on copies of the patched RTL. RO_WRITE without its hresetn reset
# must show as unknown in ERROR, and the hold register fault of the 1.2 case
# must still be caught.
XPROP_BAD_1_3_DIR := $(CHECK_DIR)/xprop_bad_1_3
XPROP_PATCH_1_3   := tests/cases/xprop_bad/ro_write_no_reset.patch

check-xprop-1.3-bad: eco-src
	@rm -rf $(XPROP_BAD_1_3_DIR)
	@mkdir -p $(XPROP_BAD_1_3_DIR)
	@cp -r $(ECO_SRC)/rtl $(XPROP_BAD_1_3_DIR)/rtl
	@patch -s -p1 -d $(XPROP_BAD_1_3_DIR) < $(XPROP_PATCH_1_3)
	@status=0; timeout $(CHECK_TIMEOUT) \
	  $(call simulate,pfr_top_xprop_tb,$(addprefix $(XPROP_BAD_1_3_DIR)/,$(RTL.pfr_top)) $(ECO_SRC)/$(NO_SPARES) \
	  $(ECO_SRC)/tests/xprop/pfr_top_xprop_tb.sv,$(SEQ_MODEL) $(TIE_MODEL),+level=pfr_top_1_3.bad,\
	  $(XPROP_BAD_1_3_DIR)/sim.log) || status=$$?; \
	grep -Eo "x-propagation pfr_top_1_3.bad: FAIL.*" $(XPROP_BAD_1_3_DIR)/sim.log || true; \
	if [ $$status -ne 0 ] && grep -q "x-propagation pfr_top_1_3.bad: FAIL, ERROR has unknown bits" $(XPROP_BAD_1_3_DIR)/sim.log; \
	then echo "check-xprop-1.3-bad: PASS, the missing RO_WRITE reset was detected"; \
	else echo "check-xprop-1.3-bad: FAIL, the missing RO_WRITE reset was not detected (exit $$status)"; exit 1; fi

check-copy-1.3-bad: eco-src
	$(call copy_bad_case,$(ECO_SRC),$(CHECK_DIR)/copy_bad_1_3)

.PHONY: eco-src synth-1.3 reference-1.3 test-model-1.3 bench-1.3 check-xprop-1.3 check-copy-1.3 check-xprop-1.3-bad \
        check-copy-1.3-bad $(addprefix check-xprop-,$(ECO_LEVELS)) check-xprop-netlist-1.3 \
        $(addprefix check-xprop-netlist-,$(ECO_LEVELS))
