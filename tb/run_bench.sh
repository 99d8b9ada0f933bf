#!/bin/bash
period=$1
runs=$2
shift 2
passed=0
failed=0
total=0
for binary in "$@"; do
  dir=$(dirname "$binary")
  for run in $runs; do
    log=$dir/${run//[^a-z0-9_]/_}.log
    start=$(date +%s.%N)
    "$binary" +test="$run" +period_ns="$period" $BENCH_PLUSARGS > "$log" 2>&1
    code=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.1f", a + b }')
    # The last line must be BENCH PASS, apart from the simulator's own closing lines and the bound
    # checkers' counts.
    last=$(grep -v -e '^- ' -e '^[[:space:]]*$' -e '^bound ' "$log" | tail -n 1)
    first_error=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first_error" ]; then
      passed=$((passed + 1))
      printf '%-40s pass %6s s  %s\n' "$dir $run" "$seconds" "$(grep -m 1 '^FIGURE' "$log")"
    else
      failed=$((failed + 1))
      printf '%-40s FAIL %6s s  %s\n' "$dir $run" "$seconds" "${first_error:-exit $code, last line: $last}"
    fi
  done
done
echo "simulation time ${total} s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
