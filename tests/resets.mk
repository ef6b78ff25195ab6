# ----------------------------------------------------------------------------
# resets.mk : reset lengths with late synchronizer capture
# ----------------------------------------------------------------------------
# Included by the root Makefile after tests/tests.mk, whose models and
# timeout it uses.

RESETS_DIR   := $(BUILD)/checks/resets
RESETS_SEEDS ?= 1 2 3 4 5 6
RESETS_RTL   := $(filter-out rtl/pfr_sync.sv,$(RTL.pfr_top)) tb/sync_models.sv
RESETS_BENCH := tests/resets/pfr_resets_monitor.sv tests/resets/pfr_resets_tb.sv

# Worst case of a short reset pulse: every assertion that the model may take
# late is late, every release is on time
RESETS_SHRINK := +sync_late_pct=100 +sync_late_on=fall

# Phases at which both resets of nine clk cycles leave the copy of the group
# result unknown when every change that may be late is late. Ten cycles or
# more never do under this model.
RESETS_POWER_WORST := +sync_late_pct=100 +clk_phase_ps=600 +hclk_phase_ps=700 +hresetn_first \
                      +release_gap_ps=0

# $(call resets_run,NAME,PLUSARGS): one run into $(RESETS_DIR)/NAME.log
resets_run = $(call simulate,pfr_resets_tb,$(RESETS_RTL) $(RESETS_BENCH),$(SEQ_MODEL) $(TIE_MODEL),\
	+label=$(1) $(2),$(RESETS_DIR)/$(1).log)

# $(call resets_pass,NAME,PLUSARGS): prints the run's result line, sets
# failed unless it passed
define resets_pass
	status=0; timeout $(CHECK_TIMEOUT) $(call resets_run,$(1),$(2)) || status=$$?; \
	line=$$(grep -Eo "(core-reset|power-up-reset) [^ ]+: (PASS|FAIL).*" $(RESETS_DIR)/$(1).log | tail -1 || true); \
	[ -n "$$line" ] || line="$(1): FAIL, no result (exit $$status), see $(RESETS_DIR)/$(1).log"; \
	echo "$$line"; case "$$line" in *": PASS"*) [ $$status -eq 0 ] || failed=1 ;; *) failed=1 ;; esac;
endef

# $(call resets_fail,NAME,PLUSARGS,CAUSE): passes only when the run fails
# and its log names CAUSE
define resets_fail
	status=0; timeout $(CHECK_TIMEOUT) $(call resets_run,$(1),$(2)) || status=$$?; \
	cause=$$(grep -m1 -E "$(3)" $(RESETS_DIR)/$(1).log || true); \
	if [ $$status -ne 0 ] && [ -n "$$cause" ]; then echo "$(1): PASS, failed as expected: $$cause"; \
	else echo "$(1): FAIL, the short reset was not caught (exit $$status), see $(RESETS_DIR)/$(1).log"; \
	failed=1; fi;
endef

# ----------------------------------------------------------------------------
# Core reset of five clk cycles
# ----------------------------------------------------------------------------
check-resets-core:
	@mkdir -p $(RESETS_DIR)
	@failed=0; \
	$(foreach seed,$(RESETS_SEEDS),$(call resets_pass,core_low5_seed$(seed),+test=core_reset +low=5 +seed=$(seed))) \
	$(foreach seed,1 2,$(call resets_pass,core_low5_shrink_seed$(seed),+test=core_reset +low=5 +seed=$(seed) $(RESETS_SHRINK))) \
	exit $$failed

# ----------------------------------------------------------------------------
# Both resets of twelve clk cycles at power-up
# ----------------------------------------------------------------------------
check-resets-power-up:
	@mkdir -p $(RESETS_DIR)
	@failed=0; \
	$(foreach seed,$(RESETS_SEEDS),$(call resets_pass,power_low12_seed$(seed),+test=power_up +low=12 +seed=$(seed))) \
	$(call resets_pass,power_low12_worst,+test=power_up +low=12 $(RESETS_POWER_WORST)) \
	exit $$failed

# ----------------------------------------------------------------------------
# Short resets that must be caught
# ----------------------------------------------------------------------------
# In the worst case a core reset of four cycles shows the group from before
# it, or is never seen in STATUS.CORE_RESET, at every seed. Both resets of ten
# or eleven cycles never leave an unknown value under the model, so the
# power-up case is nine cycles.
check-resets-bad:
	@mkdir -p $(RESETS_DIR)
	@failed=0; \
	$(foreach seed,1 2 3,$(call resets_fail,core_low4_shrink_seed$(seed),+test=core_reset +low=4 +seed=$(seed) \
	  $(RESETS_SHRINK),never read 1|the group from before the reset)) \
	$(call resets_fail,power_low9_worst,+test=power_up +low=9 $(RESETS_POWER_WORST),copy_off unknown) \
	exit $$failed

check-resets: check-resets-core check-resets-power-up check-resets-bad

.PHONY: check-resets check-resets-core check-resets-power-up check-resets-bad
