#!/bin/bash
# equivalence of a level's netlist with its RTL, in a real folder with the
# inputs one folder below it, as the checker wants
set -euo pipefail

work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
lib_list=""
for lib in $LIB_FILES; do
  lib=$(realpath "$lib")
  lib_args+=(--lib "$lib")
  lib_list+="'$lib', "
done

# reference and netlist without the scan outputs, which the RTL ties low
remove_args=()
wire_ports=()
for port in $SCAN_OUTPUTS; do
  remove_args+=(--remove-port "$port")
  wire_ports+=("$port")
done
$SYNTH ref --top "$DESIGN_TOP" "${lib_args[@]}" "${remove_args[@]}" -o "$work/in/ref.v" $RTL_FILES
python3 "$COMMON_DIR/output_to_wire.py" "$NETLIST" "$work/in/net.v" "${wire_ports[@]}"
cp -r "$STAGES_DIR" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(printf "'%s', " ${EQUIV_CLOCKS:-clk} | sed 's/, $//')]
$([ $(echo ${EQUIV_CLOCKS:-clk} | wc -w) -gt 1 ] && echo 'control_rule: off')
hints: ['in/stages']
constants: {$SCAN_ENABLE: 0}
budget_wall_s: $EQUIV_BUDGET
threads: $THREADS
report_json: 'report.json'
JOB

cd "$work"
$EQUIV --config job.yaml
