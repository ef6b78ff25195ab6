# ----------------------------------------------------------------------------
# sim.mk : simulator command lines of the project's own checks
# ----------------------------------------------------------------------------
# Included by the root Makefile after tools/tools.mk, which names the
# simulator as POPPY, and before tests/tests.mk, which calls these.

SIM_THREADS ?= 4
SIM_FLAGS   := --timescale 1ns/1ps --threads $(SIM_THREADS)

# Netlists run in four states from X, without the models' timing
SIM_GATE_FLAGS := -nospecify

# $(call simulate,TOP,SOURCES,LIBRARIES,PLUSARGS,LOG)
# Modules of the library files are never tops.
simulate = $(POPPY) sim $(SIM_FLAGS) $(foreach file,$(3),-v $(file)) $(2) --top $(1) $(4) > $(5) 2>&1

# $(call simulate_gates,TOP,SOURCES,LIBRARIES,PLUSARGS,LOG)
simulate_gates = $(POPPY) sim $(SIM_FLAGS) $(SIM_GATE_FLAGS) $(foreach file,$(3),-v $(file)) $(2) \
                 --top $(1) $(4) > $(5) 2>&1
