#!/bin/sh
set -u

# tb/run.sh runs every line of tb/runs.txt. With a seed (tb/run.sh 7) the
# bench is built with random initial values instead of zeros, and every run
# starts from that seed's random state, as the netlist simulations do.
cd "$(dirname "$0")/.."
SEED=${1:-}
BUILD=build/bench
PERIOD_NS=7.5

OBJ=$BUILD/obj
INIT=""
RUNTIME=""
if [ -n "$SEED" ]; then
  OBJ=$BUILD/obj_random
  INIT="--x-initial unique"
  RUNTIME="+verilator+rand+reset+2 +verilator+seed+$SEED"
fi

mkdir -p "$BUILD"
if ! verilator --binary --timing -Wno-fatal -j 4 $INIT --top-module sad_tb \
     --Mdir "$OBJ" -o sad_tb -f tb/sad_tb.f > "$OBJ.log" 2>&1; then
  tail -20 "$OBJ.log"
  echo "bench build failed, see $OBJ.log"
  exit 1
fi

# The clock period goes last, as sign-off adds it
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/$name${SEED:+.random$SEED}.log"
  start=$(date +%s.%N)
  timeout 120 "$OBJ/sad_tb" $plusargs $RUNTIME +period_ns=$PERIOD_NS > "$log" 2>&1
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
