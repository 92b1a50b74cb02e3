# RESET SIMULATION AT EACH RELEASE'S CORE PERIOD
# tb/xreset_period.patch, not applied, makes the reset simulation take its
# core period from +period_ns, print the period that it measured between two
# clock edges, and refuse a period that the simulator would round.
# xreset-periods copies the committed files, applies the patch and after it
# each release's ECO patches, and runs the reset simulation of releases 1.0
# to 1.4 on their RTL and final netlists, each at its own core period, and
# once more at a period that the bench must refuse. It builds no layout: the
# netlists come from each release's simulation folder, where check-xreset
# left them, and XRESET_NETLISTS_1_0 and the others name another build.
XRESET_PERIODS_BUILD ?= build/xreset_periods
XRESET_PERIODS_PATCH ?= tb/xreset_period.patch
XRESET_PERIODS_REV   ?= HEAD
XRESET_PERIOD_1_0    ?= 7.5
XRESET_PERIOD_1_1    ?= 7.5
XRESET_PERIOD_1_2    ?= 7.5
XRESET_PERIOD_1_3    ?= $(GRADE_PERIOD_150mhz)
XRESET_PERIOD_1_4    ?= $(GRADE_PERIOD_150mhz)
XRESET_REFUSED       ?= 6.667
XRESET_NETLISTS_1_0  ?= build/sims
XRESET_NETLISTS_1_1  ?= build/compact/sims
XRESET_NETLISTS_1_2  ?= build/compact/eco1/sims
XRESET_NETLISTS_1_3  ?= build/150mhz/sims
XRESET_NETLISTS_1_4  ?= build/150mhz/eco2/sims

# The script puts each run's file list in place of FILE_LIST.
xreset-periods:
	SIM_KIT_MODELS="$(SIM_KIT_MODELS)" SIM_TIMEOUT=$(SIM_TIMEOUT) \
	SIM_RTL_COMMAND="$(call sim_check,FILE_LIST,xreset_tb,$(SIM_SEED))" \
	SIM_NETLIST_COMMAND="$(call sim_check,FILE_LIST,xreset_tb,$(SIM_SEED)) $(SIM_NETLIST_ARGS)" \
	$(PYTHON) flow/xreset_period/release_runs.py $(XRESET_PERIODS_BUILD) --patch $(XRESET_PERIODS_PATCH) \
	  --revision $(XRESET_PERIODS_REV) \
	  --release 1.0 $(XRESET_PERIOD_1_0) none $(XRESET_NETLISTS_1_0) \
	  --release 1.1 $(XRESET_PERIOD_1_1) none $(XRESET_NETLISTS_1_1) \
	  --release 1.2 $(XRESET_PERIOD_1_2) eco1 $(XRESET_NETLISTS_1_2) \
	  --release 1.3 $(XRESET_PERIOD_1_3) eco1 $(XRESET_NETLISTS_1_3) \
	  --release 1.4 $(XRESET_PERIOD_1_4) eco1,eco2 $(XRESET_NETLISTS_1_4) \
	  --refuse 1.3 $(XRESET_REFUSED)

.PHONY: xreset-periods
