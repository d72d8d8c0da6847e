#!/bin/bash
# AXI4-Lite reset gate proof

set -u -o pipefail

say() {
  echo "prove_axil_reset: $*"
}

fail() {
  say "$*"
  echo "axil_reset_proof: FAIL"
  exit 1
}

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_DIR OUT_DIR" >&2
  echo "axil_reset_proof: FAIL"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
formal=$root/formal
out=$2
limit=300

# Find the RTL
rtl=$1/rtl
if [ ! -d "$rtl" ]; then
  rtl=$1
fi
for file in reset_sync.sv clock_gate.sv clock_divider.sv axil_regs.sv corbina_ht.sv; do
  [ -f "$rtl/$file" ] || fail "no $file in $rtl"
done
for file in axil_reset_gate.sv axil_reset_gate.sby icg_cell.sv; do
  [ -f "$formal/$file" ] || fail "no $file in $formal"
done
for tool in sby yosys yosys-abc yosys-smtbmc timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
say "RTL from $rtl"

# Hold the proof's output gates to the top's
for port in awready wready bvalid arready rvalid; do
  gate="assign s_axil_$port = axil_$port && s_axil_aresetn && !axil_reset;"
  grep -Fq "$gate" "$rtl/corbina_ht.sv" || fail "corbina_ht.sv has no line '$gate'"
  grep -Fq "$gate" "$formal/axil_reset_gate.sv" || fail "axil_reset_gate.sv has no line '$gate'"
done
say "the five gates of corbina_ht.sv match the proof's"

# Hold the proof's instances to the top's
# Each entry names an instance and one of its connections, as .PORT(SIGNAL).
connections=(
  "u_reset_core .clk(clk)"
  "u_reset_core .reset_n_async(rst_n)"
  "u_reset_core .reset(core_reset)"
  "u_reset_axil .clk(clk)"
  "u_reset_axil .reset_n_async(s_axil_aresetn)"
  "u_reset_axil .reset(axil_reset_synced)"
  "u_clock_divider .clk(clk)"
  "u_clock_divider .core_reset(core_reset)"
  "u_clock_divider .axil_reset_synced(axil_reset_synced)"
  "u_clock_divider .scan_mode(scan_mode)"
  "u_clock_divider .axil_clk(axil_clk)"
  "u_clock_divider .axil_reset(axil_reset)"
  "u_axil_regs .axil_clk(axil_clk)"
  "u_axil_regs .reset(axil_reset)"
  "u_axil_regs .s_axil_awready(axil_awready)"
  "u_axil_regs .s_axil_wready(axil_wready)"
  "u_axil_regs .s_axil_bvalid(axil_bvalid)"
  "u_axil_regs .s_axil_arready(axil_arready)"
  "u_axil_regs .s_axil_rvalid(axil_rvalid)"
)

instance_lines() {
  awk -v name="$2" '$0 ~ "(^|[ )])" name " [(]" {inside = 1} inside {print} inside && /[)];/ {exit}' "$1" \
    | tr -d ' \t' | sed 's/,$//'
}

for entry in "${connections[@]}"; do
  read -r instance connection <<< "$entry"
  for file in "$rtl/corbina_ht.sv" "$formal/axil_reset_gate.sv"; do
    instance_lines "$file" "$instance" | grep -Fxq "$connection" \
      || fail "$(basename "$file") has no connection $connection on $instance"
  done
done
say "the ${#connections[@]} connections of the reset, divider and register instances match the proof's"

# Copy the sources of one run
stage() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$formal/axil_reset_gate.sby" "$formal/axil_reset_gate.sv" "$formal/icg_cell.sv" "$dir/"
  cp "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/clock_divider.sv" "$rtl/axil_regs.sv" "$dir/"
}

