# SPEED GRADE
# Sign-off's descriptions of both levels, taken from the patched copy with
# the grade's core period and constraints.
GRADE_DESIGNS := $(BUILD_ROOT)/designs
GRADE_PERIOD_150mhz := 6.666

ifneq ($(GRADE),)
$(GRADE_DESIGNS)/sad_top.json $(GRADE_DESIGNS)/sad_lane.json &: $(ECO1_SRC)/design.json designs/sad_lane.json \
    flow/grade/design_json.py
	$(PYTHON) flow/grade/design_json.py $(ECO1_SRC)/design.json designs/sad_lane.json $(GRADE_DESIGNS) \
	  $(GRADE_PERIOD_$(VARIANT)) $(GRADE) $(if $(filter mbist,$(VARIANT)),$(SDC_GRADE) $(MBIST_LANE_FILES))

grade-designs: $(GRADE_DESIGNS)/sad_top.json
.PHONY: grade-designs
endif

# RELEASE 1.2 AS THE FROZEN START
# The grade's top keeps release 1.2's die, ports and pins, and sign-off
# compares it with release 1.2's routed top, which is built here in the same
# run. The lane's views must exist before the top's make starts, as in the
# release steps, so each level has a make call of its own.
GRADE_FROZEN_START := build/compact/sad_top/eco1/5_final.def

# The build must give release 1.2's routed top byte for byte, so that a change
# to the compact scripts cannot move the reference along with the grade.
RELEASE_1_2_TOP_DEF := 6fcd7cdee00a8cc8eae07e12275619ab41307dd82b994dec2d5ac847edf04a9c

grade-frozen-start:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; $(MAKE) --no-print-directory VARIANT=eco1 lane-views
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; $(MAKE) --no-print-directory VARIANT=eco1 eco1-final
	@echo "$(RELEASE_1_2_TOP_DEF)  $(GRADE_FROZEN_START)" | sha256sum -c - \
	  || { echo "$(GRADE_FROZEN_START) is not release 1.2's routed top"; exit 1; }

.PHONY: grade-frozen-start

# A later ECO on the grade names its own top description and frozen start.
GRADE_TOP_DESIGN ?= $(GRADE_DESIGNS)/sad_top.json
GRADE_TOP_START  ?= grade-frozen-start

ifneq ($(GRADE),)
lane-signoff lane-early: $(GRADE_DESIGNS)/sad_lane.json
top-signoff: $(GRADE_TOP_DESIGN) $(GRADE_TOP_START)
endif

# SPARE GROUPS
# The integration notes' list of spare groups, from the final DEFs.
doc/spare_groups$(BASE_SUFFIX).rst: $(LANE_BUILD)/sad_lane.def $(TOP_FINAL).def flow/grade/spare_groups.py
	$(PYTHON) flow/grade/spare_groups.py $@ sad_lane $(LANE_BUILD)/sad_lane.def sad_top $(TOP_FINAL).def
