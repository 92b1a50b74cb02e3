#!/bin/sh
set -u

# The status mirror alone against the latency bounds of the interface
# specification, at four clk_core periods and three clk_ahb phases.
OUT=$1
RTL=${2:-rtl}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$OUT"
if ! verilator --binary --timing -Wno-fatal -j 2 -DFUNCTIONAL --top-module mirror_latency_tb \
     --Mdir "$OUT/obj" -o mirror_latency_tb "$KIT/sg13g2_udp.v" "$KIT/sg13g2_stdcell.v" \
     "$RTL/common/clock_gate.sv" "$RTL/common/sync_2ff.sv" "$RTL/top/cdc_handshake.sv" \
     "$RTL/top/status_mirror.sv" flow/w1c_phase/mirror_latency_tb.sv > "$OUT/build.log" 2>&1; then
  tail -5 "$OUT/build.log"
  echo "MIRROR FAIL: build, see $OUT/build.log"
  exit 1
fi

failed=0
for period in 6.0 6.666 7.0 7.5; do
  for phase in 0.5 3.1 7.7; do
    log=$OUT/run_${period}_${phase}.log
    timeout 300 "$OUT/obj/mirror_latency_tb" +period_ns=$period +phase_ns=$phase > "$log" 2>&1
    grep '^MIRROR clk_core' "$log"
    grep -qx 'MIRROR PASS' "$log" || failed=1
  done
done
[ $failed -eq 0 ] && echo "MIRROR PASS" || echo "MIRROR FAIL"
exit $failed
