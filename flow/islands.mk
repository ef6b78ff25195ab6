# ----------------------------------------------------------------------------
# islands.mk : spare-cell island checks of both levels
# ----------------------------------------------------------------------------
# Included by the root Makefile after tests/tests.mk, whose need_files it
# uses. The checks read what the layout flow leaves and build nothing.

ISLAND_STAGE ?= 6_final
ISLAND_LEFS  := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

ISLANDS.pfr_slice := $(BUILD)/pfr_slice/4_1_spares.islands.json
ISLANDS.pfr_top   := $(BUILD)/pfr_top/4_1_spares.islands.json

# $(call check_islands,LEVEL,DEF,SPARES_REPORT)
check_islands = $(PYTHON) $(FLOW_DIR)/check_islands.py --level $(1) --def $(2) --islands $(ISLANDS.$(1)) \
	--spares-report $(3) $(foreach lef,$(ISLAND_LEFS),--lef $(lef))

# ----------------------------------------------------------------------------
# Island check
# ----------------------------------------------------------------------------
# The table is kept beside the stage it was read from.
check-islands-pfr_slice check-islands-pfr_top: check-islands-%:
	@$(call need_files,$(BUILD)/$*/$(ISLAND_STAGE).def $(ISLANDS.$*) $(BUILD)/$*/$(ISLAND_STAGE).spares.rpt)
	@$(call check_islands,$*,$(BUILD)/$*/$(ISLAND_STAGE).def,$(BUILD)/$*/$(ISLAND_STAGE).spares.rpt) \
	  > $(BUILD)/$*/$(ISLAND_STAGE).islands.rpt \
	  || { cat $(BUILD)/$*/$(ISLAND_STAGE).islands.rpt; \
	       echo "$@: FAIL, see $(BUILD)/$*/$(ISLAND_STAGE).islands.rpt"; exit 1; }
	@cat $(BUILD)/$*/$(ISLAND_STAGE).islands.rpt
	@echo "$@: PASS, $(ISLAND_STAGE) of $* holds its spare islands"

check-islands: check-islands-pfr_slice check-islands-pfr_top

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# A copy of the placed slice has one spare moved, one resized, one gate
# output joined to a logic net and one spare flop behind a clock gate of the
# logic, and its spares report shows another spare flop unclocked. The target
# passes only when the check fails and names all five.
ISLANDS_BAD_DIR := $(BUILD)/checks/islands_bad
ISLANDS_BAD_LOG := $(ISLANDS_BAD_DIR)/check.log

check-islands-bad:
	@$(call need_files,$(BUILD)/pfr_slice/4_place.def $(BUILD)/pfr_slice/4_place.spares.rpt $(ISLANDS.pfr_slice))
	@rm -rf $(ISLANDS_BAD_DIR)
	@$(PYTHON) tests/cases/islands_bad/break_islands.py --def $(BUILD)/pfr_slice/4_place.def \
	  --report $(BUILD)/pfr_slice/4_place.spares.rpt --islands $(ISLANDS.pfr_slice) \
	  --out $(ISLANDS_BAD_DIR) > /dev/null \
	  || { echo "check-islands-bad: FAIL, the bad case could not be written"; exit 1; }
	@status=0; $(call check_islands,pfr_slice,$(ISLANDS_BAD_DIR)/4_place.def,\
	  $(ISLANDS_BAD_DIR)/4_place.spares.rpt) > $(ISLANDS_BAD_LOG) 2>&1 || status=$$?; \
	missed=0; while read -r fault; do \
	  if grep -qF "  $$fault" $(ISLANDS_BAD_LOG); then echo "  found  $$fault"; \
	  else echo "  missed $$fault"; missed=$$((missed + 1)); fi; \
	done < $(ISLANDS_BAD_DIR)/expected.txt; \
	grep "^island-check pfr_slice: " $(ISLANDS_BAD_LOG) || true; \
	if [ $$status -eq 1 ] && [ $$missed -eq 0 ] && grep -q "^island-check pfr_slice: FAIL, " $(ISLANDS_BAD_LOG); \
	then echo "check-islands-bad: PASS, all five spare faults were reported"; \
	else echo "check-islands-bad: FAIL, $$missed of the five spare faults missed (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
