# W1C TRIALS AT ANY CLOCK RATIO
# tb/w1c_phase.patch changes the testbench's W1C race trials, in tb/ and in
# the first ECO's patch, so that they hold at any ratio of the two clock
# periods. It is not applied here. w1c-phase-bench lays a copy of the
# committed files with the patch and one without, and runs the bench at
# several core periods on both, and on the patched copy with seeded faults
# in the INT_STATUS update. w1c-phase-signoff runs sign-off's function
# groups on a patched copy for every configuration whose bench changes.
W1C_PATCH    := tb/w1c_phase.patch
W1C_BUILD    ?= build/w1c_phase
W1C_JOBS     ?= 12

w1c-phase-bench:
	$(PYTHON) flow/w1c_phase/bench_matrix.py $(W1C_BUILD)/bench $(W1C_PATCH) --jobs $(W1C_JOBS)

w1c-phase-signoff:
	$(PYTHON) flow/w1c_phase/signoff_set.py $(W1C_BUILD)/signoff $(W1C_PATCH) --parallel 3 --threads 4

# The same set on the committed files, for the scores before the change. The
# grade's configurations fail there on run test=regs, as tb/pending says.
w1c-phase-signoff-before:
	$(PYTHON) flow/w1c_phase/signoff_set.py $(W1C_BUILD)/signoff_before "" --parallel 3 --threads 4

.PHONY: w1c-phase-bench w1c-phase-signoff w1c-phase-signoff-before

# The status mirror's latency against the bounds that the interface
# specification derives, in a bench of the mirror alone.
W1C_MIRROR     ?= $(W1C_BUILD)/mirror
W1C_MIRROR_RTL ?= rtl
W1C_MIRROR_FILES = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
                   $(addprefix $(W1C_MIRROR_RTL)/,common/clock_gate.sv common/sync_2ff.sv top/cdc_handshake.sv \
                   top/status_mirror.sv) flow/w1c_phase/mirror_latency_tb.sv

w1c-phase-mirror:
	mkdir -p $(W1C_MIRROR)
	printf '%s\n' -DFUNCTIONAL $(W1C_MIRROR_FILES) > $(W1C_MIRROR)/files.f
	SIM_COMMAND="$(call sim_check,$(W1C_MIRROR)/files.f,mirror_latency_tb,1)" \
	  sh flow/w1c_phase/mirror_latency.sh $(W1C_MIRROR)

.PHONY: w1c-phase-mirror
