#!/usr/bin/env bash
# =============================================================================
# ci.sh                 Runs the CI steps in order and sums them up
# =============================================================================
#
#   ci.sh LOG_DIR NAME COMMAND [NAME COMMAND]...
#
# Every step runs, whatever the ones before it gave, so the summary shows all
# of them. A failing step whose name stands as a key in signoff/pending is a
# listed miss: it is printed as open and does not fail the run. The exit
# status is 1 if any other step failed.

set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
open=0
rows=()
start_all=$SECONDS

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  log=$log_dir/$name.log
  echo "CI: $name"
  start=$SECONDS
  if bash -c "$command" > "$log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    result=open
    open=$((open + 1))
    sed 's/^/    /' "$log" | tail -25
  else
    result=FAIL
    failed=$((failed + 1))
    sed 's/^/    /' "$log" | tail -25
  fi
  rows+=("$(printf '%-18s %-5s %6d s   %s' "$name" "$result" $((SECONDS - start)) "$log")")
done

# Summary
echo
echo "CI summary ($((SECONDS - start_all)) s)"
printf '%-18s %-5s %8s   %s\n' step result time log
for row in "${rows[@]}"; do
  echo "$row"
done
echo "CI: $passed passed, $open open (listed in signoff/pending), $failed failed"
[ "$failed" -eq 0 ]
