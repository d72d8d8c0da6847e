#!/usr/bin/env bash
# Testbench runs in the four-state simulator

set -euo pipefail

# Take another design description if given, with its logs in a bench folder beside it
design=${1:-design.json}
logs=build
if (( $# > 0 )); then
    logs=$(dirname "$design")/bench
    mkdir -p "$logs"
fi

# Read the runs from the design description
# The flag race check is bound inside the block, which the sign-off bench may not do and a netlist can't
# take, so it is added here for the RTL runs alone.
mapfile -t settings < <(DESIGN="$design" python3 - <<'PY'
import json
import os
design = json.load(open(os.environ["DESIGN"]))
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench = design["bench"]
print(bench["top"])
print(" ".join(["model/" + name for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv", "fakeram7_2048x39.sv")]
               + [cells] + design["files"] + bench["files"] + ["tb/flag_race_check.sv"]))
for run in bench["plusargs"]:
    print(run)
PY
)
top=${settings[0]}
read -r -a files <<< "${settings[1]}"
runs=("${settings[@]:2}")

# Run each one at the core clock period
# The cell file gives the model of the clock gate that the RTL instantiates.
failed=0
for run in "${runs[@]}"; do
    read -r -a plusargs <<< "$run"
    log="$logs/bench_${run//[^A-Za-z0-9=]/_}.log"
    echo "bench: $run"
    if poppy sim "${files[@]}" --top "$top" --seed 1 -nospecify "${plusargs[@]}" +period_ns=1.25 > "$log" 2>&1 \
        && grep -q "BENCH PASS" "$log"; then
        echo "bench: $run passed"
    else
        echo "bench: $run FAILED, see $log"
        failed=1
    fi
done
exit $failed
