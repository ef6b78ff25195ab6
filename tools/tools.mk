# ----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout export and equivalence
# ----------------------------------------------------------------------------
# Included by the root Makefile, which sets the libraries, sources and stamps.

GATESYN ?= gatesyn
PNR     ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# One run per level, four threads. The level is the stem of the target.
SYNTHESIZE = \
	SYNTH_TOP=$* \
	SYNTH_OUT=$(BUILD)/$* \
	SYNTH_FILES='$(SYNTH_RTL.$*)' \
	SYNTH_BLACKBOXES='$(BLACKBOXES.$*)' \
	SYNTH_RESETS='$(RESETS.$*)' \
	SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS.$*)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_KEEP_CELLS='$(KEEP_CELLS.$*)' \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$*/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$*/synth.log; exit 1; }

# The same run for a top, a folder and a file list of one's own (a patched
# release's)
# $(call synthesize_into,TOP,OUT,FILES,SDC,BLACKBOXES,RESETS,MACRO_LIBS,KEEP_CELLS)
synthesize_into = \
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(2) \
	SYNTH_FILES="$(strip $(3))" \
	SYNTH_BLACKBOXES='$(strip $(5))' \
	SYNTH_RESETS='$(strip $(6))' \
	SYNTH_SDC=$(strip $(4)) \
	SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_MACRO_LIBS='$(strip $(7))' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_KEEP_CELLS='$(strip $(8))' \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION        := $(shell $(PNR) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------
# flow/flow.mk runs its stages as $(PNR) -exit SCRIPT, and its repair stages
# source ROUTER_OPTIONS.
ROUTER_OPTIONS := tools/router_options.tcl

$(BUILD)/%/4_place.v: $(BUILD)/%/4_place.odb
	LAYOUT_DB=$< LAYOUT_NETLIST=$@.new $(PNR) -exit tools/netlist.tcl > $(BUILD)/$*/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/netlist.log; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Equivalence of the slice against its RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. Scan outputs
# leave both designs and scan_en is held at 0.
EQ_STAGE   ?= 4_place
EQ_DIR     := $(BUILD)/pfr_slice/eqcheck
EQ_LIBERTY  = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS.pfr_slice),'$(lib)')))
comma      := ,
space      := $(subst ,, )

$(EQ_DIR)/in/ref.v: $(BUILD)/pfr_slice/1_synth.sum
	mkdir -p $(@D)
	$(GATESYN) ref --top pfr_slice $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS.pfr_slice),--lib $(lib)) \
	  --remove-port scan_out --findings $(@D)/ref.found -o $@ $(SYNTH_RTL.pfr_slice) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

equivalence: $(EQ_DIR)/in/ref.v $(BUILD)/pfr_slice/$(EQ_STAGE).v
	rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/pfr_slice/stages $(EQ_DIR)/in/stages
	$(PYTHON) tools/eqcheck/strip_ports.py pfr_slice $(BUILD)/pfr_slice/$(EQ_STAGE).v $(EQ_DIR)/in/net.v scan_out
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/pfr_slice.yaml > $(EQ_DIR)/job.yaml
	status=0; cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -i "verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status

.PHONY: equivalence

# ----------------------------------------------------------------------------
# Equivalence of the final netlists
# ----------------------------------------------------------------------------
# Each level's final netlist against its RTL, in a folder of its own. The
# checks read what the layout flow left and rebuild none of it. The top keeps
# the slices and the bitmap macros as boxes compared at their pins. Scan
# outputs leave both designs and scan_en is held at 0. The spare flops then
# drive nothing that is compared, so they need no listing.
EQ_FINAL_DIR      ?= $(BUILD)/checks/equivalence
EQ_FINAL_TIMEOUT  ?= 2400
EQ_LIBS.pfr_slice  = $(SLOW_LIBS) $(MACRO_LIBS.pfr_slice)
EQ_LIBS.pfr_top    = $(SLOW_LIBS) $(MACRO_LIBS.pfr_top)

# Slice scan inputs are tied low in both designs of the top. The layout feeds
# them from the top's chains through lockup latches where the RTL chains the
# slices in a row, and a slice reads them only with scan_en at 1, which its
# own check proves with scan_en held at 0.
EQ_TIED.pfr_slice :=
EQ_TIED.pfr_top   := pfr_slice/scan_in

eq_quoted_libs = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS.$(1)),'$(lib)')))

# $(call eq_tie,FILE,BOXES), each listed pin of a box tied low in FILE
eq_tie = $(foreach tie,$(EQ_TIED.$*), \
	$(PYTHON) tools/eqcheck/tie_pins.py $(subst /, ,$(tie)) $(2) $(1) $(1).tied >> $(EQ_RUN)/inputs.log && \
	mv $(1).tied $(1) &&) true

