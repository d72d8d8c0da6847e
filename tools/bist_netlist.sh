#!/usr/bin/env bash
# Memory BIST on a netlist in the simulator

set -euo pipefail

usage="usage: tools/bist_netlist.sh [--out DIR] [--threads N] [--or-writes MACRO] [NETLIST]"

# Read the options
netlist=build/flow/7_eco.v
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
# The copy starts from zeros, so that the table and tile loads ahead of the
# BIST keep their data. From unknown contents an OR stays unknown, and the
# bench would stop at the first band instead of reaching the BIST.
models=(model/fakeram_256x128.sv model/fakeram7_128x64.sv model/fakeram7_2048x39.sv)
if [[ -n $or_writes ]]; then
    source_model=model/$or_writes.sv
    [[ -f $source_model ]] || fail "no memory model $source_model"
    bad_model=$out/${or_writes}_or_writes.sv
    sed -e 's/storage\[addr_in\] <= wd_in;/storage[addr_in] <= wd_in | storage[addr_in];/' \
        -e "s/^\( *logic \[[0-9]*:0\] storage \[[0-9]*\]\);/\1 = '{default: '0};/" "$source_model" > "$bad_model"
    grep -q "storage\[addr_in\] <= wd_in | storage\[addr_in\];" "$bad_model" || fail "could not make the write of $source_model an OR"
    grep -q "storage \[[0-9]*\] = '{default: '0};" "$bad_model" || fail "could not clear the storage of $source_model"
    for i in "${!models[@]}"; do
        [[ ${models[$i]} == "$source_model" ]] && models[$i]=$bad_model
    done
    echo "bist_netlist: $or_writes replaced by a model that ORs its writes into contents cleared to zero"
fi

