#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail
netlist=$1
stages=$2
work=$3
shift 3
sources=("$@")

# Use the real path, since eqcheck refuses paths through a link
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Collect the slow Liberty
source "$(dirname "$0")/libraries.sh"

# Write the reference without the scan outputs
echo "eqcheck: writing the reference from ${#sources[@]} RTL files"
parameter=()
if [[ -n "${PRIMARIES:-}" ]]; then
    parameter=(-G "PRIMARIES=$PRIMARIES")
fi
gatesyn ref --top corbina_ht "${parameter[@]}" $(printf -- "--lib %s " "${libraries[@]}") \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Copy the netlist without the scan outputs
echo "eqcheck: copying $netlist without scan_out"
python3 tools/eqcheck/drop_port.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Let unknowns of the RTL take any value where the reference has them
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck: the reference holds unknowns, so they are taken as don't care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -20
fi

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'corbina_ht'
verilog_design2_top: 'corbina_ht'
liberty_files: [${quoted%, }]
mode: reset
reset: {rst_n: 0, s_axil_aresetn: 0}
reset_cycles: 16
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove
echo "eqcheck: proving $netlist against the RTL in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
    echo "eqcheck: FAIL, exit $status"
    exit 1
fi
echo "eqcheck: PASS"
