#!/bin/bash
set -u

# LOCKSTEP_BUILD_COMMAND and LOCKSTEP_RUN_COMMAND are the simulator's lines
# from make, for the file list and folder that pair.py writes. The build
# command may be empty, for a simulator that compiles on every run.
cd "$(dirname "$0")/../.."
mkdir -p "$LOCKSTEP_BUILD/logs" || exit 1
BUILD=$(cd "$LOCKSTEP_BUILD" && pwd)
REF=$(cd "$LOCKSTEP_REF" && pwd) || { echo "CHECK lockstep FAIL no $LOCKSTEP_REF"; exit 1; }
rm -f "$BUILD"/logs/*.log "$BUILD/summary.txt"

stop() {
  echo "CHECK lockstep FAIL $1"
  exit 1
}

# RENAMED COPIES AND WRAPPER
# LOCKSTEP_HOLD adds the hold and gated clock checks, which follow the new
# copy's gated groups and so need its gating.
# LOCKSTEP_MASK_ID and LOCKSTEP_MASK_ENABLE_BIT excuse the new release's ID
# and interrupt enable in read data, and the reference then drives the ports.
hold=""
[ -n "${LOCKSTEP_HOLD:-}" ] && hold="--hold"
reference=${LOCKSTEP_REF_NAME:-release 1.4}
mask=""
if [ -n "${LOCKSTEP_MASK_ID:-}${LOCKSTEP_MASK_ENABLE_BIT:-}" ]; then
  mask="--mask-id ${LOCKSTEP_MASK_ID:-} --mask-enable-bit ${LOCKSTEP_MASK_ENABLE_BIT:-}"
fi
if ! ${PYTHON:-python3} flow/lockstep/pair.py $hold $mask --reference-name "$reference" \
     "$LOCKSTEP_REF" "$LOCKSTEP_NEW" "$BUILD" > "$BUILD/pair.log" 2>&1; then
  cat "$BUILD/pair.log"
  stop "$(tail -1 "$BUILD/pair.log")"
fi
cat "$BUILD/pair.log"

# BENCH BUILD
# The build is skipped when every input and the command are as at the last
# build that succeeded.
if [ -n "$LOCKSTEP_BUILD_COMMAND" ]; then
  digest="$(cat "$BUILD/lockstep.sha256") $LOCKSTEP_BUILD_COMMAND"
  if [ -f "$BUILD/built.sha256" ] && [ "$(cat "$BUILD/built.sha256")" = "$digest" ]; then
    echo "bench: inputs unchanged since the last build"
  else
    rm -f "$BUILD/built.sha256"
    start=$(date +%s)
    if ! (cd "$BUILD" && $LOCKSTEP_BUILD_COMMAND) > "$BUILD/build.log" 2>&1; then
      tail -20 "$BUILD/build.log"
      stop "bench build failed, see $BUILD/build.log"
    fi
    echo "$digest" > "$BUILD/built.sha256"
    echo "bench: built in $(( $(date +%s) - start )) s, log $BUILD/build.log"
  fi
fi

# RUNS
# Each line of the reference's run list, from the reference's root, where the
# testbench finds its cases, with the core period of its tb/run.sh last.
PERIOD_NS=$(sed -n 's/^PERIOD_NS=\([0-9.]*\)$/\1/p' "$REF/tb/run.sh")
[ -n "$PERIOD_NS" ] || stop "no PERIOD_NS in $REF/tb/run.sh"
[ -s "$REF/tb/runs.txt" ] || stop "no run list $REF/tb/runs.txt"

passed=0
failed=0
failed_runs=""
first=""
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/logs/$name.log"
  start=$(date +%s.%N)
  (cd "$REF" && timeout "$LOCKSTEP_TIMEOUT" $LOCKSTEP_RUN_COMMAND $plusargs $LOCKSTEP_PLUSARGS \
     +period_ns=$PERIOD_NS) > "$log" 2>&1 < /dev/null
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    bench="bench PASS"
  elif grep -q 'BENCH FAIL' "$log"; then
    bench="bench FAIL ($(grep -m1 'BENCH FAIL' "$log" | cut -c1-100))"
  else
    bench="bench no verdict"
  fi
  compared=$(grep -m1 '^LOCKSTEP PASS ' "$log" | sed 's/^LOCKSTEP PASS //')
  lanes=$(grep -m1 '^LOCKSTEP LANES PASS ' "$log" | sed 's/^LOCKSTEP LANES PASS //')
  difference=$(grep -m1 '^LOCKSTEP FAIL at ' "$log" | sed 's/^LOCKSTEP FAIL //')

  # The lane line must say that the holds ran, and the port line that the
  # mask was in place, when they were asked for.
  if [ -n "$hold" ] && [ -n "$lanes" ] && ! echo "$lanes" | grep -q ' groups held at '; then
    lanes=""
  fi
  if [ -n "$mask" ] && ! echo "$compared" | grep -q ' masked at '; then
    compared=""
  fi

  if [ $status -eq 0 ] && [ "$bench" = "bench PASS" ] && [ -n "$compared" ] && [ -n "$lanes" ] \
     && [ -z "$difference" ]; then
    verdict=PASS
    detail="$bench, $compared, $lanes"
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failed_runs="$failed_runs $name"
    if [ -n "$difference" ]; then
      detail="$bench, first difference $difference"
    elif [ $status -eq 124 ]; then
      detail="$bench, time-out after $LOCKSTEP_TIMEOUT s"
    else
      detail="$bench, exit $status, no comparison verdict"
    fi
    [ -z "$first" ] && first="$name: $detail"
  fi
  printf '%-38s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$detail" | tee -a "$BUILD/summary.txt"
done < "$REF/tb/runs.txt"

total=$((passed + failed))
[ $total -gt 0 ] || stop "no run in $REF/tb/runs.txt"
if [ $failed -gt 0 ]; then
  echo "CHECK lockstep FAIL $failed of $total runs ($(echo $failed_runs)), first $first" \
    | tee -a "$BUILD/summary.txt"
  exit 1
fi
if [ -n "$hold" ]; then
  holds="every gated group held and its clock shut where $reference does not read it"
else
  holds="hold checks off"
fi
outside=""
[ -n "$mask" ] && outside=" but the masked reads of ID and INT_ENABLE[$LOCKSTEP_MASK_ENABLE_BIT]"
echo "CHECK lockstep PASS $passed of $total runs, every output of sad_top equal at every edge of both clocks$outside," \
  "lane values equal where read, $holds" | tee -a "$BUILD/summary.txt"
