#!/bin/bash
# AXI4-Lite reset multicycle proof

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
for file in reset_sync.sv clock_gate.sv clock_divider.sv corbina_ht.sv; do
  [ -f "$rtl/$file" ] || fail "no $file in $rtl"
done
for file in axil_reset_mcp.sv axil_reset_mcp.sby icg_cell.sv; do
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
  grep -Fq "$gate" "$formal/axil_reset_mcp.sv" || fail "axil_reset_mcp.sv has no line '$gate'"
done
say "the five gates of corbina_ht.sv match the proof's"

# Copy the sources of one run
stage() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$formal/axil_reset_mcp.sby" "$formal/axil_reset_mcp.sv" "$formal/icg_cell.sv" "$dir/"
  cp "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/clock_divider.sv" "$dir/"
}

# Run one task and print its verdict
run_task() {
  local dir=$1
  local task=$2
  local start=$SECONDS
  local code=0
  local verdict
  (cd "$dir" && timeout --kill-after=10 "$limit" sby -f -d "$task" axil_reset_mcp.sby "$task") > "$dir/$task.log" 2>&1 || code=$?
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
  echo "$verdict $code $((SECONDS - start))"
}

mkdir -p "$out" || fail "can't make $out"
result=0

# Prove the divider as it is
good=$out/good
stage "$good"
say "proving on $rtl/clock_divider.sv"
read -r verdict code seconds < <(run_task "$good" prove)
say "prove: $verdict (sby exit $code, ${seconds} s), log $good/prove.log"
grep -E "failed assertion|DONE" "$good/prove.log" | sed 's/^/  /'
if [ "$verdict" != PASS ]; then
  result=1
fi

# Reach the release cases
say "covering the reset cases on $rtl/clock_divider.sv"
read -r verdict code seconds < <(run_task "$good" cover)
say "cover: $verdict (sby exit $code, ${seconds} s), log $good/cover.log"
grep -E "reached cover statement|DONE" "$good/cover.log" | sed 's/^/  /'
if [ "$verdict" != PASS ]; then
  result=1
fi

# Release axil_reset without waiting for a divided edge
# The bad divider lets axil_reset fall on any clk edge once the synchronized
# reset is low, and the proof must fail on it with a counterexample.
bad=$out/bad
stage "$bad"
sed -i 's/^\(\s*\)end else if (toggle) begin$/\1end else begin/' "$bad/clock_divider.sv"
if cmp -s "$rtl/clock_divider.sv" "$bad/clock_divider.sv"; then
  fail "the release of axil_reset in clock_divider.sv was not found, so the bad divider was not made"
fi
say "proving on a clock_divider.sv whose release ignores the toggle"
diff "$rtl/clock_divider.sv" "$bad/clock_divider.sv" | sed 's/^/  /'
read -r verdict code seconds < <(run_task "$bad" prove)
say "bad prove: $verdict (sby exit $code, ${seconds} s), log $bad/prove.log"
grep -E "failed assertion|DONE" "$bad/prove.log" | sed 's/^/  /'
if [ "$verdict" = FAIL ] && grep -q "failed assertion axil_reset_mcp\." "$bad/prove.log"; then
  say "the bad divider is rejected"
else
  say "the bad divider was not rejected"
  result=1
fi

# Reject it with the port check alone
say "proving ports_settled alone on the same divider"
read -r verdict code seconds < <(run_task "$bad" ports)
say "bad ports: $verdict (sby exit $code, ${seconds} s), log $bad/ports.log"
grep -E "failed assertion|DONE" "$bad/ports.log" | sed 's/^/  /'
if [ "$verdict" = FAIL ] && grep -q "failed assertion axil_reset_mcp\.ports_settled" "$bad/ports.log"; then
  say "ports_settled rejects the bad divider"
else
  say "ports_settled did not reject the bad divider"
  result=1
fi

if [ "$result" -ne 0 ]; then
  echo "axil_reset_proof: FAIL"
  exit 1
fi
echo "axil_reset_proof: PASS"
