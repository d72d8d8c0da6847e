#!/usr/bin/env bash
# Four-state reset check in the simulator

set -euo pipefail

# Choose RTL or a netlist
netlist=${1:-}
out=${RESET_XCHECK_OUT:-build/reset_xcheck}
design_file=${DESIGN_FILE:-design.json}
mkdir -p "$out"
models=(model/fakeram_256x128.sv model/fakeram7_128x64.sv model/fakeram7_2048x39.sv)
if [[ -z $netlist ]]; then
    mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
    cells=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    label=rtl
else
    # Reuse the cell models that the scan simulation prepares for every flavour
    # Keep the order of its file list, because only the RVT copies define the
    # primitives that the other flavours use.
    python3 scripts/scan_shift_sim.py prepare --netlist "$netlist" --out "$out/cells_prep" > /dev/null
    mapfile -t cells < <(grep '/cells/' "$out/cells_prep/files.f")
    design=("$netlist")
    label=netlist
fi
files=("${models[@]}" "${cells[@]}" "${design[@]}" tb/reset_xcheck_tb.sv)

# Take the derivative's macros, such as its column count
mapfile -t defines < <(python3 -c 'import json, sys; sys.stdout.write("".join(f"-D{name}={value}\n" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$design_file")

# Run one release order and report
run() {
    local name=$1
    shift
    local log="$out/${label}_$name.log"
    if poppy sim "${defines[@]}" "${files[@]}" --top reset_xcheck_tb --seed 1 -nospecify "$@" > "$log" 2>&1 \
        && grep -q "reset_xcheck: PASS" "$log"; then
        echo "reset_xcheck: $label $name passed"
        return 0
    fi
    grep "reset_xcheck:" "$log" | tail -3 || true
    echo "reset_xcheck: $label $name FAILED, see $log"
    return 1
}

failed=0

# Release each order at the minimum lengths
run core_first +order=0 || failed=1
run axil_first +order=1 || failed=1
run together +order=2 || failed=1

# Skip the reset to see the check fail
if run no_reset +order=2 +core_cycles=0 +axil_cycles=0 > /dev/null; then
    echo "reset_xcheck: $label no_reset passed, so the check can't see an unknown output"
    failed=1
else
    echo "reset_xcheck: $label no_reset failed as it must"
fi

exit $failed
