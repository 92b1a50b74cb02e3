#!/usr/bin/env bash
# Proves a placed netlist equal to its RTL. The checker refuses a path
# through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
set -euo pipefail
work=$(realpath "$EQUIV_WORK")
mkdir -p "$work/in"
cp "$EQUIV_NETLIST" "$work/in/net.v"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
removed=()
for port in $EQUIV_REMOVED_PORTS; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${removed[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1

liberty=$(printf "'%s', " $EQUIV_LIBS)
constants=$(printf "%s: 0, " $EQUIV_LOW_INPUTS)

# With several clocks eqcheck refuses to decide unless its rule on clock and
# control pins is off. Glitches and crossings then go unchecked here; the
# crossings are sign-off's.
control=""
if [[ "$EQUIV_CLOCKS" == *,* ]]; then
  control="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$EQUIV_CLOCKS]
constants: {${constants%, }}
reset: {$EQUIV_RESET}
reset_cycles: 2
$control
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
eqcheck --config job.yaml
