#!/usr/bin/env bash
# Equivalence of two RTL versions

set -euo pipefail
if (( $# < 3 || $# > 4 )); then
    echo "usage: $0 REFERENCE_RTL_FOLDER CANDIDATE_RTL_FOLDER WORK_FOLDER [\"NAME=VALUE ..\"]" >&2
    exit 1
fi
golden_rtl=$1
candidate_rtl=$2
work=$3

# Check the macros
# Both versions and the netlist are read with the same macros, such as
# CORBINA_HT_COLUMNS=4096. None given means the RTL's defaults.
read -r -a defines <<< "${4:-}"
for define in "${defines[@]}"; do
    if [[ ! $define =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]]; then
        echo "rtl_equal: FAIL, '$define' is not NAME=VALUE" >&2
        exit 1
    fi
done
define_flags=()
for define in "${defines[@]}"; do
    define_flags+=(-D "$define")
done
if (( ${#defines[@]} )); then
    setting="with ${defines[*]}"
else
    setting="at its defaults"
fi

# Use the real path, since eqcheck refuses paths through a link
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/synth" "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/in"

# Collect the slow Liberty
source "$(dirname "$0")/libraries.sh"

# Build the candidate
# The checker takes word-level logic on the golden side alone, so the two
# versions are each proved against this one netlist.
echo "rtl_equal: synthesizing $candidate_rtl $setting"
synth_env=(env -u SYNTH_DEFINES)
if (( ${#defines[@]} )); then
    synth_env=(env SYNTH_DEFINES="${defines[*]}")
fi
"${synth_env[@]}" gatesyn tools/synth.tcl "$work/synth" "" "$candidate_rtl"/*.sv > "$work/synth.log" 2>&1 || {
    echo "rtl_equal: FAIL, synthesis of $candidate_rtl stopped, see $work/synth.log"
    exit 1
}
cp "$work/synth/1_synth.v" "$work/in/net.v"
cp -r "$work/synth/1_synth_stages" "$work/in/stages"

# Write a reference of each version
# The memories stay black boxes, so they are compared at their pins.
for side in golden candidate; do
    if [[ $side == golden ]]; then
        folder=$golden_rtl
    else
        folder=$candidate_rtl
    fi
    sources=("$folder"/*.sv)
    echo "rtl_equal: writing the $side reference from ${#sources[@]} files in $folder $setting"
    gatesyn ref --top corbina_ht "${define_flags[@]}" $(printf -- "--lib %s " "${libraries[@]}") \
        --findings "$work/in/$side.findings" -o "$work/in/$side.v" "${sources[@]}"
done

# Check that both versions have the same black boxes
if ! cmp -s "$work/in/golden.v.boxes" "$work/in/candidate.v.boxes"; then
    echo "rtl_equal: FAIL, the two versions have different black boxes"
    diff "$work/in/golden.v.boxes" "$work/in/candidate.v.boxes" | head -20
    exit 1
fi

# Prove each reference against the netlist
# Only exit 0 is a proof: 1 is a difference, and 2 is no answer.
quoted=$(printf "'%s', " "${libraries[@]}")
cd "$work"
failed=0
for side in golden candidate; do
    golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "in/$side.findings"; then
        golden_x=dont_care
        echo "rtl_equal: the $side reference holds unknowns, so they are taken as don't care:"
        grep -E '^(x|undriven|full_case|parallel_case)\b' "in/$side.findings" | head -20
    fi

    cat > "$side.yaml" <<JOB
input_paths:
  - ['in/$side.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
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
report_json: '$side.json'
log_file: '$side.log'
JOB

    # Scan is added after synthesis, so the proofs cover the functional mode
    # alone, as sign-off's do.
    echo "rtl_equal: proving the $side reference against the netlist, golden_x: $golden_x, constants: scan_en 0, scan_mode 0"
    status=0
    start=$SECONDS
    eqcheck --config "$side.yaml" || status=$?
    echo "rtl_equal: the $side proof took $(( SECONDS - start )) s"

    # Quote the verdict and its assumptions
    grep -q 'Verdict:' "$side.log" || echo "rtl_equal: no verdict in $side.log"
    python3 - "$side.json" <<'REPORT' || echo "rtl_equal: $side.json can't be read"
import json, sys
report = json.load(open(sys.argv[1]))
for assumption in report.get("assumes", []):
    print(f"rtl_equal:   assumes {assumption}")
for difference in report.get("comparison", {}).get("differences", [])[:8]:
    print(f"rtl_equal:   differs at {difference.get('golden')} after {difference.get('frames')} frames")
REPORT

    if [[ $status -ne 0 ]]; then
        echo "rtl_equal: the $side reference FAILED, exit $status"
        failed=1
    else
        echo "rtl_equal: the $side reference is equal to the netlist"
    fi
done

if (( failed )); then
    echo "rtl_equal: FAIL"
    exit 1
fi
echo "rtl_equal: PASS, $candidate_rtl is equal to $golden_rtl $setting"
