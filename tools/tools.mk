# SYNTHESIS
SYNTH         := gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR         := laypnr
PNR_THREADS ?= 4
PNR_RUN      = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_LOG      = -log
PNR_LOG_CHECK = tools/pnr_log_check.sh
PNR_AFTER_SDC = tools/pnr_after_sdc.tcl
PNR_PROCS     = tools/pnr_procs.tcl
PNR_TRIALS    = tools/pnr_trials.tcl
# repair_design also buffers nets of ports under case analysis, such as the
# scan enable in functional mode.
PNR_REPAIR_DESIGN_ARGS = -case_ports
export PNR_AFTER_SDC PNR_PROCS PNR_TRIALS PNR_REPAIR_DESIGN_ARGS

# SIMULATION
SIM     := poppy
SIM_RUN  = $(SIM) sim
SIM_THREADS ?= 4

# Project checks: sim_check takes a file list, a top and a seed, and the
# caller adds plusargs. Netlists run on the kit's cell models with their
# specify blocks off, from X.
sim_check = $(SIM_RUN) -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS)
SIM_NETLIST_ARGS = -nospecify

# A timed netlist run takes an SDF for one scope instead, and a timing check
# that fails drives the flop's output to X.
sim_timed_args = -sdf max:$(1)=$(2) -tchk_xgen -tchk_report $(3)

# A timed run's log sums up the SDF annotation and the timing checks in one
# line each. The sed scripts print the count of SDF cells that matched no
# instance, and the count of timing check violations.
SIM_SDF_LINE   = ^\[sdf\]
SIM_SDF_MISSED = s/.* matched (\([0-9][0-9]*\) not found.*/\1/p
SIM_TCHK_LINE  = ^\[tchk\] timing checks
SIM_TCHK_COUNT = s/.*: \([0-9][0-9]*\) violation(s) on .*/\1/p

# LOCKSTEP
# Two states, as tb/run.sh builds and runs the bench, with zeros at the
# start: Verilator builds once and each run line calls the binary. Four
# states: Poppy compiles and runs each line, from X, with its compile kept
# in the folder. Each takes the file list and the folder that the flow gives.
# The model's C++ is compiled without optimization, because the testbench's
# coroutines make one file that took 20 minutes alone at -Os.
LOCKSTEP_STATES  ?= 2
LOCKSTEP_THREADS ?= 3
lockstep_build_2 = verilator --binary --timing -Wno-fatal -j $(LOCKSTEP_THREADS) --top-module sad_tb \
                   -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --Mdir $(2)/obj -o sad_tb -f $(1)
lockstep_run_2   = $(2)/obj/sad_tb
lockstep_build_4 =
lockstep_run_4   = $(SIM_RUN) -f $(1) --top sad_tb --seed 1 --threads $(LOCKSTEP_THREADS) \
                   --build-threads $(LOCKSTEP_THREADS) --cache $(2)/cache
lockstep_build   = $(lockstep_build_$(LOCKSTEP_STATES))
lockstep_run     = $(lockstep_run_$(LOCKSTEP_STATES))

# ADMISSION BENCH
# Built as tb/run.sh builds the top-level bench, two states from zeros, with
# assertions on. Each takes the file list and the folder that the flow gives.
ADMISSION_THREADS ?= 4
admission_build = verilator --binary --timing --assert -Wno-fatal -j $(ADMISSION_THREADS) -DFUNCTIONAL \
                  --timescale 1ns/1ps --top-module admission_tb --Mdir $(2)/obj -o admission_tb -f $(1)
admission_run   = $(2)/obj/admission_tb

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 1800
EQUIV_RUN      = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh

# Two RTL versions of one module from reset, the second synthesized. The
# candidate may hold an array model, so the memory limit is raised.
EQUIV_MEMORY_BITS ?= 20000
EQUIV_RTL_RUN  = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_MEMORY_BITS=$(EQUIV_MEMORY_BITS) tools/equiv_rtl.sh

# VERSIONS
tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version
.PHONY: tool-versions
