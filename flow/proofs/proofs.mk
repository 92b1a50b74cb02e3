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

# RELEASE 1.5 LANE MUTANTS
# Mutants 0 and 2 of sign-off's lane draw, against the lane of the copy with
# both ECO patches and the low-power patch, which only VARIANT=low_power
# builds.
LANE_PROOF_SRC  := build/low_power/src
LANE_PROOF_ROOT := build/low_power/proofs
LANE_PROOF_LANE := $(LANE_PROOF_SRC)/rtl/lane/sad_lane.sv
LANE_PROOF_SRAM := $(LANE_PROOF_SRC)/rtl/common/sram_256x48.sv
LANE_PROOF_RTL  := $(LANE_PROOF_LANE) $(LANE_PROOF_SRAM) $(addprefix $(LANE_PROOF_SRC)/rtl/,lane/lag_unit.sv \
                   lane/lane_compare.sv common/clock_gate.sv common/skid_buffer.sv)
LANE_PROOF_COPY := $(if $(filter low_power,$(VARIANT)),$(LANE_PROOF_SRC)/design.json,lane-proof-variant)

lane-proof-variant:
	@echo "the lane mutants read release 1.5's copy in $(LANE_PROOF_SRC): run them with VARIANT=low_power"; exit 1

# Mutant 0: read_fire held at 1 in last_read.
MUTANT_0_EDIT := --line 204 --expect "assign last_read  = read_fire && read_count == 5'(READS - 1);" \
                 --old "read_fire && read_count" --new "1'b1 && read_count"

# Mutant 2: A_REN held high in bank 0's reference wrapper. As in the
# lockstep's list, the wrapper copy takes a parameter that sets the edit and
# the lane copy sets it in that instance alone.
MUTANT_2_HEADER := --line 2 --expect "module sram_256x48 (" \
                   --old "module sram_256x48 (" --new "module sram_256x48_mutant \#(parameter bit MUTANT = 1'b0) ("
MUTANT_2_EDIT   := --line 18 --expect ".A_REN       (~write)," --old "(~write)" --new "(MUTANT ? 1'b1 : ~write)"
MUTANT_2_LANE   := --line 463 --expect "sram_256x48 u_reference (" \
                   --old "sram_256x48 u_reference (" --new "sram_256x48_mutant \#(.MUTANT (b == 0)) u_reference ("

# Failing inputs: the read counter's gate held open, so that read_count
# also counts outside SEQ_READ, and mutant 2 with the wrapper's read marker
# also set on writes (mutant 98's edit), so that its register takes the
# written word.
READ_GATE_OPEN_EDIT := --line 215 --expect ".enable      (read_fire || !rst_core_n)," \
                       --old "(read_fire || !rst_core_n)" --new "(1'b1)"
MARKER_ON_WRITES_EDIT := --line 41 --expect "read_done <= enable && !write;" \
                         --old "!write" --new "(MUTANT ? 1'b1 : !write)"

# $(1) work folder, $(2) SBY file, $(3) task, $(4) harness, $(5) proved or
# counterexample. The verdict also fails a run that did not finish.
define lane_proof
	cd $(1) && { $(MODEL_CHECKER) -f $(2) $(3) > $(3).log 2>&1; true; }
	$(PYTHON) $(PROOF_FLOW)/proof_verdict.py $(notdir $(1)) $(1)/$(3).log $(1)/$(4) $(5)
endef

# $(1) work folder, $(2) edits of the wrapper copy after the header
define sram_mutant
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(LANE_PROOF_SRAM) $(1)/sram_256x48_mutant.sv $(MUTANT_2_HEADER)
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(1)/sram_256x48_mutant.sv $(1)/sram_256x48_mutant.sv $(MUTANT_2_EDIT)
	$(foreach edit,$(2),$(PYTHON) $(PROOF_FLOW)/mutate.py $(1)/sram_256x48_mutant.sv $(1)/sram_256x48_mutant.sv $($(edit))
	)
