# LOCKSTEP
# Release 1.4's RTL and a new RTL run side by side under release 1.4's own
# testbench, on every line of its run list at its core period. pair.py
# renames the modules of each copy and writes a sad_top that holds both and
# compares every output at every edge of both clocks. A run passes only if
# the testbench passes and no output ever differed. LOCKSTEP_STATES=4 runs
# the same in four states, from X.
LOCKSTEP_REF      ?= $(ECO2_SRC)
LOCKSTEP_NEW      ?= build/low_power/src
LOCKSTEP_BUILD    ?= $(RESULT_ROOT)/lockstep$(if $(filter 4,$(LOCKSTEP_STATES)),_4state)
LOCKSTEP_TIMEOUT  ?= 300
LOCKSTEP_CONTINUE ?=
LOCKSTEP_DIR       = $(abspath $(LOCKSTEP_BUILD))

# The new copy's own target, where one exists, builds it first. Without one,
# this empty rule lets pair.py report the missing copy as a failed check.
$(LOCKSTEP_NEW)/design.json:

lockstep: $(LOCKSTEP_REF)/design.json $(LOCKSTEP_NEW)/design.json
	@LOCKSTEP_REF=$(LOCKSTEP_REF) LOCKSTEP_NEW=$(LOCKSTEP_NEW) LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) \
	LOCKSTEP_BUILD_COMMAND="$(call lockstep_build,$(LOCKSTEP_DIR)/lockstep.f,$(LOCKSTEP_DIR))" \
	LOCKSTEP_RUN_COMMAND="$(call lockstep_run,$(LOCKSTEP_DIR)/lockstep.f,$(LOCKSTEP_DIR))" \
	LOCKSTEP_PLUSARGS="$(if $(LOCKSTEP_CONTINUE),+lockstep_continue)" LOCKSTEP_TIMEOUT=$(LOCKSTEP_TIMEOUT) \
	bash flow/lockstep/lockstep.sh

.PHONY: lockstep
