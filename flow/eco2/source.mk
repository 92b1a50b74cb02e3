# SECOND ECO
# eco/eco2.patch holds the second change as one unified diff against the
# sources with eco/eco1.patch applied, made like the first from two copies,
# and applied here after it to a copy in the build folder. Sign-off reads
# that copy through its own design.json.
ECO2_SRC    ?= build/150mhz/eco2/src
ECO2_PATCH  := eco/eco2.patch
ECO2_INPUTS := $(ECO1_INPUTS) $(ECO1_PATCH)

$(ECO2_SRC).stamp: $(ECO2_INPUTS) $(ECO2_PATCH) flow/eco1/design_json.py flow/checks/xreset.sh FORCE
	$(call stamp,$(ECO2_SRC))

$(ECO2_SRC)/design.json: $(ECO2_SRC).stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests $(ECO2_SRC)/flow/checks
	cp -r rtl tb model design.json $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	rm -rf $(ECO2_SRC)/model/__pycache__
	cp flow/checks/xreset.sh $(ECO2_SRC)/flow/checks/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) flow/eco1/design_json.py $(ECO2_SRC)

eco2-source: $(ECO2_SRC)/design.json

# EDITING THE PATCH
# eco2-scratch lays out the sources with the first patch applied (a) and
# with both applied (b), and eco2-patch writes the second patch again from
# the two after b has been edited.
ECO2_SCRATCH ?= build/eco2_work

eco2-scratch:
	rm -rf $(ECO2_SCRATCH)/a $(ECO2_SCRATCH)/b
	for side in a b; do \
	  mkdir -p $(ECO2_SCRATCH)/$$side/tests && cp -r rtl tb model design.json $(ECO2_SCRATCH)/$$side/ && \
	  cp -r tests/cases $(ECO2_SCRATCH)/$$side/tests/ && rm -rf $(ECO2_SCRATCH)/$$side/model/__pycache__ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SCRATCH)/$$side < $(ECO1_PATCH) || exit 1; \
	done
	if [ -s $(ECO2_PATCH) ]; then patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SCRATCH)/b < $(ECO2_PATCH); fi

eco2-patch:
	cd $(ECO2_SCRATCH) && { diff -ruN -x build -x __pycache__ -x .pytest_cache a b; test $$? -eq 1; } \
	  | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > $(CURDIR)/$(ECO2_PATCH).new
	mv $(ECO2_PATCH).new $(ECO2_PATCH)
	grep '^diff ' $(ECO2_PATCH)

# TESTS OF THE PATCHED COPY
# The copy's bench and reset simulation run at the release's core period.
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/lane/*.sv $(ECO2_SRC)/rtl/top/*.sv)) \
           $(addprefix $(ECO2_SRC)/rtl/common/,clock_gate.sv sram_256x48.sv sram_256x32.sv skid_buffer.sv sync_2ff.sv)

eco2-test-model: eco2-source
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q model

eco2-test-bench: eco2-source
	sh $(ECO2_SRC)/tb/run.sh

eco2-test-bench-random: eco2-source
	sh $(ECO2_SRC)/tb/run.sh 1

eco2-test-units: eco2-source
	sh $(ECO2_SRC)/tb/top_units/run.sh

eco2-test-xreset: eco2-source
	@SIM_BUILD=$(abspath $(ECO2_SRC))/build/sims SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_XRESET_RTL="$(patsubst $(ECO2_SRC)/%,%,$(ECO2_RTL))" SIM_TOP_NETLIST= \
	SIM_RTL_COMMAND="$(call sim_check,$(abspath $(ECO2_SRC))/build/sims/xreset_rtl.f,xreset_tb,$(SIM_SEED)) +period_ns=$(SIM_XRESET_PERIOD)" \
	bash $(ECO2_SRC)/flow/checks/xreset.sh

ECO2_TEST_STEPS := eco2-test-model eco2-test-bench eco2-test-bench-random eco2-test-units eco2-test-xreset

eco2-test: eco2-source
	STEPS_LABEL=eco2 sh flow/ci/run_steps.sh $(ECO2_TEST_STEPS)

.PHONY: eco2-source eco2-scratch eco2-patch eco2-test $(ECO2_TEST_STEPS)
