#!/usr/bin/env bash
# Memory BIST on a netlist in the simulator

set -euo pipefail

usage="usage: tools/bist_netlist.sh [--out DIR] [--threads N] [--or-writes MACRO] [NETLIST]"

# Read the options
netlist=build/flow/6_final.v
out=build/bist_netlist
threads=4
or_writes=
while (( $# > 0 )); do
    case $1 in
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --or-writes) or_writes=$2; shift 2 ;;
        -h|--help) echo "$usage"; exit 0 ;;
        -*) echo "$usage" >&2; exit 2 ;;
        *) netlist=$1; shift ;;
    esac
done

fail() {
    echo "bist_netlist: $1"
    echo "bist_netlist: FAIL"
    exit 1
}

if [[ ! -f $netlist ]] || ! grep -q "^module corbina_ht\b" "$netlist"; then
    fail "no module corbina_ht in $netlist"
fi
mkdir -p "$out"
echo "bist_netlist: netlist $netlist"

# Take the project's memory models
# With --or-writes, one of them is swapped for a copy that ORs each write into
# the old word, as the kit's models do. March C- must then fail on that macro.
models=(model/fakeram_256x128.sv model/fakeram7_128x64.sv model/fakeram7_2048x39.sv)
if [[ -n $or_writes ]]; then
    source_model=model/$or_writes.sv
    [[ -f $source_model ]] || fail "no memory model $source_model"
    bad_model=$out/${or_writes}_or_writes.sv
    sed 's/storage\[addr_in\] <= wd_in;/storage[addr_in] <= wd_in | storage[addr_in];/' "$source_model" > "$bad_model"
    cmp -s "$source_model" "$bad_model" && fail "could not make the write of $source_model an OR"
    for i in "${!models[@]}"; do
        [[ ${models[$i]} == "$source_model" ]] && models[$i]=$bad_model
    done
    echo "bist_netlist: $or_writes replaced by a model that ORs its writes"
fi

# Reuse the cell models that the scan simulation prepares for every flavour
# Keep the order of its file list, because only the RVT copies define the
# primitives that the other flavours use.
python3 scripts/scan_shift_sim.py prepare --netlist "$netlist" --out "$out/cells_prep" > /dev/null
mapfile -t cells < <(grep '/cells/' "$out/cells_prep/files.f")
(( ${#cells[@]} == 15 )) || fail "expected 15 cell model files, found ${#cells[@]}"

# Run the bench's BIST test
# The bench holds scan_en, scan_mode and scan_in at 0, so the stitched chains
# stay in functional mode throughout.
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
files=("${models[@]}" "${cells[@]}" "$netlist" "${bench[@]}")
log=$out/bist.log
echo "bist_netlist: simulating +test=bist on $threads threads, log in $log"
start=$SECONDS
set +e
poppy sim "${files[@]}" --top corbina_ht_tb --seed 1 -nospecify --timescale 1ns/1ps --threads "$threads" \
    +test=bist +period_ns=1.25 2>&1 | tee "$log" | sed -u -n 's/^\[\([^]]*\)\] bist: /bist_netlist: \1: /p'
status=${PIPESTATUS[0]}
set -e
elapsed=$(( SECONDS - start ))
echo "bist_netlist: simulator exited with $status after $elapsed s"

# Judge the BIST status and the bench's verdict
value=$(sed -n 's/.*bist: BIST_STATUS \([0-9a-fA-F]*\) after.*/\1/p' "$log" | tail -1)
[[ -n $value ]] || fail "the bench never saw BIST_STATUS.DONE"
value=$(( 16#$value ))
done_bit=$(( value & 1 ))
pass_bit=$(( (value >> 1) & 1 ))
fail_bits=$(( (value >> 16) & 0xFFF ))
echo "bist_netlist: BIST_STATUS DONE $done_bit PASS $pass_bit FAIL 0x$(printf %03x $fail_bits)"
names=(table0 table1 tile line0 line1 line2 line3 line4 line5 line6 line7 line8)
for macro in "${!names[@]}"; do
    if (( (fail_bits >> macro) & 1 )); then
        echo "bist_netlist: macro ${names[$macro]} failed March C-"
    fi
done

if grep -q "BENCH FAIL" "$log"; then
    grep -m 1 "^ERROR" "$log" || true
    fail "the bench failed"
fi
(( status == 0 )) || fail "the simulator exited with $status"
grep -q "^BENCH PASS" "$log" || fail "no BENCH PASS in $log"
(( done_bit == 1 && pass_bit == 1 && fail_bits == 0 )) || fail "BIST did not pass on all twelve macros"
echo "bist_netlist: PASS, DONE and PASS with no FAIL bit on all twelve macros, then a page streamed, $elapsed s"
