# CONTINUOUS INTEGRATION
# `make test` runs the model and the testbenches. `make ci` adds the sign-off
# groups that need only the sources (coverage since the RTL freeze), the early
# constraint runs, and the flow of both levels through placement with its
# equivalence proof, for releases 1.0 and 1.6.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_OUT       := $(RESULT_ROOT)/ci

test-model:
	$(PYTHON) -m pytest -q model

test-lane-bench:
	sh tb/lane/run.sh 17

test-top-units:
	sh tb/top_units/run.sh

test-bench:
	sh tb/run.sh

# The admission bench on release 1.6's copy, which a make call of its own
# builds, as the lockstep builds release 1.5's.
test-admission:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist build/mbist/src/design.json
	$(MAKE) --no-print-directory admission-bench ADMISSION_SRC=build/mbist/src

signoff-top-function:
	$(SIGNOFF) run signoff/sad_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_top_function

signoff-lane-function:
	$(SIGNOFF) run signoff/sad_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_lane_function

# SCRIPT BENCH BUILDS
# The benches of tb/run.sh and tb/top_units/run.sh are compiled without
# optimization, because the -O0 in CXXFLAGS comes after Verilator's -Os.
# Release 1.6's testbench compiles its initial block into one coroutine of
# about 213,000 lines of C++, which takes more than half an hour at -Os and
# two minutes at -O0, where its runs take about five times as long.
test-top-units test-bench mbist-test-units mbist-test-bench: export CXXFLAGS := -O0

# RELEASES 1.1 TO 1.5
# These steps run by hand, outside CI, to keep CI near its 20 minutes.
#
# The compact outline's lane through placement with its floorplan and scan
# check and sign-off's early run, and its top through placement with the
# top's floorplan check. The netlists and their proofs are those of the
# first outline. This make exports the first outline's build folders and
# lane views, which the inner one would take for its own.
compact-ci:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=compact lane lane-check lane-early
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=compact top

# The first ECO's sources: the patched copy, judged by sign-off's lock,
# design and bench groups of the ECO's configuration, which reads the
# supply sources of the compact top's power grid stage.
eco1-ci:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=eco1 eco1-source
	$(SIGNOFF) run signoff/sad_top_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/compact/eco1/ci/signoff_function

# The 150 MHz grade's lane from the patched copy through placement, spare
# cells included, with its floorplan and scan check and sign-off's early run.
grade-ci:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=150mhz lane lane-check lane-early

# The second ECO's sources: the twice-patched copy, judged by sign-off's
# lock, design and bench groups of the ECO's configuration, which reads the
# supply sources of the 150 MHz top's power grid stage, built here through
# that stage from the grade's placed lane.
eco2-ci:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=150mhz top-pdn
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=eco2 eco2-designs
	$(SIGNOFF) run signoff/sad_top_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/150mhz/eco2/ci/signoff_function

# Release 1.5's lane from the copy with the low-power patch through
# placement, spare cells included, with its floorplan and scan check and
# sign-off's early run.
low-power-ci:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=low_power lane lane-check lane-early

# RELEASE 1.6
# The copy with the memory test patch: its top unit tests and testbench,
# sign-off's lock, design and bench groups of both levels, and both levels
# through placement with their floorplan and scan checks, proofs and
# sign-off's early runs, followed by the memory test's fault runs.
MBIST_CI_OUT := build/mbist/ci

mbist-test-units:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist eco1-source
	sh build/mbist/src/tb/top_units/run.sh

mbist-test-bench:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist eco1-source
	sh build/mbist/src/tb/run.sh

# The top's configuration reads the supply sources of its power grid stage,
# which mbist-ci writes.
signoff-lane-mbist-function:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist grade-designs
	$(SIGNOFF) run signoff/sad_lane_mbist.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(MBIST_CI_OUT)/signoff_lane_function

signoff-top-mbist-function:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist grade-designs
	$(SIGNOFF) run signoff/sad_top_mbist.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(MBIST_CI_OUT)/signoff_top_function

.PHONY: mbist-test-units mbist-test-bench signoff-lane-mbist-function signoff-top-mbist-function

# Each level's flow has a make call of its own, so that the top takes the
# lane views that the lane's flow left on disk.
mbist-ci:
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist lane-ci
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist top-ci
	unset LANE_BUILD TOP_BUILD TOP_LANE_VIEWS; \
	$(MAKE) --no-print-directory VARIANT=mbist mbist-faults

TEST_STEPS := test-model test-lane-bench test-top-units test-bench test-admission
# The top's sign-off configuration reads the supply sources that its power
# grid stage writes, so the flows run ahead of the sign-off steps.
CI_STEPS   := $(TEST_STEPS) lane-ci top-ci mbist-ci mbist-test-units mbist-test-bench signoff-top-function \
              signoff-lane-function signoff-lane-mbist-function signoff-top-mbist-function

test:
	sh flow/ci/run_steps.sh $(TEST_STEPS)

ci:
	sh flow/ci/run_steps.sh $(CI_STEPS)

.PHONY: compact-ci eco1-ci grade-ci eco2-ci low-power-ci mbist-ci test ci test-model test-lane-bench test-top-units test-bench test-admission signoff-top-function signoff-lane-function

# SIGN-OFF OF BOTH LEVELS
# Rebuilds the lane and the top to GDS, ECOs included, runs the full
# sign-off of each level (the lane first, since the top's levels check reads
# its run), then the project's own checks on the same layouts with sign-off's
# corner parasitics. It runs outside CI.
TOP_SIGNOFF      ?= $(RESULT_ROOT)/signoff_top_full
TOP_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_ARGS ?=

top-signoff: python-klayout $(TOP_FINAL).gds
	$(SIGNOFF) run $(TOP_CONFIG) --out $(TOP_SIGNOFF) -j $(TOP_SIGNOFF_JOBS) $(TOP_SIGNOFF_ARGS)

project-checks: python-klayout
	$(MAKE) --no-print-directory checks CHECK_LANE_SIGNOFF=$(LANE_SIGNOFF) CHECK_TOP_SIGNOFF=$(TOP_SIGNOFF)

SIGNOFF_STEPS := lane-signoff top-signoff project-checks check-scan_shift check-xreset

signoff: python-klayout
	STEPS_LABEL=signoff$(VARIANT_SUFFIX) sh flow/ci/run_steps.sh $(SIGNOFF_STEPS)

# RELEASE
# The same run with sign-off's release bars at both levels, where nothing may
# stand open, followed by the hand-off views.
release: python-klayout
	LANE_SIGNOFF_ARGS=--release TOP_SIGNOFF_ARGS=--release STEPS_LABEL=release$(VARIANT_SUFFIX) \
	  sh flow/ci/run_steps.sh $(SIGNOFF_STEPS) handoff

.PHONY: top-signoff project-checks signoff release
