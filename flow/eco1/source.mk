# FIRST ECO
# The released sources stay as they are. eco/eco1.patch holds the change as
# one unified diff against the project's root, made with
# `diff -ruN a b > eco/eco1.patch` from two copies of rtl, tb, tests/cases,
# model and design.json, and applied here with `patch -p1` to a copy in the
# build folder. Sign-off reads that copy through its own design.json.
ECO1_SRC    ?= build/compact/eco1/src
ECO1_PATCH  := eco/eco1.patch

# A later release can apply more patches after the first, in order, each of
# them that ECO1_SRC_RTL_ONLY names held to the RTL and its file lists.
ECO1_SRC_PATCHES  ?= $(ECO1_PATCH)
ECO1_SRC_RTL_ONLY ?=
ECO1_INPUTS := $(sort $(shell find rtl tb tests/cases model -type f -not -path '*/__pycache__/*')) design.json
ECO1_LOGS    = $(ECO1_SRC)/build/logs

$(ECO1_SRC).stamp: $(ECO1_INPUTS) $(ECO1_SRC_PATCHES) flow/eco1/design_json.py flow/checks/xreset.sh FORCE
	$(call stamp,$(ECO1_SRC))

# The xreset script runs from the root above its own folder, so a copy of it
# in the patched tree simulates the patched RTL and bench.
$(ECO1_SRC)/design.json: $(ECO1_SRC).stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests $(ECO1_SRC)/flow/checks
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	rm -rf $(ECO1_SRC)/model/__pycache__
	cp flow/checks/xreset.sh $(ECO1_SRC)/flow/checks/
	for patch in $(ECO1_SRC_RTL_ONLY); do sh flow/low_power/patch_scope.sh $$patch || exit 1; done
	for patch in $(ECO1_SRC_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) flow/eco1/design_json.py $(ECO1_SRC)

eco1-source: $(ECO1_SRC)/design.json

# EDITING THE PATCH
# eco1-scratch lays an untouched copy (a) and a patched copy (b) of the same
# sources side by side, and eco1-patch writes the patch again from the two
# after b has been edited. The file dates are left out of the headers.
ECO1_SCRATCH ?= build/eco1_work

eco1-scratch:
	rm -rf $(ECO1_SCRATCH)/a $(ECO1_SCRATCH)/b
	for side in a b; do \
	  mkdir -p $(ECO1_SCRATCH)/$$side/tests && cp -r rtl tb model design.json $(ECO1_SCRATCH)/$$side/ && \
	  cp -r tests/cases $(ECO1_SCRATCH)/$$side/tests/ && rm -rf $(ECO1_SCRATCH)/$$side/model/__pycache__ || exit 1; \
	done
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SCRATCH)/b < $(ECO1_PATCH)

eco1-patch:
	cd $(ECO1_SCRATCH) && { diff -ruN -x build -x __pycache__ -x .pytest_cache a b; test $$? -eq 1; } \
	  | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > $(CURDIR)/$(ECO1_PATCH).new
	mv $(ECO1_PATCH).new $(ECO1_PATCH)
	grep '^diff ' $(ECO1_PATCH)

# TESTS OF THE PATCHED COPY
# Each runs inside the copy, whose scripts keep their outputs in its own
# build folder.
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/lane/*.sv $(ECO1_SRC)/rtl/top/*.sv)) \
           $(addprefix $(ECO1_SRC)/rtl/common/,clock_gate.sv sram_256x48.sv sram_256x32.sv skid_buffer.sv sync_2ff.sv)

eco1-test-model: eco1-source
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q model

eco1-test-bench: eco1-source
	sh $(ECO1_SRC)/tb/run.sh

eco1-test-bench-random: eco1-source
	sh $(ECO1_SRC)/tb/run.sh 1

eco1-test-units: eco1-source
	sh $(ECO1_SRC)/tb/top_units/run.sh

eco1-test-xreset: eco1-source
	@SIM_BUILD=$(abspath $(ECO1_SRC))/build/sims SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_XRESET_RTL="$(patsubst $(ECO1_SRC)/%,%,$(ECO1_RTL))" SIM_TOP_NETLIST= \
	SIM_RTL_COMMAND="$(call sim_check,$(abspath $(ECO1_SRC))/build/sims/xreset_rtl.f,xreset_tb,$(SIM_SEED)) +period_ns=$(SIM_XRESET_PERIOD)" \
	bash $(ECO1_SRC)/flow/checks/xreset.sh

ECO1_TEST_STEPS := eco1-test-model eco1-test-bench eco1-test-bench-random eco1-test-units eco1-test-xreset

eco1-test: eco1-source
	STEPS_LABEL=eco1 sh flow/ci/run_steps.sh $(ECO1_TEST_STEPS)

.PHONY: eco1-source eco1-scratch eco1-patch eco1-test $(ECO1_TEST_STEPS)
