#!/bin/bash
set -u

# SIM_RTL_COMMAND and SIM_NETLIST_COMMAND are the simulator's run lines, from
# make, each with its file list in the build folder.
cd "$(dirname "$0")/../.."
mkdir -p "$SIM_BUILD"
TESTBENCH=${SIM_XRESET_TB:-tb/xreset/xreset_tb.sv}
failed=0
summary=""

run() {
  local level=$1 command=$2
  local log=$SIM_BUILD/xreset_$level.log
  local start status result
  start=$(date +%s)
  timeout "$SIM_TIMEOUT" $command > "$log" 2>&1
  status=$?
  grep -E '^clk_core period|idle for|^ID |unknown in|^no result|^register reads' "$log" | sed "s/^/$level: /"
  result=$(grep '^XRESET ' "$log" | tail -1)
  echo "$level: simulation exit $status after $(( $(date +%s) - start )) s, log $log"
  if [ $status -eq 124 ]; then
    summary="$summary $level=FAIL(timeout)"
    failed=1
  elif [ -z "$result" ]; then
    tail -20 "$log"
    summary="$summary $level=FAIL(no verdict)"
    failed=1
  elif [ $status -ne 0 ] || [[ $result != "XRESET PASS"* ]]; then
    local names
    names=$(grep ' unknown in ' "$log" | awk '{print $1}' | paste -sd, -)
    summary="$summary $level=FAIL(${names:-exit $status})"
    failed=1
  else
    summary="$summary $level=PASS"
  fi
}

# RTL
{
  echo "-DFUNCTIONAL"
  for model in $SIM_KIT_MODELS $SIM_XRESET_RTL "$TESTBENCH"; do echo "$model"; done
} > "$SIM_BUILD/xreset_rtl.f"
run rtl "$SIM_RTL_COMMAND"

# NETLIST
if [ -n "$SIM_TOP_NETLIST" ]; then
  {
    echo "-DFUNCTIONAL"
    for model in $SIM_KIT_MODELS "$SIM_LANE_NETLIST" "$SIM_TOP_NETLIST" "$TESTBENCH"; do echo "$model"; done
  } > "$SIM_BUILD/xreset_netlist.f"
  run netlist "$SIM_NETLIST_COMMAND"
fi

if [ $failed -ne 0 ]; then
  echo "CHECK xreset FAIL$summary"
  exit 1
fi
echo "CHECK xreset PASS$summary"
