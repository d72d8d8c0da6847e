#!/usr/bin/env bash
# Macro clock check in the simulator

set -euo pipefail

usage="usage: tools/macro_clock.sh --design FILE --macros N --out DIR [--gated 0|1] [--period NS] [--netlist FILE]
  [--threads N] [--force MACRO=VALUE] [--expect-miss MACRO:CLAUSES]... [--expect-count-miss] [--cut-at NS]"

# Read the options
design_file=design.json
netlist=
out=
macros=
gated=0
period=
threads=1
force=
cut_at=
expect=()
while (( $# > 0 )); do
    case $1 in
        --design) design_file=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --macros) macros=$2; shift 2 ;;
        --gated) gated=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --force) force=$2; shift 2 ;;
        --expect-miss) expect+=(--expect-miss "$2"); shift 2 ;;
        --expect-count-miss) expect+=(--expect-count-miss); shift ;;
        --cut-at) cut_at=$2; expect+=(--expect-cut); shift 2 ;;
        -h|--help) echo "$usage"; exit 0 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

fail() {
    echo "macro_clock: $1"
    echo "macro_clock: FAIL"
    exit 1
}

[[ -n $out && -n $macros ]] || { echo "$usage" >&2; exit 2; }
[[ $gated == 0 || $gated == 1 ]] || fail "--gated takes 0 or 1, not $gated"
[[ -f $design_file ]] || fail "no design file $design_file"
label=rtl
[[ -n $netlist ]] && label=netlist
echo "macro_clock: $label of $design_file${netlist:+, netlist $netlist}, $macros macros expected, gated $gated"

# Take the period from the design file, and refuse one that differs
design_period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file")
if [[ -n $period ]] && ! python3 -c 'import sys; sys.exit(abs(float(sys.argv[1]) - float(sys.argv[2])) > 1e-6)' "$period" "$design_period"; then
    fail "period $period ns differs from the design file's $design_period ns"
fi
period=$design_period

# Write the sources, the probes and any held pin
mkdir -p "$out"
rm -f "$out/files.f" "$out/sim.log" "$out/macro_clock_bind.sv" "$out/macro_clock_force.svh"
prepare=(python3 scripts/macro_clock_sim.py prepare --design "$design_file" --out "$out")
[[ -n $netlist ]] && prepare+=(--netlist "$netlist")
[[ -n $force ]] && prepare+=(--force "$force")
"${prepare[@]}" || fail "could not prepare the sources"

# Run the bench
# A cut run stops the simulator early, and must then give no verdict.
log=$out/sim.log
run=(poppy sim -f "$out/files.f" --top macro_clock_sim --seed 1 -nospecify --timescale 1ns/1ps --threads "$threads"
     +period_ns="$period" +macros="$macros" +gated="$gated")
[[ -n $cut_at ]] && run+=(-timeout "$cut_at")
echo "macro_clock: simulating on $threads thread(s), log in $log"
start=$SECONDS
set +e
"${run[@]}" 2>&1 | tee "$log" | grep --line-buffered "^macro_clock: "
status=${PIPESTATUS[0]}
set -e
echo "macro_clock: simulator exited with $status after $(( SECONDS - start )) s"

# Judge the table
python3 scripts/macro_clock_sim.py check --macros "$macros" --gated "$gated" --status "$status" "${expect[@]}" "$log"
