# LOCKSTEP
# Release 1.4's RTL and a new RTL run side by side under release 1.4's own
# testbench, on every line of its run list at its core period. pair.py
# renames the modules of each copy and writes a sad_top that holds both and
# compares every output at every edge of both clocks. A run passes only if
# the testbench passes and no output ever differed. LOCKSTEP_STATES=4 runs
# the same in four states, from X.
#
# Inside each lane the wrapper also compares the new values with release
# 1.4's in the cycles in which they are read. LOCKSTEP_HOLD adds the checks
# that each gated group of the new copy holds and its clock stays shut
# where release 1.4 does not read it. They name release 1.5's gated clocks,
# so they are on by default for VARIANT=low_power and VARIANT=mbist only,
# and must be off for a new copy without that gating.
#
# VARIANT=mbist runs release 1.6 against release 1.5 under release 1.5's
# testbench. Release 1.6 reads its own ID, and INT_ENABLE keeps a fourth bit,
# so ahb_hrdata may differ in exactly those reads and the reference drives
# the ports. The lane checks follow release 1.5's markers, and release 1.6
# keeps its gating while the memory test never starts.
ifeq ($(VARIANT),mbist)
LOCKSTEP_REF             ?= build/low_power/src
LOCKSTEP_NEW             ?= build/mbist/src
LOCKSTEP_REF_NAME        ?= release 1.5
LOCKSTEP_MASK_ID         ?= 5AD0_0101:5AD0_0102
LOCKSTEP_MASK_ENABLE_BIT ?= 3
LOCKSTEP_REF_TARGET      ?= lockstep-low-power-source
endif
LOCKSTEP_REF      ?= $(ECO2_SRC)
LOCKSTEP_REF_TARGET ?= $(LOCKSTEP_REF)/design.json
LOCKSTEP_NEW      ?= build/low_power/src
LOCKSTEP_BUILD    ?= $(RESULT_ROOT)/lockstep$(if $(filter 4,$(LOCKSTEP_STATES)),_4state)
LOCKSTEP_TIMEOUT  ?= 300
LOCKSTEP_CONTINUE ?=
LOCKSTEP_HOLD     ?= $(if $(filter low_power mbist,$(VARIANT)),1)
LOCKSTEP_DIR       = $(abspath $(LOCKSTEP_BUILD))

# The new copy's own target, where one exists, builds it first. Without one,
# this empty rule lets pair.py report the missing copy as a failed check.
$(LOCKSTEP_NEW)/design.json:

# Release 1.5's copy has no rule under VARIANT=mbist, so a make call of its
# own builds it, as the low-power variant does for its frozen start.
lockstep-low-power-source:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; $(MAKE) --no-print-directory VARIANT=low_power build/low_power/src/design.json

lockstep: $(LOCKSTEP_REF_TARGET) $(LOCKSTEP_NEW)/design.json
	@LOCKSTEP_REF=$(LOCKSTEP_REF) LOCKSTEP_NEW=$(LOCKSTEP_NEW) LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) \
	LOCKSTEP_BUILD_COMMAND="$(call lockstep_build,$(LOCKSTEP_DIR)/lockstep.f,$(LOCKSTEP_DIR))" \
	LOCKSTEP_RUN_COMMAND="$(call lockstep_run,$(LOCKSTEP_DIR)/lockstep.f,$(LOCKSTEP_DIR))" \
	LOCKSTEP_PLUSARGS="$(if $(LOCKSTEP_CONTINUE),+lockstep_continue)" LOCKSTEP_TIMEOUT=$(LOCKSTEP_TIMEOUT) \
	LOCKSTEP_HOLD=$(LOCKSTEP_HOLD) LOCKSTEP_REF_NAME="$(LOCKSTEP_REF_NAME)" \
	LOCKSTEP_MASK_ID=$(LOCKSTEP_MASK_ID) LOCKSTEP_MASK_ENABLE_BIT=$(LOCKSTEP_MASK_ENABLE_BIT) \
	bash flow/lockstep/lockstep.sh

.PHONY: lockstep lockstep-low-power-source

# MUTANTS
# Each mutant of the list is a scripted edit of the new copy, checked line
# by line, run with every lockstep check. The target fails when a mutant's
# outcome differs from the one listed. LOCKSTEP_MUTANTS picks some by name.
LOCKSTEP_MUTANT_LIST  ?= flow/lockstep/mutants.csv
LOCKSTEP_MUTANT_BASE  ?= $(LOCKSTEP_NEW)
LOCKSTEP_MUTANT_BUILD ?= $(RESULT_ROOT)/lockstep_mutants
LOCKSTEP_MUTANTS      ?=

lockstep-mutants: $(LOCKSTEP_REF_TARGET) $(LOCKSTEP_MUTANT_BASE)/design.json
	@LOCKSTEP_MUTANT_LIST=$(LOCKSTEP_MUTANT_LIST) LOCKSTEP_MUTANT_BASE=$(LOCKSTEP_MUTANT_BASE) \
	LOCKSTEP_MUTANT_BUILD=$(LOCKSTEP_MUTANT_BUILD) LOCKSTEP_MUTANTS="$(LOCKSTEP_MUTANTS)" MAKE="$(MAKE)" \
	bash flow/lockstep/mutants.sh

.PHONY: lockstep-mutants
