#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${LANE_TB_BUILD:-$ROOT/build/lane_rtl}
CASES=$ROOT/tests/cases
LAGS_LIST=${*:-"17 12 16"}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "run.sh: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 2
fi
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

# SOURCES
mkdir -p "$BUILD"
cat > "$BUILD/lane_tb.f" <<LIST
$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$ROOT/rtl/common/clock_gate.sv
$ROOT/rtl/common/skid_buffer.sv
$ROOT/rtl/common/sram_256x48.sv
$ROOT/rtl/lane/lag_unit.sv
$ROOT/rtl/lane/lane_compare.sv
$ROOT/rtl/lane/sad_lane.sv
$ROOT/tb/lane/lane_tb.sv
LIST

runs=0
failures=0

# Every case is generated at the RTL's LANE_LAGS, and lags17 at 17
made_at() {
  echo 17
}

# One simulation; the name, the expected file and the plusargs follow.
simulate() {
  name=$1
  binary=$2
  load=$3
  expect=$4
  shift 4
  runs=$((runs + 1))
  log=$BUILD/$name.log
  if "$binary" +load="$load" +expect="$expect" "$@" > "$log" 2>&1 && grep -q "lane_tb: PASS" "$log"; then
    echo "pass  $name  $(grep 'lane_tb: PASS' "$log" | sed 's/.*PASS, //')"
  else
    failures=$((failures + 1))
    echo "FAIL  $name  (see $log)"
    grep -m 5 -E "Error|error|FAIL" "$log" | sed 's/^/      /'
  fi
}

for lags in $LAGS_LIST; do
  # BUILD
  model=$BUILD/obj_lags$lags
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
         --top-module lane_tb -GLANE_LAGS="$lags" -Mdir "$model" -f "$BUILD/lane_tb.f" \
         > "$BUILD/build_lags$lags.log" 2>&1; then
    echo "FAIL  build at $lags lags (see $BUILD/build_lags$lags.log)"
    failures=$((failures + 1))
    continue
  fi
  binary=$model/Vlane_tb

  # EXPECTED WORDS
  # A case's committed lane words hold at the lag count that it was made for
  # (17 for lags17, else 16). Other counts take them from the model for the
  # same loads.
  for folder in "$CASES"/*/; do
    case_name=$(basename "$folder")
    for lane in 0 1 2 3; do
      load=$folder/load$lane.hex
      [ -f "$load" ] || continue
      if [ "$lags" = "$(made_at "$case_name")" ]; then
        expect=$folder/lane$lane.hex
      else
        expect=$BUILD/expect_${case_name}_lane${lane}_lags$lags.hex
        if ! python3 "$ROOT/tb/lane/lane_expect.py" "$load" "$expect" --lags "$lags"; then
          echo "FAIL  model for $case_name lane $lane at $lags lags"
          failures=$((failures + 1))
          continue
        fi
      fi
      simulate "lags${lags}_${case_name}_lane$lane" "$binary" "$load" "$expect"
    done
  done

  # LINE ENDS
  # A lane whose last line is short, and lines that reach their 256th beat
  # without ld_last, so that sts_error is seen set at the end.
  for run in "lengths 1 lines1 +lines=1" "lengths 2 lines1 +lines=1" \
             "lengths 3 strip +strip_last" "workload 0 strip +strip_last"; do
    set -- $run
    load=$CASES/$1/load$2.hex
    if [ "$lags" = "$(made_at "$1")" ]; then
      expect=$CASES/$1/lane$2.hex
    else
      expect=$BUILD/expect_$1_lane$2_lags$lags.hex
    fi
    simulate "lags${lags}_$1_lane$2_$3" "$binary" "$load" "$expect" "$4"
  done

  # RESET IN MID-TRAFFIC
  # While a line processes and the next one loads, and while results wait
  # on a held res_ready.
  for run in "workload 1 900 +stall=0" "random 2 3000 +stall=5" "shift 0 2100 +stall=3"; do
    set -- $run
    load=$CASES/$1/load$2.hex
    if [ "$lags" = "$(made_at "$1")" ]; then
      expect=$CASES/$1/lane$2.hex
    else
      expect=$BUILD/expect_$1_lane$2_lags$lags.hex
    fi
    simulate "lags${lags}_$1_lane$2_reset$3" "$binary" "$load" "$expect" \
      +reset_at="$3" "$4" +stall_cycles=300 +gap=10
  done

  # BACK-PRESSURE
  # res_ready low for up to 4,000 cycles at a time, with gaps in the load
  # stream, so that the lane holds depths while the loop assertion runs.
  for run in "workload 0 11" "random 1 12" "lengths 0 13"; do
    set -- $run
    load=$CASES/$1/load$2.hex
    if [ "$lags" = "$(made_at "$1")" ]; then
      expect=$CASES/$1/lane$2.hex
    else
      expect=$BUILD/expect_$1_lane$2_lags$lags.hex
    fi
    simulate "lags${lags}_$1_lane$2_hold" "$binary" "$load" "$expect" \
      +seed="$3" +gap=20 +stall=2 +stall_cycles=4000 +timeout=20000000
    simulate "lags${lags}_$1_lane$2_jitter" "$binary" "$load" "$expect" \
      +seed="$3" +gap=40 +stall=40 +stall_cycles=12
  done
done

# LOAD BANKS
# The bank testbench runs at the RTL's LANE_LAGS, from the project's root,
# with the runs that sign-off makes of it and the clock period last.
bank_model=$BUILD/obj_bank
sed 's#/tb/lane/lane_tb.sv$#/tb/lane/lane_bank_tb.sv#' "$BUILD/lane_tb.f" > "$BUILD/lane_bank_tb.f"
if verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
     --top-module lane_bank_tb -Mdir "$bank_model" -f "$BUILD/lane_bank_tb.f" \
     > "$BUILD/build_bank.log" 2>&1; then
  for plusargs in "+test=back_to_back" "+test=mixed +seed=1" "+test=short" "+test=no_last" \
                  "+test=hold +seed=2" "+test=jitter +seed=3"; do
    name=bank_$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$BUILD/$name.log
    runs=$((runs + 1))
    (cd "$ROOT" && "$bank_model/Vlane_bank_tb" $plusargs +period_ns=7.5) > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "pass  $name  $(grep 'words checked' "$log")"
    else
      failures=$((failures + 1))
      echo "FAIL  $name  (see $log)"
      grep -m 5 -E "BENCH FAIL|Error" "$log" | sed 's/^/      /'
    fi
  done
else
  echo "FAIL  build of the bank testbench (see $BUILD/build_bank.log)"
  failures=$((failures + 1))
fi

echo "lane testbench: $runs runs, $failures failed"
[ "$runs" -gt 0 ] && [ "$failures" -eq 0 ]