endef

LANE_READ_FILES := $(LANE_PROOF_RTL) $(addprefix $(PROOF_FLOW)/,lane_read.sby lane_read_check.sv lane_models.sv initial_step.v)
SRAM_FILES      := $(LANE_PROOF_SRAM) $(LANE_PROOF_SRC)/rtl/common/clock_gate.sv \
                   $(addprefix $(PROOF_FLOW)/,sram.sby sram_miter.sv lane_models.sv initial_step.v)
LANE_MITER_FILES := $(LANE_PROOF_RTL) $(addprefix $(PROOF_FLOW)/,lane.sby lane_miter.sv lane_models.sv initial_step.v)

# Mutant 0 is proved on the released lane alone: in functional mode the
# mutant's form of last_read equals the lane's in every reachable state.
# The mutant copy is written only so that a moved or changed line stops the
# run. The second run must reach last_read under the same assumptions.
mutant-0-proof: $(LANE_PROOF_COPY)
	rm -rf $(LANE_PROOF_ROOT)/mutant_0 $(LANE_PROOF_ROOT)/mutant_0_reach
	mkdir -p $(LANE_PROOF_ROOT)/mutant_0 $(LANE_PROOF_ROOT)/mutant_0_reach
	cp $(LANE_READ_FILES) $(LANE_PROOF_ROOT)/mutant_0/
	cp $(LANE_READ_FILES) $(LANE_PROOF_ROOT)/mutant_0_reach/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(LANE_PROOF_LANE) $(LANE_PROOF_ROOT)/mutant_0/sad_lane_mutant.sv $(MUTANT_0_EDIT)
	$(call lane_proof,$(LANE_PROOF_ROOT)/mutant_0,lane_read.sby,functional,lane_read_check.sv,proved)
	$(call lane_proof,$(LANE_PROOF_ROOT)/mutant_0_reach,lane_read.sby,reach,lane_read_check.sv,counterexample)

mutant-0-proof-bad: $(LANE_PROOF_COPY)
	rm -rf $(LANE_PROOF_ROOT)/read_gate_open
	mkdir -p $(LANE_PROOF_ROOT)/read_gate_open
	cp $(LANE_READ_FILES) $(LANE_PROOF_ROOT)/read_gate_open/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(LANE_PROOF_LANE) $(LANE_PROOF_ROOT)/read_gate_open/sad_lane.sv $(READ_GATE_OPEN_EDIT)
	$(call lane_proof,$(LANE_PROOF_ROOT)/read_gate_open,lane_read.sby,functional,lane_read_check.sv,counterexample)

# With scan_en free the check fails, and the lane and the mutant part at a
# control port. Both runs must end in a counterexample.
mutant-0-scan-enable: $(LANE_PROOF_COPY)
	rm -rf $(LANE_PROOF_ROOT)/mutant_0_free $(LANE_PROOF_ROOT)/mutant_0_scan_enable
	mkdir -p $(LANE_PROOF_ROOT)/mutant_0_free $(LANE_PROOF_ROOT)/mutant_0_scan_enable
	cp $(LANE_READ_FILES) $(LANE_PROOF_ROOT)/mutant_0_free/
	cp $(LANE_MITER_FILES) $(LANE_PROOF_ROOT)/mutant_0_scan_enable/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(LANE_PROOF_LANE) $(LANE_PROOF_ROOT)/mutant_0_scan_enable/sad_lane_mutant.sv \
	  $(MUTANT_0_EDIT) --module sad_lane sad_lane_mutant
	$(call lane_proof,$(LANE_PROOF_ROOT)/mutant_0_free,lane_read.sby,scan_enable,lane_read_check.sv,counterexample)
	$(call lane_proof,$(LANE_PROOF_ROOT)/mutant_0_scan_enable,lane.sby,mutant_0,lane_miter.sv,counterexample)

