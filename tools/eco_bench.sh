#!/usr/bin/env bash
# Release 1.1 bench runs on both RTLs

set -uo pipefail

# Take the patched sources from make eco-src unless another copy is given
source_dir=$(realpath -m "${1:-build/eco/src}")
cd "$(dirname "$0")/.."
out=build/eco/bench
mkdir -p "$out"

if [[ ! -f $source_dir/tb/corbina_ht_tb.sv || ! -d $source_dir/rtl ]]; then
    echo "eco_bench: no patched sources in $source_dir, run make eco-src first"
    echo "eco_bench: FAIL"
    exit 1
fi

# Read the sources and the two changed runs from the design description
mapfile -t settings < <(SOURCE="$source_dir" python3 - <<'PY'
import json
import os
design = json.load(open("design.json"))
source = os.environ["SOURCE"]
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench = design["bench"]
models = ["model/" + name for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv", "fakeram7_2048x39.sv")]
patched_bench = [f"{source}/{path}" if path.startswith("tb/") else path for path in bench["files"]]
print(bench["top"])
print(" ".join(models + [cells]))
print(" ".join(design["files"]))
print(" ".join(f"{source}/{path}" for path in design["files"]))
print(" ".join(patched_bench + [f"{source}/tb/flag_race_check.sv"]))
for run in bench["plusargs"]:
    if run.split()[0] in ("+test=axil_reset", "+test=disable"):
        print(run)
PY
)
if (( ${#settings[@]} != 7 )); then
    echo "eco_bench: could not read the two runs from design.json"
    echo "eco_bench: FAIL"
    exit 1
fi
top=${settings[0]}
read -r -a common <<< "${settings[1]}"
read -r -a release_rtl <<< "${settings[2]}"
read -r -a patched_rtl <<< "${settings[3]}"
read -r -a bench <<< "${settings[4]}"
runs=("${settings[@]:5}")

# Run one bench and hold it to the expected outcome
# A run that neither passes with its sweep judged nor fails in the sweep, such as a crash or a
# compile error, meets no expectation.
failed=0

check() {
    local label=$1 expect=$2 run=$3
    shift 3
    local name=${run%% *}
    local log="$out/${label}_${name#+test=}.log"
    local status=0
    read -r -a plusargs <<< "$run"
    echo "eco_bench: $label $run, expecting $expect"
    rm -f "$log"
    poppy sim "$@" "${bench[@]}" --top "$top" --seed 1 -nospecify "${plusargs[@]}" +period_ns=1.25 > "$log" 2>&1 \
        || status=$?

    local summary
    summary=$(grep -E "sweep: [0-9]+ offsets judged" "$log" 2>/dev/null)
    grep -E "offset [0-9]+: page start" "$log" 2>/dev/null | sed 's/^\[[^]]*\] /    /'
    if [[ -n $summary ]]; then
        echo "   ${summary#*] }"
    fi

    if [[ $expect == pass ]]; then
        if (( status == 0 )) && grep -q "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
            && [[ $summary == *" 0 failed"* ]]; then
            echo "eco_bench: $label $name passed as expected"
            return 0
        fi
    else
        if (( status != 0 )) && grep -q "BENCH FAIL" "$log" && [[ -n $summary && $summary != *" 0 failed"* ]] \
            && grep -qE "offset [0-9]+: page start .*FAIL" "$log"; then
            echo "eco_bench: $label $name failed in the sweep as expected"
            return 0
        fi
    fi
    if grep -qE "^ERROR|BENCH (PASS|FAIL)" "$log" 2>/dev/null; then
        grep -E "^ERROR|BENCH (PASS|FAIL)" "$log" | head -3 | sed 's/^/    /'
    else
        tail -3 "$log" 2>/dev/null | sed 's/^/    /'
    fi
    if [[ $expect == pass ]]; then
        echo "eco_bench: $label $name did not pass (exit $status), see $log"
    else
        echo "eco_bench: $label $name did not fail in the sweep (exit $status), see $log"
    fi
    failed=1
    return 1
}

# Expect release 1.0 to fail the page-start sweeps and the patched RTL to pass them
for run in "${runs[@]}"; do
    check r10 fail "$run" "${common[@]}" "${release_rtl[@]}"
done
for run in "${runs[@]}"; do
    check r11 pass "$run" "${common[@]}" "${patched_rtl[@]}"
done

if (( failed )); then
    echo "eco_bench: FAIL"
    exit 1
fi
echo "eco_bench: PASS"
