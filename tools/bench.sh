#!/bin/bash
# usage: tools/bench.sh LOG_DIR RUN_LIST, with BENCH_TOP, BENCH_SOURCES, PIX_PERIOD and THREADS set
# one run for each line of plusargs in RUN_LIST
set -uo pipefail

log_dir=$1
run_list=$2
mkdir -p "$log_dir"
failed=0

while read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  log="$log_dir/$name.log"
  poppy sim $BENCH_SOURCES --top "$BENCH_TOP" --seed 1 --threads "$THREADS" -nospecify $plusargs "+period_ns=$PIX_PERIOD" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "$name: BENCH PASS"
  else
    echo "$name: failed (exit $status), see $log"
    tail -n 10 "$log"
    failed=1
  fi
done < "$run_list"

exit $failed
