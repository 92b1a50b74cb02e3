#!/usr/bin/env bash
set -u

dir=$1
work=$2
mkdir -p "$work"
failed=0
passed=0

lane=$dir/sad_lane
top=$dir/sad_top
expected="$lane/sad_lane.gds $lane/sad_lane.lef $lane/sad_lane.v
          $lane/sad_lane_slow.lib $lane/sad_lane_typ.lib $lane/sad_lane_fast.lib
          $lane/sad_lane_slow.spef $lane/sad_lane_fast.spef $lane/sad_lane_func.sdc $lane/sad_lane_shift.sdc
          $top/sad_top.gds $top/sad_top.lef $top/sad_top.v
          $top/sad_top_slow.lib $top/sad_top_typ.lib $top/sad_top_fast.lib
          $top/sad_top_slow.spef $top/sad_top_fast.spef $top/sad_lane_slow.spef $top/sad_lane_fast.spef
          $top/sad_top_func.sdc $top/sad_top_shift.sdc"

verdict() {
  local name=$1 status=$2 log=$3 line
  line=$(grep -h "^HANDOFF CHECK DONE" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ -n "$line" ]; then
    echo "HANDOFF-CHECK $name PASS ${line#HANDOFF CHECK DONE }"
    passed=$((passed + 1))
  else
    line=$(grep -h "^HANDOFF CHECK FAULT\|not found\|ERROR\|^Error" "$log" | head -n 3 | tr '\n' ' ')
    echo "HANDOFF-CHECK $name FAIL ${line:-no verdict; see $log}"
    failed=$((failed + 1))
  fi
}

# A session passes only if it ends with its verdict, its log shows no
# constraint that matched nothing and no object that was not found.
session() {
  local name=$1 log=$work/$1.log status
  shift
  env "$@" HANDOFF_CHECK_SCRATCH="$work" $HANDOFF_CHECK_RUN $HANDOFF_CHECK_LOG "$log" flow/handoff/check.tcl \
    > /dev/null 2>&1 < /dev/null
  status=$?
  if [ ! -s "$log" ]; then
    echo "no log" > "$log"
    status=1
  fi
  if ! $HANDOFF_CHECK_LOG_CHECK "$log" > /dev/null 2>&1 || grep -qi "not found" "$log"; then
    status=1
  fi
  verdict "$name" "$status" "$log"
}

# FILES
# A view that is missing or empty fails, and so does any that can't be read.
missing=0
for file in $expected; do
  if [ ! -s "$file" ]; then
    echo "HANDOFF-CHECK file FAIL $file is missing or empty"
    missing=$((missing + 1))
  fi
done
if [ $missing -eq 0 ]; then
  echo "HANDOFF-CHECK files PASS $(echo $expected | wc -w) views"
  passed=$((passed + 1))
else
  failed=$((failed + missing))
fi

# LEF AND LIBERTY
session lane_views HANDOFF_CHECK_STEP=views HANDOFF_CHECK_BLOCK=sad_lane HANDOFF_CHECK_KIT_LEFS="$HANDOFF_KIT_LEFS" \
  HANDOFF_CHECK_LEF=$lane/sad_lane.lef HANDOFF_CHECK_SUPPLY_LAYER=TopMetal1 \
  HANDOFF_CHECK_LIBS="$lane/sad_lane_slow.lib $lane/sad_lane_typ.lib $lane/sad_lane_fast.lib"
session top_views HANDOFF_CHECK_STEP=views HANDOFF_CHECK_BLOCK=sad_top HANDOFF_CHECK_KIT_LEFS="$HANDOFF_KIT_LEFS" \
  HANDOFF_CHECK_LEF=$top/sad_top.lef HANDOFF_CHECK_SUPPLY_LAYER=TopMetal2 \
  HANDOFF_CHECK_LIBS="$top/sad_top_slow.lib $top/sad_top_typ.lib $top/sad_top_fast.lib"

# PARASITICS
for corner in slow fast; do
  if [ $corner = slow ]; then libs=$HANDOFF_SLOW_LIBS; else libs=$HANDOFF_FAST_LIBS; fi
  session lane_spef_$corner HANDOFF_CHECK_STEP=spef HANDOFF_CHECK_BLOCK=sad_lane HANDOFF_CHECK_LIBS="$libs" \
    HANDOFF_CHECK_NETLIST=$lane/sad_lane.v HANDOFF_CHECK_SPEFS="- $lane/sad_lane_$corner.spef"
  spefs="- $top/sad_top_$corner.spef"
  for index in 0 1 2 3; do
    spefs="$spefs u_lane$index $top/sad_lane_$corner.spef"
  done
  session top_spef_$corner HANDOFF_CHECK_STEP=spef HANDOFF_CHECK_BLOCK=sad_top HANDOFF_CHECK_LIBS="$libs" \
    HANDOFF_CHECK_NETLIST=$top/sad_top.v HANDOFF_CHECK_SPEFS="$spefs"
done

# CONSTRAINTS
# Each mode at each corner, since a constraint may name a corner's library.
for mode in func shift; do
  for corner in slow fast; do
    if [ $corner = slow ]; then libs=$HANDOFF_SLOW_LIBS; else libs=$HANDOFF_FAST_LIBS; fi
    session lane_sdc_${mode}_$corner HANDOFF_CHECK_STEP=sdc HANDOFF_CHECK_BLOCK=sad_lane HANDOFF_CHECK_LIBS="$libs" \
      HANDOFF_CHECK_NETLIST=$lane/sad_lane.v HANDOFF_CHECK_SDC=$lane/sad_lane_$mode.sdc
    session top_sdc_${mode}_$corner HANDOFF_CHECK_STEP=sdc HANDOFF_CHECK_BLOCK=sad_top HANDOFF_CHECK_LIBS="$libs" \
      HANDOFF_CHECK_NETLIST=$top/sad_top.v HANDOFF_CHECK_SDC=$top/sad_top_$mode.sdc
  done
done

# GDS
$HANDOFF_CHECK_PYTHON flow/handoff/check_gds.py $lane/sad_lane.gds sad_lane $lane/sad_lane.lef \
  RM_IHPSG13_1P_256x48_c2_bm_bist=4 > "$work/lane_gds.log" 2>&1
verdict lane_gds $? "$work/lane_gds.log"
$HANDOFF_CHECK_PYTHON flow/handoff/check_gds.py $top/sad_top.gds sad_top $top/sad_top.lef \
  sad_lane=4 RM_IHPSG13_1P_256x32_c2_bm_bist=2 > "$work/top_gds.log" 2>&1
verdict top_gds $? "$work/top_gds.log"

echo "handoff-check: $passed passed, $failed failed"
[ $failed -eq 0 ]