# Mutant 2 is proved at the wrapper's port, for every input sequence, so it
# holds in any instance.
mutant-2-proof: $(LANE_PROOF_COPY)
	rm -rf $(LANE_PROOF_ROOT)/mutant_2
	mkdir -p $(LANE_PROOF_ROOT)/mutant_2
	cp $(SRAM_FILES) $(LANE_PROOF_ROOT)/mutant_2/
	$(call sram_mutant,$(LANE_PROOF_ROOT)/mutant_2)
	$(call lane_proof,$(LANE_PROOF_ROOT)/mutant_2,sram.sby,functional,sram_miter.sv,proved)

mutant-2-proof-bad: $(LANE_PROOF_COPY)
	rm -rf $(LANE_PROOF_ROOT)/marker_on_writes
	mkdir -p $(LANE_PROOF_ROOT)/marker_on_writes
	cp $(SRAM_FILES) $(LANE_PROOF_ROOT)/marker_on_writes/
	$(call sram_mutant,$(LANE_PROOF_ROOT)/marker_on_writes,MARKER_ON_WRITES_EDIT)
	$(call lane_proof,$(LANE_PROOF_ROOT)/marker_on_writes,sram.sby,functional,sram_miter.sv,counterexample)

# With test_enable free the wrappers part, and with scan_en free the lanes
# part at res_data. The lane run takes about 10 minutes.
mutant-2-scan-enable: $(LANE_PROOF_COPY)
	rm -rf $(LANE_PROOF_ROOT)/mutant_2_free $(LANE_PROOF_ROOT)/mutant_2_scan_enable
	mkdir -p $(LANE_PROOF_ROOT)/mutant_2_free $(LANE_PROOF_ROOT)/mutant_2_scan_enable
	cp $(SRAM_FILES) $(LANE_PROOF_ROOT)/mutant_2_free/
	$(call sram_mutant,$(LANE_PROOF_ROOT)/mutant_2_free)
	cp $(LANE_MITER_FILES) $(LANE_PROOF_ROOT)/mutant_2_free/sram_256x48_mutant.sv $(LANE_PROOF_ROOT)/mutant_2_scan_enable/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(LANE_PROOF_LANE) $(LANE_PROOF_ROOT)/mutant_2_scan_enable/sad_lane_mutant.sv \
	  $(MUTANT_2_LANE) --module sad_lane sad_lane_mutant
	$(call lane_proof,$(LANE_PROOF_ROOT)/mutant_2_free,sram.sby,scan_enable,sram_miter.sv,counterexample)
	$(call lane_proof,$(LANE_PROOF_ROOT)/mutant_2_scan_enable,lane.sby,mutant_2,lane_miter.sv,counterexample)

.PHONY: lane-proof-variant mutant-0-proof mutant-0-proof-bad mutant-0-scan-enable
.PHONY: mutant-2-proof mutant-2-proof-bad mutant-2-scan-enable

# RELEASE 1.6 LANE MUTANTS
# Mutants 20, 24 and 96 of sign-off's lane draw, against the copy with the
# memory test patch, which only VARIANT=mbist builds.
MBIST_PROOF_SRC  := build/mbist/src
MBIST_PROOF_ROOT := build/mbist/proofs
MBIST_PROOF_LANE := $(MBIST_PROOF_SRC)/rtl/lane/sad_lane.sv
MBIST_PROOF_SRAM := $(MBIST_PROOF_SRC)/rtl/common/sram_256x48.sv
MBIST_PROOF_COPY := $(if $(filter mbist,$(VARIANT)),$(MBIST_PROOF_SRC)/design.json,mbist-proof-variant)

mbist-proof-variant:
	@echo "release 1.6's mutants read the copy in $(MBIST_PROOF_SRC): run them with VARIANT=mbist"; exit 1

