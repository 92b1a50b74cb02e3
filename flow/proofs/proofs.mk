# MUTANT PROOFS
# A mutant of sign-off's draw is proved against the released module of the
# twice-patched copy by the model checker, on a copy of the module with the
# mutant's expression edited in. The edit names the line as it must read, so
# a moved or changed line stops the run.
PROOF_ROOT    := build/150mhz/eco2/proofs
PROOF_FLOW    := flow/proofs
PROOF_MERGER  := $(ECO2_SRC)/rtl/top/merger.sv
PROOF_INPUTS  := $(addprefix $(ECO2_SRC)/rtl/common/,sram_256x32.sv clock_gate.sv skid_buffer.sv) \
                 $(addprefix $(PROOF_FLOW)/,merger.sby merger_miter.sv merger_models.sv initial_step.v)
MODEL_CHECKER ?= sby

# Mutant 94 of release 1.4's top: buffer 0 is read whenever a read issues.
MUTANT_94_EDIT := --line 132 --expect "assign take_read  = issue && drain_buffer == 1'(b);" \
                  --old "issue && drain_buffer == 1'(b)" --new "issue && (b == 0 || drain_buffer == 1'(b))"

# A mutant that changes the ports, for the harness's own failing run: the
# FIFO takes the other buffer's read data.
SELECT_INVERTED_EDIT := --line 212 --expect "fifo_entry[e] <= {return2_last, read_data[return2_buffer]};" \
                        --old "read_data[return2_buffer]" --new "read_data[!return2_buffer]"

# $(1) work folder, $(2) edit, $(3) task of merger.sby, $(4) proved or
# counterexample. The model checker's own exit code is left to the verdict,
# which also fails a run that did not finish.
define merger_proof
	rm -rf $(1)
	mkdir -p $(1)
	cp $(PROOF_MERGER) $(PROOF_INPUTS) $(1)/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(PROOF_MERGER) $(1)/merger_mutant.sv $(2) --module merger merger_mutant
	cd $(1) && { $(MODEL_CHECKER) -f merger.sby $(3) > $(3).log 2>&1; true; }
	$(PYTHON) $(PROOF_FLOW)/proof_verdict.py $(notdir $(1)) $(1)/$(3).log $(1)/merger_miter.sv $(4)
endef

# The proof in functional mode, which must end proved.
mutant-94-proof: $(ECO2_SRC)/design.json
	$(call merger_proof,$(PROOF_ROOT)/mutant_94,$(MUTANT_94_EDIT),functional,proved)

# The same harness on the inverted select, which must end in a
# counterexample at the ports.
mutant-94-proof-bad: $(ECO2_SRC)/design.json
	$(call merger_proof,$(PROOF_ROOT)/select_inverted,$(SELECT_INVERTED_EDIT),functional,counterexample)

# Mutant 94 with test_enable free and the macro's output held as in the
# kit's model. The copies part here, which this target expects.
mutant-94-scan-enable: $(ECO2_SRC)/design.json
	$(call merger_proof,$(PROOF_ROOT)/mutant_94_scan_enable,$(MUTANT_94_EDIT),scan_enable,counterexample)

# The equivalence checker on the same pair, once with the macro compared at
# its pins and once with an array model of it in both designs, in
# functional mode. Either would do, so the target fails unless one proves
# them equal.
MUTANT_94_EQUIV := $(PROOF_ROOT)/mutant_94_equiv
MERGER_COMMON   := $(addprefix $(ECO2_SRC)/rtl/common/,sram_256x32.sv clock_gate.sv skid_buffer.sv)

mutant-94-equiv: $(ECO2_SRC)/design.json
	rm -rf $(MUTANT_94_EQUIV)
	mkdir -p $(MUTANT_94_EQUIV)
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(PROOF_MERGER) $(MUTANT_94_EQUIV)/merger.sv $(MUTANT_94_EDIT)
	for macro in pins array; do \
	  if [ $$macro = pins ]; then libs="$(KIT_SLOW_LIB) $(TOP_SRAM_SLOW_LIB)"; model=; \
	  else libs="$(KIT_SLOW_LIB)"; model=$(PROOF_FLOW)/sram_array_model.sv; fi; \
	  EQUIV_WORK=$(MUTANT_94_EQUIV)/$$macro EQUIV_TOP=merger EQUIV_LIBS="$$libs" \
	  EQUIV_REFERENCE="$(PROOF_MERGER) $(MERGER_COMMON) $$model" \
	  EQUIV_CANDIDATE="$(MUTANT_94_EQUIV)/merger.sv $(MERGER_COMMON) $$model" \
	  EQUIV_CLOCKS=clk EQUIV_RESET="rst_n: 0" EQUIV_LOW_INPUTS=test_enable \
	  $(EQUIV_RTL_RUN) > $(MUTANT_94_EQUIV)/$$macro.log 2>&1; \
	  echo "$$macro: exit $$?" | tee -a $(MUTANT_94_EQUIV)/exits.txt; tail -3 $(MUTANT_94_EQUIV)/$$macro.log; \
	done
	grep -q ': exit 0$$' $(MUTANT_94_EQUIV)/exits.txt

.PHONY: mutant-94-proof mutant-94-proof-bad mutant-94-scan-enable mutant-94-equiv
