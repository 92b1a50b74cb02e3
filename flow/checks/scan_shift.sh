#!/bin/bash
set -u

# SIM_COMMAND runs the cells without delays, SIM_TIMED_COMMAND with the fast
# corner's SDF and SIM_SLOW_COMMAND with the slow corner's, all from make and
# up to the plusargs. The slow run reads sign-off's netlists of both levels.
cd "$(dirname "$0")/../.."
mkdir -p "$SIM_BUILD"
verdict() {
  echo "CHECK scan_shift FAIL chains=20 $1"
  exit 1
}

# TRACE
# Sign-off's netlists are traced too, must give the same chains, and must
# have every instance pin that their parasitics name.
lengths=$SIM_BUILD/scan_shift_lengths.txt
slow_lengths=$SIM_BUILD/scan_shift_slow_lengths.txt
rm -f "$lengths" "$slow_lengths"
python3 flow/checks/scan_shift_trace.py "$SIM_TOP_NETLIST" "$SIM_LANE_NETLIST" "$lengths" \
  "$SIM_TOP_STITCH_LOG" "$SIM_LANE_STITCH_LOG" > "$SIM_BUILD/scan_shift_trace.log" 2>&1
traced=$?
cat "$SIM_BUILD/scan_shift_trace.log"
[ -s "$lengths" ] || verdict "no chain trace, see $SIM_BUILD/scan_shift_trace.log"

python3 flow/checks/scan_shift_trace.py "$SIM_SLOW_TOP_NETLIST" "$SIM_SLOW_LANE_NETLIST" "$slow_lengths" \
  "$SIM_TOP_STITCH_LOG" "$SIM_LANE_STITCH_LOG" "$SIM_SLOW_TOP_SPEF" "$SIM_SLOW_LANE_SPEF" \
  > "$SIM_BUILD/scan_shift_slow_trace.log" 2>&1
slow_traced=$?
grep -v '^chain\|^lane chain' "$SIM_BUILD/scan_shift_slow_trace.log" | sed 's/^/sign-off netlists: /'
[ -s "$slow_lengths" ] || verdict "no chain trace of sign-off's netlists, see $SIM_BUILD/scan_shift_slow_trace.log"
if ! cmp -s "$lengths" "$slow_lengths"; then
  echo "sign-off netlists: $(cat "$slow_lengths")"
  slow_traced=1
fi
[ $slow_traced -eq 0 ] || traced=1

# SIMULATIONS
file_list() {
  local lane=$1 top=$2 define
  shift 2
  for define in "$@"; do echo "-D$define"; done
  for model in $SIM_KIT_MODELS; do echo "$model"; done
  echo "$lane"
  echo "$top"
  echo "flow/checks/scan_shift_tb.sv"
}
file_list "$SIM_LANE_NETLIST" "$SIM_TOP_NETLIST" FUNCTIONAL > "$SIM_BUILD/scan_shift.f"
file_list "$SIM_SLOW_LANE_NETLIST" "$SIM_SLOW_TOP_NETLIST" FUNCTIONAL SCAN_EN_PULSE > "$SIM_BUILD/scan_shift_slow.f"

failed=$traced
runs=""
run() {
  local name=$1 command=$2 checks=${3:-}
  local log=$SIM_BUILD/scan_shift_$name.log
  local start status result faults
  start=$(date +%s)
  [ -z "$checks" ] || rm -f "$checks"
  timeout "$SIM_TIMEOUT" $command $(cat "$lengths") > "$log" 2>&1
  status=$?
  grep -E '^chain|^clock gates|^scan_en pulses|^scan_out|^no delay' "$log" | sed "s/^/$name: /"
  result=$(grep '^SCAN SHIFT' "$log" | tail -1)
  echo "$name: simulation exit $status after $(( $(date +%s) - start )) s, log $log"
  faults=$(awk '$1 == "chain" { for (i = 1; i < NF; i++) if ($i == "mismatches" && $(i + 1) != 0) n++ } END { print n + 0 }' "$log")
  faults="chains=$faults"
  [ -z "$checks" ] || faults="$faults,$(timing_checks "$name" "$log" "$checks")"
  if [ $status -eq 124 ]; then
    runs="$runs $name=FAIL(timeout)"
    failed=1
  elif [ -z "$result" ]; then
    tail -20 "$log"
    runs="$runs $name=FAIL(no verdict)"
    failed=1
  elif [ $status -ne 0 ] || [[ $result != "SCAN SHIFT PASS"* ]] || [[ $faults == *"!"* ]]; then
    runs="$runs $name=FAIL${checks:+($faults)}"
    failed=1
  else
    runs="$runs $name=PASS"
    lengths_text=${result##* lengths=}
  fi
}

# TIMING CHECKS
# The count in the log and the rows of the report must both be zero, and the
# SDF must have matched every cell. A line that is missing or can't be read
# marks the figure with '!', which fails the run.
timing_checks() {
  local name=$1 log=$2 report=$3 line count rows missed
  line=$(grep -E "$SIM_SDF_LINE" "$log" | tail -1)
  echo "$name: $line" >&2
  missed=$(echo "$line" | sed -n "$SIM_SDF_MISSED")
  line=$(grep -E "$SIM_TCHK_LINE" "$log" | tail -1)
  echo "$name: $line" >&2
  count=$(echo "$line" | sed -n "$SIM_TCHK_COUNT")
  if [ -f "$report" ]; then
    rows=$(tail -n +2 "$report" | grep -c .)
    [ "$rows" -eq 0 ] || { echo "$name: first rows of $report" >&2; head -6 "$report" >&2; }
  fi
  [[ $missed == 0 ]] || missed="${missed:-none}!"
  [[ $count == 0 ]] || count="${count:-none}!"
  [[ ${rows:-x} == 0 ]] || rows="${rows:-none}!"
  echo "unmatched_cells=$missed,violations=$count,report_rows=$rows"
}

lengths_text=$(sed 's/+chain_length_[0-9]*=//g; s/ /,/g' "$lengths")
run zero_delay "$SIM_COMMAND"
if [ -s "$SIM_TIMED_SDF" ]; then
  run fast "$SIM_TIMED_COMMAND"
else
  runs="$runs fast=FAIL(no SDF)"
  failed=1
fi
if [ -s "$SIM_SLOW_SDF" ]; then
  run slow "$SIM_SLOW_COMMAND" "$SIM_SLOW_CHECKS"
else
  runs="$runs slow=FAIL(no SDF)"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "CHECK scan_shift FAIL chains=20 lengths=$lengths_text$runs (trace exit $traced)"
  exit 1
fi
echo "CHECK scan_shift PASS chains=20 lengths=$lengths_text$runs"
