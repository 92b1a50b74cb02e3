#!/usr/bin/env bash
# Compares two RTL versions of one module from reset: the first as the
# reference, the second synthesized. Registers are free, and those that no
# reset sets power up alike in both.
set -euo pipefail
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_REFERENCE > "$work/ref.log" 2>&1

cat > "$work/synth.tcl" <<TCL
read_liberty $EQUIV_LIBS
set_memory_limit $EQUIV_MEMORY_BITS
read_rtl -top $EQUIV_TOP $EQUIV_CANDIDATE
set_register_policy keep
synthesize
write_verilog $work/in/net.v
TCL
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1

liberty=$(printf "'%s', " $EQUIV_LIBS)
constants=$(printf "%s: 0, " $EQUIV_LOW_INPUTS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: reset
registers: free
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: [$EQUIV_CLOCKS]
constants: {${constants%, }}
reset: {$EQUIV_RESET}
reset_cycles: 2
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
JOB
cd "$work"
eqcheck --config job.yaml