# Mutant 20: A_REN held high. Mutant 24: A_BIST_REN held high during BIST
# writes. Both take the wrapper header of mutant 2.
MUTANT_20_EDIT := --line 45 --expect ".A_REN       (~write)," --old "(~write)" --new "(MUTANT ? 1'b1 : ~write)"
MUTANT_24_EDIT := --line 55 --expect ".A_BIST_REN  (bist_access && !bist_write)," \
                  --old "!bist_write" --new "(MUTANT ? 1'b1 : !bist_write)"

# Failing inputs: each mutant with the read marker of its own port also set
# on writes, so that the register takes the written word.
MARKER_LINE := read_done <= (enable && !write) || (bist_access && !bist_write);
FUNCTIONAL_MARKER_EDIT := --line 68 --expect "$(MARKER_LINE)" --old "(enable && !write)" \
                          --new "(enable && (MUTANT ? 1'b1 : !write))"
BIST_MARKER_EDIT       := --line 68 --expect "$(MARKER_LINE)" --old "(bist_access && !bist_write)" \
                          --new "(bist_access && (MUTANT ? 1'b1 : !bist_write))"

# Mutant 96: test_start loads mbist_start at every edge and has no reset.
MUTANT_96_BLOCK := --line 469 --expect "always_ff @(posedge clk_core or negedge rst_core_n)" --old "always_ff" \
                   --new "always_ff @(posedge clk_core) test_start <= mbist_start; always_ff"
MUTANT_96_RESET := --line 471 --expect "test_start <= 1'b0;" --old "test_start <= 1'b0;" --new ";"
MUTANT_96_LOAD  := --line 475 --expect "test_start <= mbist_start;" --old "test_start <= mbist_start;" --new ";"

# $(1) work folder, $(2) edits of the wrapper copy after the header
define bist_sram_mutant
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(MBIST_PROOF_SRAM) $(1)/sram_256x48_mutant.sv $(MUTANT_2_HEADER)
	$(foreach edit,$(2),$(PYTHON) $(PROOF_FLOW)/mutate.py $(1)/sram_256x48_mutant.sv $(1)/sram_256x48_mutant.sv $($(edit))
	)
endef

BIST_SRAM_FILES := $(MBIST_PROOF_SRAM) $(MBIST_PROOF_SRC)/rtl/common/clock_gate.sv \
                   $(addprefix $(PROOF_FLOW)/,sram_bist.sby sram_bist_miter.sv mbist_models.sv initial_step.v)
LANE_START_FILES := $(MBIST_PROOF_LANE) $(addprefix $(MBIST_PROOF_SRC)/rtl/,lane/lag_unit.sv lane/lane_compare.sv \
                    common/sram_256x48.sv common/clock_gate.sv common/skid_buffer.sv common/mbist_controller.sv) \
                    $(addprefix $(PROOF_FLOW)/,lane_start.sby lane_start_miter.sv mbist_models.sv initial_step.v reset_edge.v)

# $(1) work folder, $(2) mutant edits, $(3) task of sram_bist.sby, $(4)
# proved or counterexample
define bist_sram_proof
	rm -rf $(1)
	mkdir -p $(1)
	cp $(BIST_SRAM_FILES) $(1)/
	$(call bist_sram_mutant,$(1),$(2))
	$(call lane_proof,$(1),sram_bist.sby,$(3),sram_bist_miter.sv,$(4))
endef

# Mutants 20 and 24 are proved at the wrapper's ports, read_data and
# bist_fail, with test_enable and test_mode low and under the port rule of
# the harness. A BIST access is made only with the BIST enable high, which
# mutant-96-proof shows for the lane's controller, and a functional access
# only with it low, which the top's start rule gives.
mutant-20-proof: $(MBIST_PROOF_COPY)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/mutant_20,MUTANT_20_EDIT,functional,proved)

mutant-20-proof-bad: $(MBIST_PROOF_COPY)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/functional_marker,MUTANT_20_EDIT FUNCTIONAL_MARKER_EDIT,functional,counterexample)

