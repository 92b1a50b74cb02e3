# RESET SIMULATION AT EACH RELEASE'S CORE PERIOD
# xreset-periods copies the committed files, applies each release's ECO
# patches to a copy of its own, and runs the reset simulation of releases
# 1.0 to 1.5 on their RTL and final netlists, each at its own core period,
# and once more at a period that the bench must refuse. It builds no
# layout: the netlists come from each release's simulation folder, where
# check-xreset left them, and XRESET_NETLISTS_1_0 and the others name
# another build.
XRESET_PERIODS_BUILD ?= build/xreset_periods
XRESET_PERIODS_REV   ?= HEAD
XRESET_PERIOD_1_0    ?= 7.5
XRESET_PERIOD_1_1    ?= 7.5
XRESET_PERIOD_1_2    ?= 7.5
XRESET_PERIOD_1_3    ?= $(GRADE_PERIOD_150mhz)
XRESET_PERIOD_1_4    ?= $(GRADE_PERIOD_150mhz)
XRESET_PERIOD_1_5    ?= $(GRADE_PERIOD_low_power)
XRESET_REFUSED       ?= 6.667
XRESET_NETLISTS_1_0  ?= build/sims
XRESET_NETLISTS_1_1  ?= build/compact/sims
XRESET_NETLISTS_1_2  ?= build/compact/eco1/sims
XRESET_NETLISTS_1_3  ?= build/150mhz/sims
XRESET_NETLISTS_1_4  ?= build/150mhz/eco2/sims
XRESET_NETLISTS_1_5  ?= build/low_power/sims

# The script puts each run's file list in place of FILE_LIST.
xreset-periods:
	SIM_KIT_MODELS="$(SIM_KIT_MODELS)" SIM_TIMEOUT=$(SIM_TIMEOUT) \
	SIM_RTL_COMMAND="$(call sim_check,FILE_LIST,xreset_tb,$(SIM_SEED))" \
	SIM_NETLIST_COMMAND="$(call sim_check,FILE_LIST,xreset_tb,$(SIM_SEED)) $(SIM_NETLIST_ARGS)" \
	$(PYTHON) flow/xreset_period/release_runs.py $(XRESET_PERIODS_BUILD) --revision $(XRESET_PERIODS_REV) \
	  --release 1.0 $(XRESET_PERIOD_1_0) none $(XRESET_NETLISTS_1_0) \
	  --release 1.1 $(XRESET_PERIOD_1_1) none $(XRESET_NETLISTS_1_1) \
	  --release 1.2 $(XRESET_PERIOD_1_2) eco1 $(XRESET_NETLISTS_1_2) \
	  --release 1.3 $(XRESET_PERIOD_1_3) eco1 $(XRESET_NETLISTS_1_3) \
	  --release 1.4 $(XRESET_PERIOD_1_4) eco1,eco2 $(XRESET_NETLISTS_1_4) \
	  --release 1.5 $(XRESET_PERIOD_1_5) eco1,eco2,low_power $(XRESET_NETLISTS_1_5) \
	  --refuse 1.3 $(XRESET_REFUSED)

.PHONY: xreset-periods
