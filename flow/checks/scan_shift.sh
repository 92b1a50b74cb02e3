#!/bin/bash
set -u

# SIM_COMMAND runs the cells without delays and SIM_TIMED_COMMAND with the
# fast corner's SDF, both from make and up to the plusargs.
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

# SIMULATIONS
{
  echo "-DFUNCTIONAL"
  for model in $SIM_KIT_MODELS; do echo "$model"; done
  echo "$SIM_LANE_NETLIST"
  echo "$SIM_TOP_NETLIST"
  echo "flow/checks/scan_shift_tb.sv"
} > "$SIM_BUILD/scan_shift.f"

failed=$traced
runs=""
run() {
  local name=$1 command=$2
  local log=$SIM_BUILD/scan_shift_$name.log
  local start status result
  start=$(date +%s)
  timeout "$SIM_TIMEOUT" $command $(cat "$lengths") > "$log" 2>&1
  status=$?
  grep -E '^chain|^clock gates|^scan_out|^no delay' "$log" | sed "s/^/$name: /"
  result=$(grep '^SCAN SHIFT' "$log" | tail -1)
  echo "$name: simulation exit $status after $(( $(date +%s) - start )) s, log $log"
  if [ $status -eq 124 ]; then
    runs="$runs $name=FAIL(timeout)"
    failed=1
  elif [ -z "$result" ]; then
    tail -20 "$log"
    runs="$runs $name=FAIL(no verdict)"
    failed=1
  elif [ $status -ne 0 ] || [[ $result != "SCAN SHIFT PASS"* ]]; then
    runs="$runs $name=FAIL"
    failed=1
  else
    runs="$runs $name=PASS"
    lengths_text=${result##* lengths=}
  fi
}

lengths_text=$(sed 's/+chain_length_[0-9]*=//g; s/ /,/g' "$lengths")
run zero_delay "$SIM_COMMAND"
if [ -s "$SIM_TIMED_SDF" ]; then
  run fast "$SIM_TIMED_COMMAND"
else
  runs="$runs fast=FAIL(no SDF)"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "CHECK scan_shift FAIL chains=20 lengths=$lengths_text$runs (trace exit $traced)"
  exit 1
fi
echo "CHECK scan_shift PASS chains=20 lengths=$lengths_text$runs"