# Reference, hints, netlist copy and job of one level in EQ_RUN
define eq_final_inputs
	@for file in $(BUILD)/$*/6_final.v $(BUILD)/$*/stages/hints.lec; do \
	  [ -s "$$file" ] || { echo "$@: FAIL, $$file is missing"; exit 1; }; done
	@rm -rf $(EQ_RUN)
	@mkdir -p $(EQ_RUN)/in
	@$(GATESYN) ref --top $* --threads 4 $(foreach lib,$(EQ_LIBS.$*),--lib $(lib)) \
	  $(addprefix --blackbox ,$(BLACKBOXES.$*)) --remove-port scan_out \
	  --findings $(EQ_RUN)/in/ref.found -o $(EQ_RUN)/in/ref.v $(SYNTH_RTL.$*) \
	  > $(EQ_RUN)/ref.log 2>&1 || { tail -20 $(EQ_RUN)/ref.log; echo "$@: FAIL, no reference"; exit 1; }
	@cp -r $(BUILD)/$*/stages $(EQ_RUN)/in/stages
	@$(PYTHON) tools/eqcheck/strip_ports.py $* $(BUILD)/$*/6_final.v $(EQ_RUN)/in/net.v scan_out
	@$(call eq_tie,$(EQ_RUN)/in/ref.v,$(EQ_RUN)/in/ref.v.boxes)
	@$(call eq_tie,$(EQ_RUN)/in/net.v,$(EQ_RUN)/in/ref.v.boxes)
	@sed "s|@LIBERTY@|$(call eq_quoted_libs,$*)|" tools/eqcheck/$*.yaml > $(EQ_RUN)/job.yaml
endef

# $(call eq_final_run,EXPECT,NOTE), the checker's run and its one-line verdict
eq_final_run = status=0; cd "$$(realpath $(EQ_RUN))" && \
	timeout $(EQ_FINAL_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	$(PYTHON) $(CURDIR)/tools/eqcheck/verdict.py "$@" eqcheck.json $$status $(1) $(2)

EQ_FINAL_GOOD := $(addprefix equivalence-final-,$(LEVELS))
EQ_FINAL_BAD  := $(addprefix equivalence-final-bad-,$(LEVELS))

$(EQ_FINAL_GOOD): EQ_RUN = $(EQ_FINAL_DIR)/final_$*
$(EQ_FINAL_GOOD): equivalence-final-%:
	$(eq_final_inputs)
	@$(call eq_final_run,equal,"6_final with scan_en held at 0")

# A copy of the final netlist has one gate that reaches an output swapped for
# its dual (AND for OR, NAND for NOR). The target passes only when the checker
# finds the two designs differ.
$(EQ_FINAL_BAD): EQ_RUN = $(EQ_FINAL_DIR)/bad_$*
$(EQ_FINAL_BAD): equivalence-final-bad-%:
	$(eq_final_inputs)
	@$(PYTHON) tools/eqcheck/break_gate.py $(EQ_RUN)/in/net.v $(EQ_RUN)/in/broken.v > $(EQ_RUN)/break.log \
	  || { cat $(EQ_RUN)/break.log; echo "$@: FAIL, no gate to break"; exit 1; }
	@mv $(EQ_RUN)/in/broken.v $(EQ_RUN)/in/net.v
	@note=$$(sed 's/^break_gate: //' $(EQ_RUN)/break.log); $(call eq_final_run,different,"$$note")

# One run at a time, each on the job's four threads
equivalence-final:
	@for target in $(EQ_FINAL_GOOD) $(EQ_FINAL_BAD); do \
	  $(MAKE) --no-print-directory $$target || exit 1; done

.PHONY: equivalence-final $(EQ_FINAL_GOOD) $(EQ_FINAL_BAD)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# One run of the top-level bench in the four-state simulator, beside the
# sign-off bench. The kit's model gives the clock gate cell. SIM_RUN picks a
# run of the design file by its number, and its whole plusarg string is
# passed, so a second test named by +then runs too. SIM_PLUSARGS overrides it.
SIM_RUN      ?= 1
SIM_PLUSARGS ?= $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][int(sys.argv[2]) - 1])' designs/pfr_top.json $(SIM_RUN))
SIM_LOG       = $(BUILD)/sim/$(subst $(space),$(comma),$(subst +,,$(strip $(SIM_PLUSARGS)))).log
CELL_MODEL   := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim:
	mkdir -p $(BUILD)/sim
	status=0; $(POPPY) sim --threads $(SIM_THREADS) $(RTL.pfr_top) -v $(CELL_MODEL) -v $(TIE_MODEL) tb/pfr_tb.sv --top pfr_tb \
	  $(SIM_PLUSARGS) +period_ns=0.909 > '$(SIM_LOG)' 2>&1 || status=$$?; \
	  tail -3 '$(SIM_LOG)'; exit $$status

.PHONY: sim

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
tool-versions:
	@$(GATESYN) --version
	@$(PNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: tool-versions
