#!/bin/bash
set -u

# SIM_COMMAND is the simulator's run line up to the plusargs, from make.
cd "$(dirname "$0")/../.."
mkdir -p "$SIM_BUILD"
verdict() {
  echo "CHECK scan_shift FAIL chains=20 $1"
  exit 1
}

# TRACE
lengths=$SIM_BUILD/scan_shift_lengths.txt
rm -f "$lengths"
python3 flow/checks/scan_shift_trace.py "$SIM_TOP_NETLIST" "$SIM_LANE_NETLIST" "$lengths" \
  "$SIM_TOP_STITCH_LOG" "$SIM_LANE_STITCH_LOG" > "$SIM_BUILD/scan_shift_trace.log" 2>&1
traced=$?
cat "$SIM_BUILD/scan_shift_trace.log"
[ -s "$lengths" ] || verdict "no chain trace, see $SIM_BUILD/scan_shift_trace.log"

# SIMULATION
files=$SIM_BUILD/scan_shift.f
{
  echo "-DFUNCTIONAL"
  for model in $SIM_KIT_MODELS; do echo "$model"; done
  echo "$SIM_LANE_NETLIST"
  echo "$SIM_TOP_NETLIST"
  echo "flow/checks/scan_shift_tb.sv"
} > "$files"
log=$SIM_BUILD/scan_shift.log
start=$(date +%s)
timeout "$SIM_TIMEOUT" $SIM_COMMAND $(cat "$lengths") > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^chain|^clock gates' "$log"
result=$(grep '^SCAN SHIFT' "$log" | tail -1)
echo "simulation exit $status after $seconds s, log $log"

if [ $status -eq 124 ]; then
  verdict "simulation timed out after $SIM_TIMEOUT s"
elif [ -z "$result" ]; then
  tail -20 "$log"
  verdict "no verdict in $log"
fi
lengths_text=${result##* lengths=}
if [ $status -ne 0 ] || [ $traced -ne 0 ] || [[ $result != "SCAN SHIFT PASS"* ]]; then
  echo "CHECK scan_shift FAIL chains=20 lengths=$lengths_text (trace exit $traced, simulation exit $status)"
  exit 1
fi
echo "CHECK scan_shift PASS chains=20 lengths=$lengths_text"
