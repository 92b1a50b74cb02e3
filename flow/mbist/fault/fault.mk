# MEMORY TEST FAULT RUNS
# The patched copy's sad_top runs its memory test once per fault, with the
# fault model in place of the kit's SRAM models: every class of the table on
# each of the 18 macros, then no fault, the kit's model, and the kit's model
# in four states from X. The benches are built once in two states and each
# run calls the binary. The target fails on any run whose fail flags,
# done or refused differ from the table, and on any log line it cannot read.
MBIST_FAULT_SRC     ?= build/mbist/src
MBIST_FAULT_BUILD   ?= build/mbist/mbist_faults
MBIST_FAULT_TABLE   ?= flow/mbist/fault/faults.csv
MBIST_FAULT_JOBS    ?= 4
MBIST_FAULT_TIMEOUT ?= 120
MBIST_FAULT_DIR      = $(abspath $(MBIST_FAULT_BUILD))

# Verilator as tb/run.sh builds the bench, with assertions on, so that the
# wrappers' own checks run too. The clock periods are the release's, set
# in the bench.
MBIST_FAULT_VERILATE = verilator --binary --timing --assert -Wno-fatal -j $(MBIST_FAULT_JOBS) -DFUNCTIONAL \
                       --timescale 1ns/1ps --top-module fault_tb
MBIST_FAULT_4STATE   = $(call sim_check,FILE_LIST,fault_tb,$(SIM_SEED)) -DFUNCTIONAL --timescale 1ns/1ps

# The copy's own target builds it. Without one, this empty rule lets the
# script report the missing copy as a failed check.
$(MBIST_FAULT_SRC)/design.json:

mbist-faults: SIM_THREADS = 1
mbist-faults: $(MBIST_FAULT_SRC)/design.json
	@test "$(VARIANT)" = mbist || { echo "CHECK mbist_faults FAIL needs VARIANT=mbist"; exit 1; }
	$(PYTHON) flow/mbist/fault/faults.py $(MBIST_FAULT_BUILD) --design $(MBIST_FAULT_SRC)/design.json \
	  --cells $(filter-out %_bm_bist.v,$(SIM_KIT_MODELS)) --macros $(filter %_bm_bist.v,$(SIM_KIT_MODELS)) \
	  --model flow/mbist/fault/sram_fault.sv --bench flow/mbist/fault/fault_tb.sv \
	  --build-command "$(MBIST_FAULT_VERILATE)" --four-state-command "$(MBIST_FAULT_4STATE)" \
	  --table $(MBIST_FAULT_TABLE) --jobs $(MBIST_FAULT_JOBS) --timeout $(MBIST_FAULT_TIMEOUT)

.PHONY: mbist-faults

# MUTANTS
# Mutants of sign-off's lane draw that the fault runs must kill. Each is
# made from a fresh copy of the patched sources by checked line edits, and
# the target fails when a mutant's outcome or sign differs from its row.
# An unedited copy runs first and must pass.
MBIST_MUTANT_LIST  ?= flow/mbist/fault/mutants.csv
MBIST_MUTANT_BUILD ?= build/mbist/fault_mutants
MBIST_MUTANTS      ?=

mbist-fault-mutants: $(MBIST_FAULT_SRC)/design.json
	@test "$(VARIANT)" = mbist || { echo "CHECK mbist_fault_mutants FAIL needs VARIANT=mbist"; exit 1; }
	$(PYTHON) flow/mbist/fault/mutants.py $(MBIST_MUTANT_LIST) --base $(MBIST_FAULT_SRC) \
	  --build $(MBIST_MUTANT_BUILD) --make "$(MAKE)" --mutants "$(MBIST_MUTANTS)"

.PHONY: mbist-fault-mutants

# UNIT TEST MUTANTS
# Mutant 103 of sign-off's top draw drops a memory test start that the
# crossing did not take in its first cycle. Sign-off's runs leave out the
# top's unit tests, whose AHB bench models the pending flag. The unedited
# copy must pass them and the mutant must fail the AHB bench on mbist_send.
MBIST_UNIT_BUILD ?= build/mbist/unit_mutants
MUTANT_103_EDIT  := --line 95 --expect "assign mbist_pending_next = mbist_pending ? !mbist_start : mbist_write && !mbist_waiting;" \
                    --old "!mbist_start" --new "!1'b1"

mbist-unit-mutants: $(MBIST_FAULT_SRC)/design.json
	@test "$(VARIANT)" = mbist || { echo "CHECK mbist_unit_mutants FAIL needs VARIANT=mbist"; exit 1; }
	rm -rf $(MBIST_UNIT_BUILD)
	mkdir -p $(MBIST_UNIT_BUILD)/copy $(MBIST_UNIT_BUILD)/103
	cp -r $(MBIST_FAULT_SRC)/rtl $(MBIST_FAULT_SRC)/tb $(MBIST_UNIT_BUILD)/copy/
	cp -r $(MBIST_FAULT_SRC)/rtl $(MBIST_FAULT_SRC)/tb $(MBIST_UNIT_BUILD)/103/
	$(PYTHON) flow/proofs/mutate.py $(MBIST_UNIT_BUILD)/103/rtl/top/ahb_regs.sv $(MBIST_UNIT_BUILD)/103/rtl/top/ahb_regs.sv \
	  $(MUTANT_103_EDIT)
	BUILD=$(abspath $(MBIST_UNIT_BUILD))/copy/units sh $(MBIST_UNIT_BUILD)/copy/tb/top_units/run.sh \
	  > $(MBIST_UNIT_BUILD)/copy.log 2>&1; echo "exit $$?" >> $(MBIST_UNIT_BUILD)/copy.log
	BUILD=$(abspath $(MBIST_UNIT_BUILD))/103/units sh $(MBIST_UNIT_BUILD)/103/tb/top_units/run.sh \
	  > $(MBIST_UNIT_BUILD)/103.log 2>&1; echo "exit $$?" >> $(MBIST_UNIT_BUILD)/103.log
	@cat $(MBIST_UNIT_BUILD)/copy.log; grep "ERROR mbist_send" $(MBIST_UNIT_BUILD)/103/units/ahb.log | head -2; \
	cat $(MBIST_UNIT_BUILD)/103.log
	@faults=; \
	grep -q '^exit 0$$' $(MBIST_UNIT_BUILD)/copy.log || faults="$$faults; the unedited copy fails its unit tests"; \
	grep -q '^FAIL ahb, see' $(MBIST_UNIT_BUILD)/103.log || faults="$$faults; mutant 103 passes the AHB bench"; \
	grep -q 'ERROR mbist_send' $(MBIST_UNIT_BUILD)/103/units/ahb.log || faults="$$faults; mutant 103 fails without the mbist_send sign"; \
	for test in fit cdc ingress; do grep -q "^PASS $$test$$" $(MBIST_UNIT_BUILD)/103.log || faults="$$faults; mutant 103 fails $$test"; done; \
	if [ -z "$$faults" ]; then echo "CHECK mbist_unit_mutants PASS 103 killed by the AHB bench, the unedited copy passes"; \
	else echo "CHECK mbist_unit_mutants FAIL$${faults#;}"; exit 1; fi

.PHONY: mbist-unit-mutants
