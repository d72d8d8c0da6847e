#!/usr/bin/env bash
# Primary shares on flat patches, in the simulator

set -euo pipefail

harness=${1:-scripts/rounding_share.sv}
out=build/rounding
mkdir -p "$out"

# Check that a log holds a table with rows for every patch
check_tables() {
    awk '
        /^rounding_share: table / { tables++; rows[tables] = 0; inside = 1; next }
        inside && /^ +primary / { next }
        inside && /^ +[0-9]+ / { rows[tables]++; next }
        { inside = 0 }
        /^rounding_share: done [0-9]+ patches/ { done = $3 }
        END {
            if (done == "" || tables != done)
                exit 1
            for (i = 1; i <= tables; i++)
                if (rows[i] == 0)
                    exit 1
        }
    ' "$1"
}

# Run each threshold source
failed=0
for source in dither distinct fixed; do
    log="$out/$source.log"
    echo "rounding_share: $source started"
    start=$SECONDS
    if ! poppy sim model/ht_model_pkg.sv "$harness" --top rounding_share --seed 1 +threshold="$source" > "$log" 2>&1; then
        grep "rounding_share:" "$log" | tail -2 || true
        echo "rounding_share: $source did not complete, see $log"
        failed=1
        continue
    fi
    if ! check_tables "$log"; then
        echo "rounding_share: $source printed no complete result table, see $log"
        failed=1
        continue
    fi
    grep -v -e " band [0-9]* of " -e "run again" "$log" | grep -e "^rounding_share: " -e "^  " || true
    echo "rounding_share: $source passed in $((SECONDS - start)) s"
done

if [[ $failed -ne 0 ]]; then
    echo "rounding_share: FAIL"
    exit 1
fi
echo "rounding_share: PASS"
