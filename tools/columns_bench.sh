#!/usr/bin/env bash
# Release 1.5 bench runs at 4,096 and 6,144 columns

set -uo pipefail

# Take the derivative's sources from make d4096-src and release 1.4's from make r14-src unless others are given
derivative_dir=$(realpath -ms "${1:-build/d4096/src}")
release_dir=$(realpath -ms "${2:-build/r14/src}")
cd "$(dirname "$0")/.."
root=$(realpath -s .)
out=build/d4096/bench
mkdir -p "$out"
rm -f "$out"/*.result
parallel=${BENCH_JOBS:-4}

for dir in "$derivative_dir" "$release_dir"; do
    if [[ ! -f $dir/tb/corbina_ht_tb.sv || ! -f $dir/rtl/threshold_tile.sv ]]; then
        echo "columns_bench: no patched sources in $dir, run make d4096-src first"
        echo "columns_bench: FAIL"
        exit 1
    fi
done

# Read the runs and the file lists from the design description
# The flag race check is bound inside the block, so it joins the RTL runs here as in bench.sh.
mapfile -t settings < <(DERIVATIVE="$derivative_dir" python3 - <<'PY'
import json
import os
design = json.load(open("design.json"))
derivative = os.environ["DERIVATIVE"]
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench = design["bench"]
models = ["model/" + name for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv", "fakeram7_2048x39.sv")]
print(bench["top"])
print(" ".join(models + [cells]))
print(" ".join(path.split("/", 1)[1] for path in design["files"]))
print(" ".join([f"{derivative}/{path}" if path.startswith("tb/") else path for path in bench["files"]]
               + [f"{derivative}/tb/flag_race_check.sv"]))
for run in bench["plusargs"]:
    print(run)
PY
)
if (( ${#settings[@]} < 5 )); then
    echo "columns_bench: could not read the runs from design.json"
    echo "columns_bench: FAIL"
    exit 1
fi
top=${settings[0]}
read -r -a common <<< "${settings[1]}"
read -r -a rtl_names <<< "${settings[2]}"
read -r -a bench <<< "${settings[3]}"
runs=("${settings[@]:4}")

# Make a copy of the derivative's RTL whose tile prefetch waits for column 6,136, which a 4,096-column band never reaches
bad_dir=$out/prefetch_6136
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
cp -r "$derivative_dir/rtl" "$bad_dir/"
sed -i "s/if (row_column\[r\] >= COLUMN_BITS'(LAST_GROUP_START)) begin/if (int'(row_column[r]) >= 6136) begin/" \
    "$bad_dir/rtl/threshold_tile.sv"
if ! grep -q "int'(row_column\[r\]) >= 6136" "$bad_dir/rtl/threshold_tile.sv"; then
    echo "columns_bench: could not move the tile prefetch of $bad_dir/rtl/threshold_tile.sv to column 6,136"
    echo "columns_bench: FAIL"
    exit 1
fi
prefetch_run=""
for run in "${runs[@]}"; do
    [[ ${run%% *} == "+test=long_page" ]] && prefetch_run=$run
done
if [[ -z $prefetch_run ]]; then
    echo "columns_bench: no long_page run in design.json"
    echo "columns_bench: FAIL"
    exit 1
fi

# Run one bench run and judge its log
# A pass needs exit 0 and BENCH PASS with no ERROR line. The workload's figure must reach 1.99 pixels per cycle.
# The expected failure must stop at an output mismatch in columns 0 to 7 of a band that continues a page.
run_one() {
    local label=$1 expect=$2 rtl_dir=$3 run=$4
    shift 4
    local name=${run#+test=}
    name=${name// +/_}
    local log="$out/${label}_${name//[^A-Za-z0-9=_]/_}.log"
    local result="${log%.log}.result"
    local files=()
    local status=0
    local start=$SECONDS
    local verdict
    local figure
    local first_error
    read -r -a plusargs <<< "$run"
    for file in "${rtl_names[@]}"; do
        files+=("$rtl_dir/$file")
    done

    rm -f "$log" "$result"
    poppy sim "${common[@]}" "${files[@]}" "${bench[@]}" --top "$top" --seed 1 -nospecify "$@" "${plusargs[@]}" \
        +period_ns=1.25 > "$log" 2>&1 || status=$?
    first_error=$(grep -m 1 "^ERROR" "$log" 2>/dev/null)
    figure=$(grep -m 1 "^FIGURE pixels_per_cycle" "$log" 2>/dev/null)

    if [[ ! -s $log ]]; then
        verdict="FAIL, no log"
    elif [[ $expect == pass ]]; then
        if (( status == 0 )) && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [[ -z $first_error ]]; then
            verdict="passed"
        else
            verdict="FAIL (exit $status): ${first_error:-$(tail -1 "$log")}"
        fi
        if [[ $run == "+test=workload"* && $verdict == passed ]]; then
            if [[ -z $figure ]] || ! awk -v value="${figure##* }" 'BEGIN { exit !(value >= 1.99) }'; then
                verdict="FAIL: ${figure:-no FIGURE pixels_per_cycle}, expected at least 1.99"
            fi
        fi
    else
        if (( status != 0 )) && grep -q "BENCH FAIL" "$log" \
            && [[ $first_error =~ output\ mismatch,\ band\ [1-9][0-9]*\ column\ [0-7]: ]]; then
            verdict="failed as expected: ${first_error#*: }"
        else
            verdict="FAIL, expected a mismatch in columns 0 to 7 (exit $status): ${first_error:-$(tail -1 "$log")}"
        fi
    fi

    echo "$verdict" > "$result"
    echo "columns_bench: $label $run: $verdict, $(( SECONDS - start )) s"
    [[ -n $figure && $expect == pass ]] && grep "^FIGURE" "$log" | sed "s/^/columns_bench: $label /"
    return 0
}

# Start a run once fewer than the allowed number are going
launch() {
    while (( $(jobs -rp | wc -l) >= parallel )); do
        wait -n
    done
    echo "columns_bench: starting $1 $4"
    run_one "$@" &
}

started=$SECONDS
echo "columns_bench: ${#runs[@]} runs at 4,096 columns on ${derivative_dir#$root/}/rtl"
echo "columns_bench: ${#runs[@]} runs at 6,144 columns on ${release_dir#$root/}/rtl with the same bench"
echo "columns_bench: $prefetch_run at 4,096 columns on $bad_dir/rtl, expecting a wrong tile row after a band change"
for run in "${runs[@]}"; do
    launch d4096 pass "$derivative_dir/rtl" "$run" -D CORBINA_HT_COLUMNS=4096
done
for run in "${runs[@]}"; do
    launch r14 pass "$release_dir/rtl" "$run"
done
launch prefetch_6136 fail "$bad_dir/rtl" "$prefetch_run" -D CORBINA_HT_COLUMNS=4096
wait

# Count the verdicts
passed=0
failed=0
for result in "$out"/*.result; do
    if [[ -r $result ]] && grep -qE "^(passed|failed as expected)" "$result"; then
        passed=$(( passed + 1 ))
    else
        failed=$(( failed + 1 ))
        echo "columns_bench: ${result%.result}.log: $(cat "$result" 2>/dev/null || echo "no verdict")"
    fi
done
expected=$(( 2 * ${#runs[@]} + 1 ))
echo "columns_bench: $passed of $expected runs met their expectation, $failed did not, $(( SECONDS - started )) s"
if (( failed != 0 || passed != expected )); then
    echo "columns_bench: FAIL"
    exit 1
fi
echo "columns_bench: PASS"
