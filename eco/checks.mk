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

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------
# Every check runs, and the target fails if any of them failed.
ECO_CHECKS := eco-check-scan eco-check-xprop eco-check-xprop-netlist eco-check-floorplan eco-check-targets \
              eco-flat-timing eco-rc-correlation eco-worst-paths

eco-checks: eco-src
	@failed=0; for check in $(ECO_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "== failed: $$check"; failed=1; }; \
	done; exit $$failed

.PHONY: eco-checks $(ECO_CHECKS)
