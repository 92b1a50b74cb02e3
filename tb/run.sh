#!/bin/sh
set -u

cd "$(dirname "$0")/.."
BUILD=build/bench
PERIOD_NS=7.5

mkdir -p "$BUILD"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module sad_tb \
     --Mdir "$BUILD/obj" -o sad_tb -f tb/sad_tb.f > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

# One run a line of tb/runs.txt, with the clock period added last as sign-off does
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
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
    failed=1
  fi
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-24s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figure"
done < tb/runs.txt
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