mutant-24-proof: $(MBIST_PROOF_COPY)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/mutant_24,MUTANT_24_EDIT,functional,proved)

mutant-24-proof-bad: $(MBIST_PROOF_COPY)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/bist_marker,MUTANT_24_EDIT BIST_MARKER_EDIT,functional,counterexample)

# With test_enable free the register loads at every edge and the copies
# part, and without the port rule a read marker of one port meets a write
# on the other. Every run must end in a counterexample.
mutant-20-scan-enable: $(MBIST_PROOF_COPY)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/mutant_20_scan_enable,MUTANT_20_EDIT,scan_enable,counterexample)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/mutant_20_any_port,MUTANT_20_EDIT,any_port,counterexample)

mutant-24-scan-enable: $(MBIST_PROOF_COPY)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/mutant_24_scan_enable,MUTANT_24_EDIT,scan_enable,counterexample)
	$(call bist_sram_proof,$(MBIST_PROOF_ROOT)/mutant_24_any_port,MUTANT_24_EDIT,any_port,counterexample)

# $(1) work folder
define lane_start_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp $(LANE_START_FILES) $(1)/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(MBIST_PROOF_LANE) $(1)/sad_lane_mutant.sv $(MUTANT_96_BLOCK) --module sad_lane sad_lane_mutant
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(1)/sad_lane_mutant.sv $(1)/sad_lane_mutant.sv $(MUTANT_96_RESET)
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(1)/sad_lane_mutant.sv $(1)/sad_lane_mutant.sv $(MUTANT_96_LOAD)
endef

# Mutant 96 is proved on the lane pair with scan_en and test_mode low,
# every core reset spanning a rising clock edge and mbist_start low during
# it. The same target proves the controller's half of the port rule and
# must reach a BIST access under the same assumptions.
mutant-96-proof: $(MBIST_PROOF_COPY)
	$(call lane_start_copy,$(MBIST_PROOF_ROOT)/mutant_96)
	$(call lane_proof,$(MBIST_PROOF_ROOT)/mutant_96,lane_start.sby,functional,lane_start_miter.sv,proved)
	$(call lane_proof,$(MBIST_PROOF_ROOT)/mutant_96,lane_start.sby,port_rule,lane_start_miter.sv,proved)
	$(call lane_proof,$(MBIST_PROOF_ROOT)/mutant_96,lane_start.sby,reach,lane_start_miter.sv,counterexample)

# Either reset assumption dropped: a start at the reset's last edge, or a
# reset with no edge, which leaves the power-up or last value in place, must
# give a counterexample.
mutant-96-proof-bad: $(MBIST_PROOF_COPY)
	$(call lane_start_copy,$(MBIST_PROOF_ROOT)/mutant_96_bad)
	$(call lane_proof,$(MBIST_PROOF_ROOT)/mutant_96_bad,lane_start.sby,start_in_reset,lane_start_miter.sv,counterexample)
	$(call lane_proof,$(MBIST_PROOF_ROOT)/mutant_96_bad,lane_start.sby,no_edge,lane_start_miter.sv,counterexample)

# RELEASE 1.6 TOP MUTANTS
# Mutant 95 is release 1.4's mutant 94 on the merger that gained the BIST
# ports and the empty flag. The harness is merger_miter.sv with MBIST_PORTS,
# which also compares bist_fail and empty and keeps the BIST port off.
MBIST_PROOF_MERGER := $(MBIST_PROOF_SRC)/rtl/top/merger.sv
MBIST_MERGER_FILES := $(addprefix $(MBIST_PROOF_SRC)/rtl/common/,sram_256x32.sv clock_gate.sv skid_buffer.sv) \
                      $(addprefix $(PROOF_FLOW)/,merger_bist.sby merger_miter.sv merger_models.sv initial_step.v)

MUTANT_95_EDIT := --line 145 --expect "assign take_read  = issue && drain_buffer == 1'(b);" \
                  --old "issue && drain_buffer == 1'(b)" --new "issue && (b == 0 || drain_buffer == 1'(b))"