# The metal-only layouts against the islands of release 1.2. The spares that
# the change used are named by the stage, keep their place and size, and
# have their new nets listed. Every other spare is checked as in 1.2.
ISLANDS_USED = $(BUILD)/$(1)_1_3/7_metal.spares.txt

# $(call check_islands_1_3,LEVEL,USED_LIST,REPORT)
check_islands_1_3 = $(PYTHON) $(FLOW_DIR)/check_islands.py --level $(1) --def $(BUILD)/$(1)_1_3/6_final.def \
	--islands $(METAL_RELEASE)/$(1)/4_1_spares.islands.json --spares-report $(BUILD)/$(1)_1_3/6_final.spares.rpt \
	--used $(2) $(foreach lef,$(ISLAND_LEFS),--lef $(lef)) > $(3)

check-islands-pfr_slice_1_3 check-islands-pfr_top_1_3: check-islands-%_1_3:
	@$(call need_files,$(BUILD)/$*_1_3/6_final.def $(METAL_RELEASE)/$*/4_1_spares.islands.json \
	  $(BUILD)/$*_1_3/6_final.spares.rpt $(call ISLANDS_USED,$*))
	@$(call check_islands_1_3,$*,$(call ISLANDS_USED,$*),$(BUILD)/$*_1_3/6_final.islands.rpt) \
	  || { cat $(BUILD)/$*_1_3/6_final.islands.rpt; \
	       echo "$@: FAIL, see $(BUILD)/$*_1_3/6_final.islands.rpt"; exit 1; }
	@cat $(BUILD)/$*_1_3/6_final.islands.rpt
	@echo "$@: PASS, the 1.3 layout of $* holds its 1.2 spare islands"

check-islands-1.3: check-islands-pfr_slice_1_3 check-islands-pfr_top_1_3

# The slice's list of used spares loses its last name. The target passes
# only when the check fails on that spare.
ISLANDS_BAD_1_3_DIR := $(BUILD)/checks/islands_bad_1_3

check-islands-1.3-bad:
	@$(call need_files,$(BUILD)/pfr_slice_1_3/6_final.def $(call ISLANDS_USED,pfr_slice))
	@rm -rf $(ISLANDS_BAD_1_3_DIR)
	@mkdir -p $(ISLANDS_BAD_1_3_DIR)
	@sed '$$d' $(call ISLANDS_USED,pfr_slice) > $(ISLANDS_BAD_1_3_DIR)/7_metal.spares.txt
	@omitted=$$(tail -1 $(call ISLANDS_USED,pfr_slice)); status=0; \
	$(call check_islands_1_3,pfr_slice,$(ISLANDS_BAD_1_3_DIR)/7_metal.spares.txt,$(ISLANDS_BAD_1_3_DIR)/check.log) \
	  2>&1 || status=$$?; \
	grep "^  [a-z ]*: $$omitted \|^island-check pfr_slice: " $(ISLANDS_BAD_1_3_DIR)/check.log || true; \
	if [ $$status -eq 1 ] && grep -q "^  [a-z ]*: $$omitted " $(ISLANDS_BAD_1_3_DIR)/check.log \
	   && grep -q "^island-check pfr_slice: FAIL, " $(ISLANDS_BAD_1_3_DIR)/check.log; \
	then echo "$@: PASS, the unlisted used spare $$omitted was reported"; \
	else echo "$@: FAIL, the unlisted used spare $$omitted was not reported (exit $$status)"; exit 1; fi

.PHONY: check-islands check-islands-pfr_slice check-islands-pfr_top check-islands-bad check-islands-1.3 \
        check-islands-pfr_slice_1_3 check-islands-pfr_top_1_3 check-islands-1.3-bad
