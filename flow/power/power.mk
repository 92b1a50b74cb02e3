# POWER BREAKDOWN
# Sign-off's power of the lane and the block by class, unit and register
# group, from the sign-off runs' own per-instance power and annotation of the
# workload. The session reads sign-off's own database, which the router
# cannot read, so it runs in the open timer's shell.
POWER_BUILD        ?= $(RESULT_ROOT)/power
POWER_FLOW         := flow/power
POWER_LANE_SIGNOFF ?= $(LANE_SIGNOFF)
POWER_TOP_SIGNOFF  ?= $(TOP_SIGNOFF)
POWER_LANE_DEF     ?= $(LANE_BUILD)/sad_lane.def
POWER_TOP_DEF      ?= $(TOP_FINAL).def
POWER_REPORT       ?= $(POWER_BUILD)/power_breakdown.rst

define power_session
	@mkdir -p $(POWER_BUILD)
	@rm -rf $(POWER_BUILD)/$(2)
	POWER_SIGNOFF=$(1) POWER_OUT=$(POWER_BUILD)/$(2) \
	openroad -no_init -no_splash -exit -threads $(PNR_THREADS) $(POWER_FLOW)/power.tcl > $(POWER_BUILD)/$(2).log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/$(2).log; echo "power-breakdown: FAIL the $(2)'s power session"; exit 1; }
	@grep -q "^power session: " $(POWER_BUILD)/$(2).log \
	  || { tail -20 $(POWER_BUILD)/$(2).log; echo "power-breakdown: FAIL the $(2)'s power session did not finish"; exit 1; }
endef

power-breakdown:
	@rm -f $(POWER_REPORT)
	$(call power_session,$(POWER_LANE_SIGNOFF),lane)
	$(call power_session,$(POWER_TOP_SIGNOFF),top)
	$(PYTHON) $(POWER_FLOW)/breakdown.py $(POWER_LANE_SIGNOFF) $(POWER_BUILD)/lane $(POWER_LANE_DEF) \
	  $(POWER_TOP_SIGNOFF) $(POWER_BUILD)/top $(POWER_TOP_DEF) $(POWER_REPORT)
.PHONY: power-breakdown
