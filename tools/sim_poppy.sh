#!/bin/sh
set -u

# Every bench run in Poppy, four-state: tools/sim_poppy.sh [SEED]
cd "$(dirname "$0")/.."
SEED=${1:-1}
OUT=build/bench/poppy
PERIOD_NS=7.5
mkdir -p "$OUT"

failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$OUT/$name.seed$SEED.log"
  timeout 900 poppy sim -f tb/sad_tb.f --top sad_tb --seed "$SEED" --threads 4 \
    $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$name PASS"
  else
    echo "$name FAIL, see $log"
    failed=1
  fi
done < tb/runs.txt
exit $failed
