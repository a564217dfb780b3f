#!/bin/sh
# Testbench runs

# Take the log folder, the clock period and the simulator command
log_dir=$1
period_ns=$2
shift 2
mkdir -p "$log_dir"

failed=0
total_start=$(date +%s.%N)
summary=""

# Run each word of BENCH_RUNS, its plusargs separated by commas (test=random,seed=2)
for run in $BENCH_RUNS; do
  plusargs=$(echo "+$run" | sed 's/,/ +/g')
  log="$log_dir/$(echo "$run" | tr '=,' '-_').log"
  echo "run $run"

  # Run with the clock period last, as sign-off does
  start=$(date +%s.%N)
  "$@" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")

  # Pass only on a closing BENCH PASS with no failure before it
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep -m 1 'BENCH FAIL' "$log" || tail -n 3 "$log"
  fi
  grep '^FIGURE ' "$log"
  line=$(printf '%-32s %s %6.2f s' "$run" "$verdict" "$seconds")
  echo "$line"
  summary="$summary$line
"
done

total=$(awk "BEGIN { print $(date +%s.%N) - $total_start }")
echo
printf '%s' "$summary"
printf 'all runs %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
