# MEMORY TEST
# eco/mbist.patch holds release 1.6's memory test as one unified diff against
# the sources of release 1.5 (the admission, both ECO patches and the low-power
# patch), and make applies it after them to the variant's copy in
# build/mbist/src. It may change the RTL,
# its file lists, the testbench, the model and the test cases. The layouts
# of both levels are the flow's own, at the grade's period.
MBIST_PATCH   := eco/mbist.patch
MBIST_SCRATCH ?= build/mbist_work
GRADE_PERIOD_mbist := 6.666
MBIST_LANE_FILES   := rtl/common/mbist_controller.sv

# EDITING THE PATCH
# mbist-scratch lays out the sources of release 1.5 (a) and the same with
# the memory test patch (b), and mbist-patch writes the patch again from the
# two after b has been edited.
mbist-scratch:
	rm -rf $(MBIST_SCRATCH)/a $(MBIST_SCRATCH)/b
	for side in a b; do \
	  mkdir -p $(MBIST_SCRATCH)/$$side/tests && cp -r rtl tb model design.json $(MBIST_SCRATCH)/$$side/ && \
	  cp -r tests/cases $(MBIST_SCRATCH)/$$side/tests/ && rm -rf $(MBIST_SCRATCH)/$$side/model/__pycache__ && \
	  for patch in eco/admission.patch eco/eco1.patch eco/eco2.patch eco/low_power.patch; do \
	    patch -p1 -s --no-backup-if-mismatch -d $(MBIST_SCRATCH)/$$side < $$patch || exit 1; \
	  done || exit 1; \
	done
	if [ -s $(MBIST_PATCH) ]; then patch -p1 -s --no-backup-if-mismatch -d $(MBIST_SCRATCH)/b < $(MBIST_PATCH); fi

mbist-patch:
	cd $(MBIST_SCRATCH) && { diff -ruN -x build -x __pycache__ -x .pytest_cache a b; test $$? -eq 1; } \
	  | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > $(CURDIR)/$(MBIST_PATCH).new
	mv $(MBIST_PATCH).new $(MBIST_PATCH)
	grep '^diff ' $(MBIST_PATCH)

.PHONY: mbist-scratch mbist-patch

# The top keeps release 1.3's die, ports and pins, as release 1.5 did, and
# sign-off compares it with release 1.3's routed top built in the same run.
ifeq ($(VARIANT),mbist)
GRADE_TOP_START := low-power-frozen-start
endif

# PROJECT CHECKS
# With its memory test never started, release 1.6 must behave as release 1.5
# at every port, so its project checks add the lockstep of both RTLs. The
# memory test accesses every SRAM on every cycle, so each level's static
# drop is checked once more with that activity, and the fault runs show
# that each macro's flag catches its own faults.
ifeq ($(VARIANT),mbist)
CHECK_EXTRA := lockstep mbist_ir mbist_faults
endif

# FAULT TEST
-include flow/mbist/fault/fault.mk

check-mbist_faults: mbist-faults
.PHONY: check-mbist_faults