# Run one task and leave its verdict, sby exit code and seconds in TASK.result
run_task() {
  local dir=$1
  local task=$2
  local start=$SECONDS
  local code=0
  local verdict
  (cd "$dir" && timeout --kill-after=10 "$limit" sby -f -d "$task" axil_reset_gate.sby "$task") > "$dir/$task.log" 2>&1 || code=$?
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    verdict=TIMEOUT
  elif [ -f "$dir/$task/status" ]; then
    verdict=$(awk '{print $1; exit}' "$dir/$task/status")
  else
    verdict=ERROR
  fi
  if [ "$verdict" = PASS ] && [ "$code" -ne 0 ]; then
    verdict=ERROR
  fi
  echo "$verdict $code $((SECONDS - start))" > "$dir/$task.result"
}

# Print the verdict of one finished task and leave it in verdict
report_task() {
  local dir=$1
  local task=$2
  local label=$3
  verdict=ERROR
  code=none
  seconds=0
  if [ -f "$dir/$task.result" ]; then
    read -r verdict code seconds < "$dir/$task.result"
  fi
  say "$label: $verdict (sby exit $code, ${seconds} s), log $dir/$task.log"
  grep -E "failed assertion|Reached cover statement|Unreached cover statement|DONE" "$dir/$task.log" \
    | sed 's/^SBY *[0-9:]* //; s/engine_0: ## *[0-9:]* *//; s/^/  /'
}

mkdir -p "$out" || fail "can't make $out"
result=0

# Prove the divider as it is
good=$out/good
stage "$good"
say "proving on $rtl"
run_task "$good" prove
report_task "$good" prove prove
if [ "$verdict" != PASS ]; then
  result=1
fi

# Reach the reset cases
say "covering the reset cases on $rtl"
run_task "$good" cover
report_task "$good" cover cover
if [ "$verdict" != PASS ]; then
  result=1
fi

# Make the bad dividers
# The first releases axil_reset on any clk edge, the second on the first
# divided edge after the synchronized release. Both let axil_reset fall while
# a handshake flop still holds its power-up value behind s_axil_aresetn high.
bad_any_edge=$out/bad_any_edge
stage "$bad_any_edge"
sed -i 's/^\(\s*\)end else if (toggle) begin$/\1end else begin/' "$bad_any_edge/clock_divider.sv"
bad_first_edge=$out/bad_first_edge
stage "$bad_first_edge"
sed -i "s/^\(\s*\)axil_reset <= ~edge_seen;\$/\1axil_reset <= 1'b0;/" "$bad_first_edge/clock_divider.sv"
for dir in "$bad_any_edge" "$bad_first_edge"; do
  if cmp -s "$rtl/clock_divider.sv" "$dir/clock_divider.sv"; then
    fail "the release of axil_reset in clock_divider.sv was not found, so $(basename "$dir") was not made"
  fi
done
say "bad_any_edge: the release ignores the toggle"
diff "$rtl/clock_divider.sv" "$bad_any_edge/clock_divider.sv" | sed 's/^/  /'
say "bad_first_edge: the release ignores edge_seen"
diff "$rtl/clock_divider.sv" "$bad_first_edge/clock_divider.sv" | sed 's/^/  /'

# Prove both bad dividers side by side
# Each must fail the false-path assertions alone, and the whole set as well.
say "proving the bad dividers, four runs in parallel"
pids=()
for dir in "$bad_any_edge" "$bad_first_edge"; do
  for task in false_path prove; do
    run_task "$dir" "$task" &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

for dir in "$bad_any_edge" "$bad_first_edge"; do
  name=$(basename "$dir")
  report_task "$dir" false_path "$name false_path"
  if [ "$verdict" = FAIL ] && grep -q "failed assertion axil_reset_gate\.false_path_" "$dir/false_path.log"; then
    say "$name is rejected by the false-path assertions"
  else
    say "$name was not rejected by the false-path assertions"
    result=1
  fi
  report_task "$dir" prove "$name prove"
  if [ "$verdict" = FAIL ] && grep -q "failed assertion axil_reset_gate\." "$dir/prove.log"; then
    say "$name is rejected by the whole property set"
  else
    say "$name was not rejected by the whole property set"
    result=1
  fi
done

if [ "$result" -ne 0 ]; then
  echo "axil_reset_proof: FAIL"
  exit 1
fi
echo "axil_reset_proof: PASS"
