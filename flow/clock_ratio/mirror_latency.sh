#!/bin/sh
set -u

# SIM_COMMAND is the simulator's run line from make, with its file list.
OUT=$1
mkdir -p "$OUT"

failed=0
for period in 6.0 6.666 7.0 7.5; do
  for phase in 0.5 3.1 7.7; do
    log=$OUT/run_${period}_${phase}.log
    timeout 300 $SIM_COMMAND +period_ns=$period +phase_ns=$phase > "$log" 2>&1
    status=$?
    if grep -q '^MIRROR clk_core' "$log"; then
      grep '^MIRROR clk_core' "$log"
    else
      tail -5 "$log"
      echo "no result at $period ns, phase $phase ns (exit $status), see $log"
    fi
    [ $status -eq 0 ] && grep -qx 'MIRROR PASS' "$log" || failed=1
  done
done
[ $failed -eq 0 ] && echo "MIRROR PASS" || echo "MIRROR FAIL"
exit $failed