MBIST_SELECT_INVERTED_EDIT := --line 238 --expect "fifo_entry[e] <= {return2_last, read_data[return2_buffer]};" \
                              --old "read_data[return2_buffer]" --new "read_data[!return2_buffer]"

# $(1) work folder, $(2) edit, $(3) task of merger_bist.sby, $(4) proved or
# counterexample
define mbist_merger_proof
	rm -rf $(1)
	mkdir -p $(1)
	cp $(MBIST_PROOF_MERGER) $(MBIST_MERGER_FILES) $(1)/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(MBIST_PROOF_MERGER) $(1)/merger_mutant.sv $(2) --module merger merger_mutant
	$(call lane_proof,$(1),merger_bist.sby,$(3),merger_miter.sv,$(4))
endef

mutant-95-proof: $(MBIST_PROOF_COPY)
	$(call mbist_merger_proof,$(MBIST_PROOF_ROOT)/mutant_95,$(MUTANT_95_EDIT),lemmas,proved)

mutant-95-proof-bad: $(MBIST_PROOF_COPY)
	$(call mbist_merger_proof,$(MBIST_PROOF_ROOT)/select_inverted,$(MBIST_SELECT_INVERTED_EDIT),functional,counterexample)

# With test_enable free the copies part, as for mutant 94.
mutant-95-scan-enable: $(MBIST_PROOF_COPY)
	$(call mbist_merger_proof,$(MBIST_PROOF_ROOT)/mutant_95_scan_enable,$(MUTANT_95_EDIT),scan_enable,counterexample)

.PHONY: mutant-95-proof mutant-95-proof-bad mutant-95-scan-enable

# Mutant 27 compares element with 7 where the controller decodes element 5
# as a read. It is proved at the controller's ports for every input, so it
# holds in every instance.
MBIST_PROOF_CONTROLLER := $(MBIST_PROOF_SRC)/rtl/common/mbist_controller.sv
CONTROLLER_FILES := $(MBIST_PROOF_CONTROLLER) $(MBIST_PROOF_SRC)/rtl/common/clock_gate.sv \
                    $(addprefix $(PROOF_FLOW)/,controller.sby controller_miter.sv mbist_models.sv initial_step.v)

MUTANT_27_EDIT := --line 71 --expect "else if (element == 3'd5)" --old "3'd5" --new "3'd7"

# Failing input: element 0 decoded as a read.
FIRST_ELEMENT_READ_EDIT := --line 70 --expect "operation_write = 1'b1;" --old "1'b1" --new "1'b0"

# $(1) work folder, $(2) edit, $(3) proved or counterexample
define controller_proof
	rm -rf $(1)
	mkdir -p $(1)
	cp $(CONTROLLER_FILES) $(1)/
	$(PYTHON) $(PROOF_FLOW)/mutate.py $(MBIST_PROOF_CONTROLLER) $(1)/mbist_controller_mutant.sv $(2) \
	  --module mbist_controller mbist_controller_mutant
	$(call lane_proof,$(1),controller.sby,functional,controller_miter.sv,$(3))
endef

mutant-27-proof: $(MBIST_PROOF_COPY)
	$(call controller_proof,$(MBIST_PROOF_ROOT)/mutant_27,$(MUTANT_27_EDIT),proved)

mutant-27-proof-bad: $(MBIST_PROOF_COPY)
	$(call controller_proof,$(MBIST_PROOF_ROOT)/first_element_read,$(FIRST_ELEMENT_READ_EDIT),counterexample)

.PHONY: mutant-27-proof mutant-27-proof-bad

.PHONY: mbist-proof-variant mutant-20-proof mutant-20-proof-bad mutant-24-proof mutant-24-proof-bad
.PHONY: mutant-20-scan-enable mutant-24-scan-enable mutant-96-proof mutant-96-proof-bad
