#!/bin/sh
# Build and run the top-level unit tests with Verilator.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top_rtl/units}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
FAILED=0

cd "$ROOT" || exit 1
mkdir -p "$BUILD"

for TEST in fit ahb cdc ingress; do
  OBJ=$BUILD/$TEST
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_$TEST -Mdir "$OBJ" \
      -f tb/top_units/$TEST.f > "$BUILD/$TEST.build.log" 2>&1; then
    echo "FAIL $TEST: build, see $BUILD/$TEST.build.log"
    FAILED=1
    continue
  fi

  "$OBJ/Vtb_$TEST" +verilator+seed+1 > "$BUILD/$TEST.log" 2>&1
  STATUS=$?
  if [ $STATUS -eq 0 ] && grep -q "^PASS tb_$TEST" "$BUILD/$TEST.log"; then
    grep "^$TEST:" "$BUILD/$TEST.log"
    echo "PASS $TEST"
  else
    echo "FAIL $TEST, see $BUILD/$TEST.log"
    FAILED=1
  fi

  # The same bench with one expected value spoiled must fail.
  "$OBJ/Vtb_$TEST" +verilator+seed+1 +corrupt > "$BUILD/$TEST.corrupt.log" 2>&1
  if grep -q "^PASS tb_$TEST" "$BUILD/$TEST.corrupt.log"; then
    echo "FAIL $TEST: passed with a spoiled expected value"
    FAILED=1
  else
    echo "PASS $TEST: fails with a spoiled expected value"
  fi
done

exit $FAILED
