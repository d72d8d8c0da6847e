#!/usr/bin/env bash
# Reset bench on release 1.6's RTL and the mended RTL

set -uo pipefail

# Take the mended sources with the patched bench and release 1.6's RTL unless others are given
mended_dir=$(realpath -m "${1:-build/r19/src}")
release_dir=$(realpath -m "${2:-build/r16/src}")
cd "$(dirname "$0")/.."
out=${RESET_BENCH_OUT:-build/r19/reset_bench}

if [[ ! -f $mended_dir/tb/corbina_ht_tb.sv || ! -d $mended_dir/rtl ]] \
    || ! grep -q '"reset_ports":' "$mended_dir/tb/corbina_ht_tb.sv"; then
    echo "reset_bench: no bench with eco/reset_tb.patch in $mended_dir"
    echo "reset_bench: FAIL"
    exit 1
fi
if [[ ! -d $release_dir/rtl ]]; then
    echo "reset_bench: no release 1.6 RTL in $release_dir"
    echo "reset_bench: FAIL"
    exit 1
fi
mkdir -p "$out"

# Read the sources from the design description
# Both runs take the patched bench from the mended folder, so they differ in the RTL alone.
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
               + [f"{mended}/tb/flag_race_check.sv"]))
PY
)
if (( ${#settings[@]} != 5 )); then
    echo "reset_bench: could not read the sources from design.json"
    echo "reset_bench: FAIL"
    exit 1
fi
top=${settings[0]}
read -r -a common <<< "${settings[1]}"
read -r -a release_rtl <<< "${settings[2]}"
read -r -a mended_rtl <<< "${settings[3]}"
read -r -a bench <<< "${settings[4]}"

# Checks that each test must report on release 1.6's RTL
# reset_ports covers the stream ready in core reset and the valids in their resets, window_reset the
# window write cut at the end of the idle wait.
declare -A expected
expected[reset_ports]="s_px_tready in core reset|s_px_tready at power-up|m_pr_tvalid in rst_n|m_pr_tvalid at power-up"
expected[reset_ports]+="|s_axil_rvalid in s_axil_aresetn|s_axil_bvalid in s_axil_aresetn|AXI4-Lite ready in s_axil_aresetn"
expected[reset_ports]+="|s_axil_rvalid at power-up|s_axil_bvalid at power-up|AXI4-Lite ready at power-up"
expected[window_reset]="TABLE0 entry after s_axil_aresetn|TABLE1 entry after s_axil_aresetn|TILE entry after s_axil_aresetn"

# Run one test and hold it to the expected outcome
# A run that ends without the bench's verdict, such as a compile error, meets no expectation.
failed=0

check() {
    local label=$1 expect=$2 test=$3 columns=$4
    shift 4
    local log="$out/${label}_${test}_${columns}.log"
    local status=0
    local start=$SECONDS
    local defines=(-D CORBINA_HT_GRADE=0 -D CORBINA_HT_REVISION=2)
    local error
    local missing=""
    local name
    (( columns == 4096 )) && defines+=(-D CORBINA_HT_COLUMNS=4096)
    echo "reset_bench: +test=$test at $columns columns on the $label RTL, expecting $expect"
    rm -f "$log"
    poppy sim "${defines[@]}" "$@" "${bench[@]}" --top "$top" --seed 1 -nospecify "+test=$test" +period_ns=1.25 \
        > "$log" 2>&1 || status=$?
    error=$(grep -m 1 "^ERROR test=" "$log" 2>/dev/null)
    if [[ $expect == pass ]]; then
        if (( status == 0 )) && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [[ -z $error ]]; then
            echo "reset_bench: $label $test $columns passed as expected, $(( SECONDS - start )) s"
            return 0
        fi
    else
        IFS='|' read -r -a names <<< "${expected[$test]}"
        for name in "${names[@]}"; do
            [[ $error == *"$name"* ]] || missing+=", $name"
        done
        if (( status != 0 )) && grep -q "^BENCH FAIL" "$log" && [[ -n $error && -z $missing ]]; then
            echo "reset_bench: $label $test $columns failed as expected, $(( SECONDS - start )) s"
            grep -o "FAILED .*" "$log" | cut -c 8-220 | sed 's/^/    /'
            return 0
        fi
        [[ -n $missing ]] && echo "    checks not reported: ${missing#, }"
    fi
    grep -E "^ERROR|BENCH (PASS|FAIL)" "$log" | head -3 | cut -c 1-600 | sed 's/^/    /'
    echo "reset_bench: $label $test $columns did not end as expected (exit $status), see $log"
    failed=1
    return 1
}

for test in reset_ports window_reset; do
    for columns in 6144 4096; do
        check release fail "$test" "$columns" "${common[@]}" "${release_rtl[@]}"
        check mended pass "$test" "$columns" "${common[@]}" "${mended_rtl[@]}"
    done
done

if (( failed )); then
    echo "reset_bench: FAIL"
    exit 1
fi
echo "reset_bench: PASS"
