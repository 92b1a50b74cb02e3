#!/bin/sh
set -u

cd "$(dirname "$0")/.."
BUILD=build/bench
PERIOD_NS=7.5

# The list of runs, also the bench's plusargs in the design file
RUNS="
+test=workload
+test=random +seed=1
+test=lengths
+test=flat
+test=shift
+test=limit
+test=ctrl_midline
+test=backpressure
+test=regs
+test=resets
+test=reset_min +seed=3
"

mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal -j 4 --top-module sad_tb \
  --Mdir "$BUILD/obj" -o sad_tb -f tb/sad_tb.f > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$BUILD/build.log"
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
echo "$RUNS" | while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  timeout 120 "$BUILD/obj/sad_tb" $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    echo 1 > "$BUILD/failed"
  fi
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-24s %s %6.2f s %s\n' "$name" "$verdict" "$seconds" "$figure"
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.1f s\n' "$seconds"
if [ -f "$BUILD/failed" ]; then
  rm -f "$BUILD/failed"
  exit 1
fi
