# ----------------------------------------------------------------------------
# checks.mk : project checks of the release 1.1 top
# ----------------------------------------------------------------------------
# Included by the root Makefile after eco/eco.mk. Each check is the 1.0
# target, run in a make of its own on the ECO's build folder, the patched
# sources and result folders of its own. The slices are those of 1.0.

# eco.mk names the same build folder, and ECO_BUILD given to make moves both
ECO_BUILD     ?= $(BUILD)/pfr_top_eco
ECO_RUN       ?= $(BUILD)/signoff/pfr_top_eco
ECO_CHECK_DIR ?= $(BUILD)/checks/eco

# Patched sources with their macro models, for the simulator
eco_design_files = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
	$(ECO_SRC)/designs/pfr_top.json)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No check names a file of the ECO's build folder as a prerequisite, so that
# a check never sets off the stages of eco.mk. A check that finds a file
# missing fails.
ECO_NETLIST_CHECK = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_STAGE=6_final NETLIST.pfr_top=$(ECO_BUILD)/6_final.v

eco-check-scan:
	$(MAKE) --no-print-directory check-scan-pfr_top $(ECO_NETLIST_CHECK) \
	  CHAINS.pfr_top=$(ECO_BUILD)/4_2_scan.chains.rpt

eco-check-xprop: eco-src
	$(MAKE) --no-print-directory check-xprop-pfr_top CHECK_DIR=$(ECO_CHECK_DIR) \
	  'RTL.pfr_top=$(eco_design_files)' XPROP_TB_DIR=$(ECO_SRC)/tests/xprop

eco-check-xprop-netlist: eco-src
	$(MAKE) --no-print-directory check-xprop-netlist-pfr_top $(ECO_NETLIST_CHECK) \
	  XPROP_TB_DIR=$(ECO_SRC)/tests/xprop

# The ECO moves no 1.0 cell, so the routed DEF is held to the top's own plan
eco-check-floorplan:
	@$(call need_files,$(ECO_BUILD)/6_final.def)
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level pfr_top --def $(ECO_BUILD)/6_final.def \
	  --plan $(BUILD)/pfr_top/2_floorplan.plan.json --settings $(FLOW_DIR)/settings

eco-check-targets:
	@$(call need_files,$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.def)
	$(PYTHON) $(FLOW_DIR)/check_targets.py --level pfr_top --netlist $(ECO_BUILD)/6_final.v \
	  --def $(ECO_BUILD)/6_final.def --settings $(FLOW_DIR)/settings

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(ECO_BUILD) FLAT_REPORT=$(ECO_RUN)/report.json \
	  FLAT_DIR=$(ECO_CHECK_DIR)/flat

eco-rc-correlation:
	$(MAKE) --no-print-directory rc-correlation RC_LEVEL=pfr_top RC_DB=$(ECO_BUILD)/6_final.odb \
	  RC_SDC=$(ECO_BUILD)/1_synth.sdc RC_DIR=$(ECO_CHECK_DIR)/rc

eco-worst-paths: eco-src
	mkdir -p $(ECO_CHECK_DIR)/worst_paths
	$(MAKE) --no-print-directory worst-paths-pfr_top-func worst-paths-pfr_top-shift PATHS_BUILD=$(ECO_BUILD) \
	  PATHS_RUN=$(ECO_RUN) PATHS_DIR=$(ECO_CHECK_DIR)/worst_paths CONSTRAINTS_DIR=$(ECO_SRC)/constraints

# The hold register must stand still for two hclk periods before every copy
# into hclk. A monitor bound into the unit checks it in the bench's two runs
# that hold the new tests, in the four-state simulator. The testbench itself
# sees only the ports, as sign-off requires.
ECO_COPY_RUNS  := dict,group_result,8 fabric_reset,result_reset,10
ECO_COPY_BAD   := tests/cases/copy_bad/hold_on_done.patch
eco_copy_bench  = $(1)/tb/pfr_tb.sv $(1)/tb/pfr_copy_monitor.sv

# $(call eco_copy_run,SOURCE_FOLDER,RUN,LOG)
# The file list is read when the command runs, since the bad case makes its
# copy of the sources in the same recipe.
eco_copy_run = $(call simulate,pfr_tb,$$($(PYTHON) -c 'import json, sys; \
	print(*json.load(open(sys.argv[1]))["files"])' $(1)/designs/pfr_top.json | sed 's|$(ECO_SRC)|$(1)|g') \
	$(call eco_copy_bench,$(1)),$(SEQ_MODEL),+test=$(word 1,$(subst $(comma), ,$(2))) \
	+then=$(word 2,$(subst $(comma), ,$(2))) +seed=$(word 3,$(subst $(comma), ,$(2))) +period_ns=0.909,$(3))

# $(call eco_copy_check,RUN), one run's result line; sets failed on a miss
define eco_copy_check
	log=$(ECO_CHECK_DIR)/copy/$(1).log; status=0; \
	timeout $(CHECK_TIMEOUT)0 $(call eco_copy_run,$(ECO_SRC),$(1),$$log) || status=$$?; \
	line=$$(grep -Eo "copy-stability pfr_top: (PASS|FAIL).*" $$log | tail -1 || true); \
	grep -q "^BENCH PASS" $$log || line="copy-stability pfr_top: FAIL, bench run $(1) did not pass (exit $$status)"; \
	[ -n "$$line" ] || line="copy-stability pfr_top: FAIL, no result (exit $$status), see $$log"; \
	echo "$(1): $$line"; case "$$line" in *": PASS"*) ;; *) failed=1 ;; esac;
endef

eco-check-copy: eco-src
	@mkdir -p $(ECO_CHECK_DIR)/copy
	@failed=0; $(foreach run,$(ECO_COPY_RUNS),$(call eco_copy_check,$(run))) exit $$failed

# A copy of the patched sources has the hold register load at every
# completion. The target passes only when the check reports copies too soon.
eco-check-copy-bad: eco-src
	@rm -rf $(ECO_CHECK_DIR)/copy_bad
	@mkdir -p $(ECO_CHECK_DIR)/copy_bad
	@cp -r $(ECO_SRC) $(ECO_CHECK_DIR)/copy_bad/src
	@patch -s -p1 -d $(ECO_CHECK_DIR)/copy_bad/src < $(ECO_COPY_BAD)
	@status=0; timeout $(CHECK_TIMEOUT)0 $(call eco_copy_run,$(ECO_CHECK_DIR)/copy_bad/src,dict$(comma)group_result$(comma)8,\
	  $(ECO_CHECK_DIR)/copy_bad/sim.log) || status=$$?; \
	grep -Eo "copy-stability pfr_top: (PASS|FAIL).*" $(ECO_CHECK_DIR)/copy_bad/sim.log || true; \
	if grep -q "copy-stability pfr_top: FAIL, [1-9]" $(ECO_CHECK_DIR)/copy_bad/sim.log; \
	then echo "eco-check-copy-bad: PASS, the early copies were caught"; \
	else echo "eco-check-copy-bad: FAIL, the early copies were not caught (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------
# Every check runs, and the target fails if any of them failed.
ECO_CHECKS := eco-check-scan eco-check-xprop eco-check-xprop-netlist eco-check-copy eco-check-copy-bad \
              eco-check-floorplan eco-check-targets eco-flat-timing eco-rc-correlation eco-worst-paths

eco-checks: eco-src
	@failed=0; for check in $(ECO_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "== failed: $$check"; failed=1; }; \
	done; exit $$failed

.PHONY: eco-checks $(ECO_CHECKS)