# Reuse the cell models that the scan simulation prepares for every flavour
# Keep the order of its file list, because only the RVT copies define the
# primitives that the other flavours use.
python3 scripts/scan_shift_sim.py prepare --netlist "$netlist" --out "$out/cells_prep" > /dev/null
mapfile -t cells < <(grep '/cells/' "$out/cells_prep/files.f")
(( ${#cells[@]} == 15 )) || fail "expected 15 cell model files, found ${#cells[@]}"

# Run the bench's BIST test
# The bench holds scan_en, scan_mode and scan_in at 0, so the stitched chains
# stay in functional mode throughout. A patched release gives its own bench
# through DESIGN_FILE, since the bench checks ID.
design_file=${DESIGN_FILE:-design.json}
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
(( ${#bench[@]} > 0 )) || fail "no bench files in $design_file"

# Take the derivative's macros, such as its column count, for the bench
mapfile -t defines < <(python3 -c 'import json, sys; sys.stdout.write("".join(f"-D{name}={value}\n" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$design_file")
(( ${#defines[@]} == 0 )) || echo "bist_netlist: bench defines ${defines[*]}"
files=("${models[@]}" "${cells[@]}" "$netlist" "${bench[@]}")
log=$out/bist.log
echo "bist_netlist: simulating +test=bist on $threads threads, log in $log"
start=$SECONDS
set +e
poppy sim "${defines[@]}" "${files[@]}" --top corbina_ht_tb --seed 1 -nospecify --timescale 1ns/1ps --threads "$threads" \
    +test=bist +period_ns="${BIST_PERIOD_NS:-1.25}" 2>&1 | tee "$log" | sed -u -n 's/^\[\([^]]*\)\] bist: /bist_netlist: \1: /p'
status=${PIPESTATUS[0]}
set -e
elapsed=$(( SECONDS - start ))
echo "bist_netlist: simulator exited with $status after $elapsed s"

# Read the BIST status and its time
line=$(grep -E "bist: BIST_STATUS [0-9a-fA-F]+ after [0-9]+ cycles, DONE still clear at [0-9]+" "$log" | tail -1 || true)
[[ -n $line ]] || fail "no BIST_STATUS with DONE in $log"
read -r value cycles clear_at < <(sed -E 's/.*BIST_STATUS ([0-9a-fA-F]+) after ([0-9]+) cycles, DONE still clear at ([0-9]+).*/\1 \2 \3/' <<< "$line")
value=$(( 16#$value ))
done_bit=$(( value & 1 ))
pass_bit=$(( (value >> 1) & 1 ))
fail_bits=$(( (value >> 16) & 0xFFF ))
echo "bist_netlist: BIST_STATUS 0x$(printf %08x $value), DONE $done_bit PASS $pass_bit FAIL 0x$(printf %03x $fail_bits)"
echo "bist_netlist: DONE rose after the poll at $clear_at and by the poll at $cycles clk cycles from the START response"

# Decode FAIL for each macro, from bit 16 up
# The 4,096-column derivative has no bank 2, whose bits must read 0.
macros=(u_core.u_lane0.u_table.u_macro u_core.u_lane1.u_table.u_macro u_core.u_tile.u_tile.u_macro)
masters=(fakeram_256x128 fakeram_256x128 fakeram7_128x64)
for bank in 0 1 2; do
    for slice in 0 1 2; do
        macros+=("u_core.u_error_line.g_bank[$bank].g_slice[$slice].u_sram.u_macro")
        masters+=(fakeram7_2048x39)
    done
done
grep -qF "fakeram7_2048x39 \\u_core.u_error_line.g_bank[2]" "$netlist" && present=12 || present=9
echo "bist_netlist: $present macros in the netlist"
expected=0
count=0
for bit in "${!macros[@]}"; do
    if (( bit >= present )); then
        if grep -qF "\\${macros[$bit]} " "$netlist"; then
            fail "${macros[$bit]} is in $netlist beside the other $present"
        fi
        (( (fail_bits >> bit) & 1 )) && fail "FAIL bit $(( bit + 16 )) of the absent ${macros[$bit]} is set" || true
        printf "bist_netlist: FAIL bit %d  %-16s  %-4s  %s\n" $(( bit + 16 )) "absent" "0" "${macros[$bit]}"
        continue
    fi
    grep -qF "${masters[$bit]} \\${macros[$bit]} " "$netlist" || fail "no ${masters[$bit]} ${macros[$bit]} in $netlist"
    if [[ ${masters[$bit]} == "$or_writes" ]]; then
        expected=$(( expected | 1 << bit ))
        count=$(( count + 1 ))
    fi
    verdict=pass
    (( (fail_bits >> bit) & 1 )) && verdict=FAIL || true
    printf "bist_netlist: FAIL bit %d  %-16s  %-4s  %s\n" $(( bit + 16 )) "${masters[$bit]}" "$verdict" "${macros[$bit]}"
done

# Judge a run with an OR-write model
# March C- must fail on every macro of that type and on no other, and the
# bench must stop at the BIST status and nowhere before it.
if [[ -n $or_writes ]]; then
    first_error=$(grep -m 1 "^ERROR" "$log" || true)
    echo "bist_netlist: expected FAIL 0x$(printf %03x $expected), every $or_writes and no other macro"
    [[ $first_error == *"BIST_STATUS"*"expected DONE and PASS with no FAIL bit"* ]] || fail "the bench did not stop at the BIST status: ${first_error:-no ERROR line}"
    (( status == 1 )) || fail "the simulator exited with $status"
    (( done_bit == 1 && pass_bit == 0 )) || fail "DONE $done_bit PASS $pass_bit, expected DONE 1 PASS 0"
    (( fail_bits == expected )) || fail "FAIL 0x$(printf %03x $fail_bits) is not exactly the $or_writes macros"
    echo "bist_netlist: PASS, March C- failed on every $or_writes macro ($count of $present) and on no other, $elapsed s"
    exit 0
fi

# Judge a clean run
if grep -q "BENCH FAIL" "$log"; then
    grep -m 1 "^ERROR" "$log" || true
    fail "the bench failed"
fi
(( status == 0 )) || fail "the simulator exited with $status"
grep -q "^BENCH PASS" "$log" || fail "no BENCH PASS in $log"
(( done_bit == 1 && pass_bit == 1 && fail_bits == 0 )) || fail "BIST did not pass on all $present macros"
echo "bist_netlist: PASS, DONE and PASS with no FAIL bit on all $present macros, then a page streamed, $elapsed s"
