# OTHER CORE PERIODS
# The testbench at core periods other than 7.5 ns against the 10 ns AHB
# clock, on the committed sources and on the first ECO's patched copy: run
# test=regs at 6.0, 6.666, 7.0 and 7.5 ns, every other run at 6.666 and
# 7.5 ns. Three seeded faults in the INT_STATUS update must each fail the
# W1C trials at 6.666 and 7.5 ns in both benches.
PERIODS_BUILD ?= build/bench_periods
PERIODS_OWN   ?= .
PERIODS_ECO1  ?= $(ECO1_SRC)
PERIODS_JOBS  ?= 8

bench-periods: eco1-source
	$(PYTHON) flow/clock_ratio/bench_periods.py $(PERIODS_BUILD) --own $(PERIODS_OWN) --eco1 $(PERIODS_ECO1) \
	  --jobs $(PERIODS_JOBS)

# STATUS MIRROR LATENCY
# The mirror alone, held to the bounds of the interface specification.
MIRROR_BUILD ?= build/mirror_latency
MIRROR_RTL   ?= rtl
MIRROR_FILES  = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
                $(addprefix $(MIRROR_RTL)/,common/clock_gate.sv common/sync_2ff.sv top/cdc_handshake.sv \
                top/status_mirror.sv) flow/clock_ratio/mirror_latency_tb.sv

mirror-latency:
	mkdir -p $(MIRROR_BUILD)
	printf '%s\n' -DFUNCTIONAL $(MIRROR_FILES) > $(MIRROR_BUILD)/files.f
	SIM_COMMAND="$(call sim_check,$(MIRROR_BUILD)/files.f,mirror_latency_tb,1)" \
	  sh flow/clock_ratio/mirror_latency.sh $(MIRROR_BUILD)

.PHONY: bench-periods mirror-latency
