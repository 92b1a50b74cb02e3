# LOW POWER
# eco/low_power.patch holds release 1.5's clock gating as one unified diff
# against the sources with both ECO patches applied, and make applies it
# after the admission and those to the variant's copy in build/low_power/src. The layouts of
# both levels are the flow's own, at the grade's period.
LOW_POWER_PATCH   := eco/low_power.patch
LOW_POWER_SCRATCH ?= build/low_power_work
GRADE_PERIOD_low_power := 6.666

# EDITING THE PATCH
# low-power-scratch lays out the sources with the admission and both ECO
# patches (a) and the same with the low-power patch (b), and low-power-patch
# writes the patch again from the two after b has been edited.
low-power-scratch:
	rm -rf $(LOW_POWER_SCRATCH)/a $(LOW_POWER_SCRATCH)/b
	for side in a b; do \
	  mkdir -p $(LOW_POWER_SCRATCH)/$$side/tests && cp -r rtl tb model design.json $(LOW_POWER_SCRATCH)/$$side/ && \
	  cp -r tests/cases $(LOW_POWER_SCRATCH)/$$side/tests/ && rm -rf $(LOW_POWER_SCRATCH)/$$side/model/__pycache__ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(LOW_POWER_SCRATCH)/$$side < eco/admission.patch && \
	  patch -p1 -s --no-backup-if-mismatch -d $(LOW_POWER_SCRATCH)/$$side < eco/eco1.patch && \
	  patch -p1 -s --no-backup-if-mismatch -d $(LOW_POWER_SCRATCH)/$$side < eco/eco2.patch || exit 1; \
	done
	if [ -s $(LOW_POWER_PATCH) ]; then patch -p1 -s --no-backup-if-mismatch -d $(LOW_POWER_SCRATCH)/b < $(LOW_POWER_PATCH); fi

low-power-patch:
	cd $(LOW_POWER_SCRATCH) && { diff -ruN -x build -x __pycache__ -x .pytest_cache a b; test $$? -eq 1; } \
	  | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > $(CURDIR)/$(LOW_POWER_PATCH).new
	sh flow/low_power/patch_scope.sh $(LOW_POWER_PATCH).new
	mv $(LOW_POWER_PATCH).new $(LOW_POWER_PATCH)

.PHONY: low-power-scratch low-power-patch

# RELEASE 1.3 AS THE FROZEN START
# The top keeps release 1.3's die, ports and pins, which release 1.4 shares,
# and sign-off compares it with release 1.3's routed top, built here in the
# same run and checked byte for byte. Each level of release 1.3 has a make
# call of its own, as in the release steps.
LOW_POWER_FROZEN_START := build/150mhz/sad_top/9_eco.def

low-power-frozen-start:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; $(MAKE) --no-print-directory VARIANT=150mhz lane-views
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; $(MAKE) --no-print-directory VARIANT=150mhz top-eco
	@echo "$(RELEASE_1_3_TOP_DEF)  $(LOW_POWER_FROZEN_START)" | sha256sum -c - \
	  || { echo "$(LOW_POWER_FROZEN_START) is not release 1.3's routed top"; exit 1; }

.PHONY: low-power-frozen-start

ifeq ($(VARIANT),low_power)
GRADE_TOP_START := low-power-frozen-start
endif

# CLOCK ROUNDS
# Rounds on the routed top after its ECO, on extracted wires, that bring
# the leaves with a sink far from the top's mean back towards it. Release
# 1.5's layout ends here.
$(TOP_BUILD)/10_clock.stamp: $(TOP_BUILD)/9_eco.odb $(TOP_FLOW)/clock_rounds.tcl $(TOP_FLOW)/clock_branches.tcl \
                             flow/common/decap.tcl $(TOP_FLOW)/corners.tcl flow/common/parasitics.tcl flow/common/rc.tcl \
                             $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/corner_slack.tcl \
                             $(TOP_FLOW)/report.tcl $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) $(PNR_AFTER_SDC) $(PNR_PROCS) \
                             $(PNR_TRIALS) $(KIT_RCX) FORCE
	$(call stamp,$(PNR_RUN))

$(TOP_BUILD)/10_clock.odb: $(TOP_BUILD)/10_clock.stamp
	$(call top_stage,clock_rounds)

$(TOP_BUILD)/10_clock.def: $(TOP_BUILD)/10_clock.odb
	@test -s $@

top-clock: $(TOP_BUILD)/10_clock.def
.PHONY: top-clock

# CHECKS
# Release 1.5 must behave as release 1.4 at every port, so its project
# checks add the lockstep of both RTLs.
ifeq ($(VARIANT),low_power)
CHECK_EXTRA := lockstep
endif

check-lockstep: lockstep
.PHONY: check-lockstep
