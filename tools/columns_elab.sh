#!/usr/bin/env bash
# Elaboration of the RTL at each column count

set -uo pipefail
if (( $# != 2 )); then
    echo "usage: $0 RTL_FOLDER WORK_FOLDER" >&2
    exit 1
fi
rtl=$1
work=$2
mkdir -p "$work"
sources=("$rtl"/*.sv)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=(model/fakeram_256x128.sv model/fakeram7_128x64.sv model/fakeram7_2048x39.sv)
message="only 4096 and 6144 are supported"

# Name the clock gate and the macros for synthesis
libraries=(--lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for macro in fakeram_256x128 fakeram7_128x64 fakeram7_2048x39; do
    libraries+=(--lib "$lib_dir/$macro.lib")
done

# Elaborate one column count in one tool
# Verilator reports an elaboration $fatal as a warning, so that one is made an
# error; its other warnings are printed and stop nothing.
elaborate() {
    local tool=$1
    local columns=$2
    case $tool in
        synthesis)
            gatesyn elab --top corbina_ht "${libraries[@]}" -D CORBINA_HT_COLUMNS="$columns" \
                -o "$work/elab_$columns.v" "${sources[@]}"
            ;;
        simulator)
            poppy elab "${models[@]}" "$cells" "${sources[@]}" --top corbina_ht -D CORBINA_HT_COLUMNS="$columns"
            ;;
        verilator)
            verilator --lint-only --top-module corbina_ht -Wno-fatal -Werror-USERFATAL -Wno-SPECIFYIGN \
                -Wno-TIMESCALEMOD -v "$cells" $(printf -- "-v %s " "${models[@]}") \
                -DCORBINA_HT_COLUMNS="$columns" "${sources[@]}"
            ;;
    esac
}

# Expect 4,096 and 6,144 to elaborate and any other value to stop
failed=0
for columns in 6144 4096 2048; do
    for tool in synthesis simulator verilator; do
        log="$work/${tool}_$columns.log"
        elaborate "$tool" "$columns" > "$log" 2>&1
        status=$?
        if [[ $columns == 6144 || $columns == 4096 ]]; then
            if (( status == 0 )); then
                echo "columns_elab: $tool at $columns columns elaborates, as expected"
            else
                echo "columns_elab: FAIL, $tool at $columns columns stopped with exit $status, see $log"
                failed=1
            fi
        elif (( status != 0 )) && grep -q "$message" "$log"; then
            echo "columns_elab: $tool at $columns columns stops, as expected:"
            grep -m 1 "$message" "$log" | sed 's/^/    /'
        else
            echo "columns_elab: FAIL, $tool at $columns columns gave exit $status without the column check, see $log"
            failed=1
        fi
    done
done

if (( failed )); then
    echo "columns_elab: FAIL"
    exit 1
fi
echo "columns_elab: PASS"
