#!/usr/bin/env bash
# Release 1.3 ID bench on both RTLs

set -uo pipefail

# Take the revision's sources from make metal-src unless another copy is given
metal_dir=$(realpath -m "${1:-build/metal/src}")
release_dir=$(realpath -m "${2:-build/eco/src}")
cd "$(dirname "$0")/.."
out=build/metal/bench
mkdir -p "$out"

for dir in "$metal_dir" "$release_dir"; do
    if [[ ! -f $dir/tb/corbina_ht_tb.sv || ! -d $dir/rtl ]]; then
        echo "metal_bench: no patched sources in $dir, run make metal-src first"
        echo "metal_bench: FAIL"
        exit 1
    fi
done

# Read the sources and the register run from the design description
mapfile -t settings < <(METAL="$metal_dir" RELEASE="$release_dir" python3 - <<'PY'
import json
import os
design = json.load(open("design.json"))
metal = os.environ["METAL"]
release = os.environ["RELEASE"]
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench = design["bench"]
models = ["model/" + name for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv", "fakeram7_2048x39.sv")]
print(bench["top"])
print(" ".join(models + [cells]))
print(" ".join(f"{release}/{path}" for path in design["files"]))
print(" ".join(f"{metal}/{path}" for path in design["files"]))
print(" ".join(f"{metal}/{path}" if path.startswith("tb/") else path for path in bench["files"]))
runs = [run for run in bench["plusargs"] if run.split()[0] == "+test=registers"]
print(runs[0] if runs else "")
PY
)
if (( ${#settings[@]} != 6 )) || [[ -z ${settings[5]} ]]; then
    echo "metal_bench: could not read the register run from design.json"
    echo "metal_bench: FAIL"
    exit 1
fi
top=${settings[0]}
read -r -a common <<< "${settings[1]}"
read -r -a release_rtl <<< "${settings[2]}"
read -r -a metal_rtl <<< "${settings[3]}"
read -r -a bench <<< "${settings[4]}"
read -r -a plusargs <<< "${settings[5]}"

# Run the revision's bench and hold it to the expected outcome
# A run that ends without the bench's verdict, such as a compile error, meets
# no expectation.
failed=0

check() {
    local label=$1 expect=$2
    shift 2
    local log="$out/${label}_registers.log"
    local status=0
    echo "metal_bench: revision bench on the $label RTL, ${plusargs[*]}, expecting $expect"
    rm -f "$log"
    poppy sim "$@" "${bench[@]}" --top "$top" --seed 1 -nospecify "${plusargs[@]}" +period_ns=1.111 > "$log" 2>&1 \
        || status=$?
    grep -E "ID (reads|[0-9a-f]{8})" "$log" | head -2 | sed 's/^/    /'
    if [[ $expect == pass ]]; then
        if (( status == 0 )) && grep -q "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
            && grep -q "ID 48541110" "$log"; then
            echo "metal_bench: $label passed as expected"
            return 0
        fi
    else
        if (( status != 0 )) && grep -q "BENCH FAIL" "$log" && grep -q "ID reads 48540010" "$log"; then
            echo "metal_bench: $label failed on ID as expected"
            return 0
        fi
    fi
    grep -E "^ERROR|BENCH (PASS|FAIL)" "$log" | head -3 | sed 's/^/    /'
    echo "metal_bench: $label did not end as expected (exit $status), see $log"
    failed=1
    return 1
}

check release fail "${common[@]}" "${release_rtl[@]}"
check revision pass "${common[@]}" "${metal_rtl[@]}"

if (( failed )); then
    echo "metal_bench: FAIL"
    exit 1
fi
echo "metal_bench: PASS"
