#!/bin/sh
set -u

# tb/admission/run.sh [SOURCE] [BUILD] runs every line of runs.txt on the RTL
# of a source copy, release 1.6's by default. make admission-bench gives the
# simulator's commands for the file list and folder written here.
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
SRC=${1:-build/mbist/src}
BUILD=${2:-build/admission}

stop() {
  echo "$1"
  echo "admission bench: FAIL"
  exit 1
}

[ -n "${ADMISSION_BUILD_COMMAND:-}" ] && [ -n "${ADMISSION_RUN_COMMAND:-}" ] \
  || stop "no simulator commands, run it through make admission-bench"
[ -f "$SRC/tb/sad_tb.f" ] || stop "no file list $SRC/tb/sad_tb.f"
[ -f "$SRC/tb/run.sh" ] || stop "no $SRC/tb/run.sh"
SOURCE=$(cd "$SRC" && pwd)
mkdir -p "$BUILD"

# FILE LIST
# The copy's own list less its testbench, with the copy's RTL by full path
{
  grep -v '^tb/' "$SOURCE/tb/sad_tb.f" | sed "s#^rtl/#$SOURCE/rtl/#"
  echo "$ROOT/tb/admission/admission_tb.sv"
} > "$BUILD/admission.f"
grep -q "^$SOURCE/rtl/top/sad_top.sv\$" "$BUILD/admission.f" || stop "no sad_top in $SOURCE/tb/sad_tb.f"

# BUILD
start=$(date +%s)
if ! $ADMISSION_BUILD_COMMAND > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  stop "bench build failed, see $BUILD/build.log"
fi
echo "bench built in $(( $(date +%s) - start )) s on $SOURCE"

# RUNS
# The core period is the copy's own, as its tb/run.sh sets it.
PERIOD_NS=$(sed -n 's/^PERIOD_NS=\([0-9.]*\)$/\1/p' "$SOURCE/tb/run.sh")
[ -n "$PERIOD_NS" ] || stop "no PERIOD_NS in $SOURCE/tb/run.sh"

failed=0
runs=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  runs=$((runs + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/=/_/g')
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  timeout 60 $ADMISSION_RUN_COMMAND $plusargs +cases=$ROOT/tests/cases/admission/ \
    +period_ns=$PERIOD_NS > "$log" 2>&1 < /dev/null
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %6.2f s  exit %d, log %s\n' "$name" "$verdict" "$seconds" "$status" "$log"
  if [ $verdict = FAIL ]; then
    grep -m 6 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done < tb/admission/runs.txt

[ $runs -gt 0 ] || stop "no run in tb/admission/runs.txt"
if [ $failed -gt 0 ]; then
  echo "admission bench: FAIL, $failed of $runs runs at $PERIOD_NS ns"
  exit 1
fi
echo "admission bench: PASS, $runs of $runs runs at $PERIOD_NS ns"
