#!/bin/sh
# Runs each continuous-integration step as a make target, logs it, and ends
# with one summary line. A step that can't run counts as failed.
set -u

cd "$(dirname "$0")/../.."
LABEL=${STEPS_LABEL:-ci}
LOGS=build/steps_$LABEL
mkdir -p "$LOGS"

# The top's flow picks the lane views from what is on disk when make starts.
# A value exported by the make that called this script was chosen before the
# lane was built, so each step chooses again.
unset TOP_LANE_VIEWS

passed=0
failed=0
failed_steps=""

for step in "$@"; do
  start=$(date +%s)
  if ${MAKE:-make} --no-print-directory "$step" > "$LOGS/$step.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  fi
  printf '%-26s %s %5d s\n' "$step" "$verdict" "$(( $(date +%s) - start ))"
  if [ "$verdict" = FAIL ]; then
    tail -25 "$LOGS/$step.log" | sed 's/^/    /'
  fi
done

if [ $failed -gt 0 ]; then
  echo "failed steps:$failed_steps"
fi
echo "$LABEL: $passed passed, $failed failed"
[ $failed -eq 0 ]
