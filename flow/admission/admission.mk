# RF ADMISSION BENCH
# The directed bench of tb/admission on the RTL of a source copy, release
# 1.6's by default, with the cases of tests/cases/admission. The copy's
# file list gives the RTL and its tb/run.sh the core period.
ADMISSION_SRC   ?= build/mbist/src
ADMISSION_BUILD ?= build/admission
ADMISSION_DIR    = $(abspath $(ADMISSION_BUILD))

admission-bench:
	@ADMISSION_BUILD_COMMAND="$(call admission_build,$(ADMISSION_DIR)/admission.f,$(ADMISSION_DIR))" \
	ADMISSION_RUN_COMMAND="$(call admission_run,$(ADMISSION_DIR)/admission.f,$(ADMISSION_DIR))" \
	sh tb/admission/run.sh $(ADMISSION_SRC) $(ADMISSION_BUILD)

# WITHOUT THE ADMISSION
# Release 1.6's sources as they stood before the admission: the same chain
# less eco/admission.patch, with the memory test patch of the commit before
# the admission, which fits the sources without it. The target passes only
# if the bench builds and each run that ADMISSION_BEFORE_FAILS names fails.
ADMISSION_BEFORE      ?= build/admission_before
ADMISSION_BEFORE_FROM ?= 9e127bb~1
ADMISSION_BEFORE_FAILS := test_keep test_take test_short test_sweep

admission-before-source:
	rm -rf $(ADMISSION_BEFORE)/src
	mkdir -p $(ADMISSION_BEFORE)/src/tests
	cp -r rtl tb model design.json $(ADMISSION_BEFORE)/src/
	cp -r tests/cases $(ADMISSION_BEFORE)/src/tests/
	git show $(ADMISSION_BEFORE_FROM):eco/mbist.patch > $(ADMISSION_BEFORE)/mbist.patch
	for patch in eco/eco1.patch eco/eco2.patch eco/low_power.patch $(ADMISSION_BEFORE)/mbist.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ADMISSION_BEFORE)/src < $$patch || exit 1; \
	done

admission-before: admission-before-source
	@$(MAKE) --no-print-directory admission-bench ADMISSION_SRC=$(ADMISSION_BEFORE)/src \
	  ADMISSION_BUILD=$(ADMISSION_BEFORE)/bench > $(ADMISSION_BEFORE)/bench.log 2>&1; \
	cat $(ADMISSION_BEFORE)/bench.log; \
	grep -q '^bench built' $(ADMISSION_BEFORE)/bench.log \
	  || { echo "admission-before: FAIL, the bench did not build"; exit 1; }; \
	for run in $(ADMISSION_BEFORE_FAILS); do \
	  grep -q "^$$run *FAIL " $(ADMISSION_BEFORE)/bench.log \
	    || { echo "admission-before: FAIL, run $$run did not fail without the admission"; exit 1; }; \
	done; \
	echo "admission-before: PASS, runs $(ADMISSION_BEFORE_FAILS) fail without the admission"

.PHONY: admission-bench admission-before-source admission-before
