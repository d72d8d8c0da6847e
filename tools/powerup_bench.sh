#!/usr/bin/env bash
# Power-up bench on release 1.9's RTL and the mended RTL

set -uo pipefail

# Take the mended sources with the patched bench and release 1.9's RTL unless others are given
mended_dir=$(realpath -m "${1:-build/r110/src}")
release_dir=$(realpath -m "${2:-build/r19/src}")
cd "$(dirname "$0")/.."
out=${POWERUP_BENCH_OUT:-build/r110/powerup_bench}

if [[ ! -f $mended_dir/tb/corbina_ht_tb.sv || ! -f $mended_dir/tb/powerup_start.sv || ! -d $mended_dir/rtl ]] \
    || ! grep -q '"axil_powerup":' "$mended_dir/tb/corbina_ht_tb.sv"; then
    echo "powerup_bench: no bench with eco/powerup_tb.patch in $mended_dir"
    echo "powerup_bench: FAIL"
    exit 1
fi
if [[ ! -d $release_dir/rtl ]]; then
    echo "powerup_bench: no release 1.9 RTL in $release_dir"
    echo "powerup_bench: FAIL"
    exit 1
fi
mkdir -p "$out"

# Read the sources from the design description
# Both runs take the patched bench and the deposited start state from the mended folder, so they differ
# in the RTL alone.
mapfile -t settings < <(MENDED="$mended_dir" RELEASE="$release_dir" python3 - <<'PY'
import json
import os
design = json.load(open("design.json"))
mended = os.environ["MENDED"]
release = os.environ["RELEASE"]
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench = design["bench"]
models = ["model/" + name for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv", "fakeram7_2048x39.sv")]
print(bench["top"])
print(" ".join(models + [cells]))
print(" ".join(f"{release}/{path}" for path in design["files"]))
print(" ".join(f"{mended}/{path}" for path in design["files"]))
print(" ".join([f"{mended}/{path}" if path.startswith("tb/") else path for path in bench["files"]]
               + [f"{mended}/tb/flag_race_check.sv", f"{mended}/tb/powerup_start.sv"]))
PY
)
if (( ${#settings[@]} != 5 )); then
    echo "powerup_bench: could not read the sources from design.json"
    echo "powerup_bench: FAIL"
    exit 1
fi
top=${settings[0]}
read -r -a common <<< "${settings[1]}"
read -r -a release_rtl <<< "${settings[2]}"
read -r -a mended_rtl <<< "${settings[3]}"
read -r -a bench <<< "${settings[4]}"

# Checks that every power-up must report on release 1.9's RTL
# The start state holds a write and a read response and every ready flop at 1, and the first divided
# edge after the release takes both responses.
expected="AXI4-Lite ready before the logic left reset|s_axil_bvalid before a request|s_axil_rvalid before a request"
expected+="|write response taken before a request|read response taken before a request"

# Run one power-up and hold it to the expected outcome
# A run that ends without the bench's verdict, such as a compile error, meets no expectation.
failed=0
runs=0
shown=""

check() {
    local label=$1 expect=$2 seed=$3 columns=$4
    shift 4
    local log="$out/${label}_axil_powerup_${columns}_seed${seed}.log"
    local status=0
    local defines=(-D CORBINA_HT_GRADE=0 -D CORBINA_HT_REVISION=2)
    local error
    local missing=""
    local name
    local order
    (( columns == 4096 )) && defines+=(-D CORBINA_HT_COLUMNS=4096)
    runs=$(( runs + 1 ))
    rm -f "$log"
    poppy sim "${defines[@]}" "$@" "${bench[@]}" --top "$top" --seed 1 -nospecify +test=axil_powerup "+seed=$seed" \
        +period_ns=1.25 > "$log" 2>&1 || status=$?
    error=$(grep -m 1 "^ERROR test=" "$log" 2>/dev/null)
    order=$(grep -m 1 -o "s_axil_aresetn released after .*" "$log" 2>/dev/null)
    if [[ $expect == pass ]]; then
        if (( status == 0 )) && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [[ -z $error ]]; then
            echo "powerup_bench: $label $columns seed $seed passed as expected, $order"
            return 0
        fi
    else
        IFS='|' read -r -a names <<< "$expected"
        for name in "${names[@]}"; do
            [[ $error == *"$name"* ]] || missing+=", $name"
        done
        if (( status != 0 )) && grep -q "^BENCH FAIL" "$log" && [[ -n $error && -z $missing ]]; then
            echo "powerup_bench: $label $columns seed $seed failed as expected, $order"
            if [[ $shown != *" $columns"* ]]; then
                grep -o "FAILED .*" "$log" | cut -c 8-220 | sed 's/^/    /'
                shown+=" $columns"
            fi
            return 0
        fi
        [[ -n $missing ]] && echo "    checks not reported: ${missing#, }"
    fi
    grep -E "^ERROR|BENCH (PASS|FAIL)|: error: " "$log" | head -3 | cut -c 1-600 | sed 's/^/    /'
    echo "powerup_bench: $label $columns seed $seed did not end as expected (exit $status), see $log"
    failed=1
    return 1
}

# Sweep every release order at both column counts
# Seeds 0 to 20 release s_axil_aresetn after 8 to 10 cycles and rst_n from three cycles before it to
# three cycles after it, each pair once.
start=$SECONDS
for columns in 6144 4096; do
    echo "powerup_bench: axil_powerup from the deposited start at $columns columns, seeds 0 to 20"
    for seed in $(seq 0 20); do
        check release fail "$seed" "$columns" "${common[@]}" "${release_rtl[@]}"
        check mended pass "$seed" "$columns" "${common[@]}" "${mended_rtl[@]}"
    done
done
echo "powerup_bench: $runs runs in $(( SECONDS - start )) s"

if (( failed )); then
    echo "powerup_bench: FAIL"
    exit 1
fi
echo "powerup_bench: PASS"
