#!/usr/bin/env bash
# =============================================================================
# ci.sh                 Runs the CI steps in lanes and sums them up
# =============================================================================
#
#   ci.sh LOG_DIR NAME COMMAND [NAME COMMAND]... [:: NAME COMMAND ...]...
#
# Each '::' starts a lane of its own. The lanes run side by side and the
# steps of a lane one after another. Every step runs, whatever the ones
# before it gave, so the summary shows all of them. A failing step whose name
# stands as a key in signoff/pending is a listed miss: it is printed as open
# and does not fail the run. The exit status is 1 if any other step failed.
#
# RUN_TITLE names the run in its summary (CI by default). With
# LISTED_MISSES empty, every failing step fails the run.

set -uo pipefail

log_dir=$1
shift
title=${RUN_TITLE:-CI}
listed=${LISTED_MISSES-signoff/pending}
mkdir -p "$log_dir"
rm -f "$log_dir"/lane_*.rows

run_lane() {
  local rows=$1
  shift
  : > "$rows"
  while [ $# -ge 2 ]; do
    local name=$1
    local command=$2
    shift 2
    local log=$log_dir/$name.log
    local start=$SECONDS
    local result
    echo "$title: $name started"
    if bash -c "$command" > "$log" 2>&1; then
      result=pass
    elif [ -n "$listed" ] && grep -q "^$name[[:space:]]" "$listed" 2>/dev/null; then
      result=open
    else
      result=FAIL
    fi
    echo "$title: $name $result after $((SECONDS - start)) s"
    if [ "$result" != pass ]; then
      sed "s/^/    $name: /" "$log" | tail -25
    fi
    printf '%-18s %-5s %6d s   %s\n' "$name" "$result" $((SECONDS - start)) "$log" >> "$rows"
  done
}

# Lanes
start_all=$SECONDS
lane=0
expected=0
steps=()
for argument in "$@" ::; do
  if [ "$argument" = "::" ]; then
    if [ ${#steps[@]} -gt 0 ]; then
      run_lane "$log_dir/lane_$lane.rows" "${steps[@]}" &
      lane=$((lane + 1))
      expected=$((expected + ${#steps[@]} / 2))
    fi
    steps=()
  else
    steps+=("$argument")
  fi
done
wait

# Summary
echo
echo "$title summary ($((SECONDS - start_all)) s, $lane lanes)"
printf '%-18s %-5s %8s   %s\n' step result time log
cat "$log_dir"/lane_*.rows
passed=$(cat "$log_dir"/lane_*.rows | awk '$2 == "pass"' | wc -l)
open=$(cat "$log_dir"/lane_*.rows | awk '$2 == "open"' | wc -l)
failed=$(cat "$log_dir"/lane_*.rows | awk '$2 == "FAIL"' | wc -l)
counted=$(cat "$log_dir"/lane_*.rows | wc -l)
echo "$title: $passed passed, $open open (listed in ${listed:-no list}), $failed failed"
if [ "$counted" -ne "$expected" ]; then
  echo "$title: FAIL, $counted of $expected steps reported a result"
  exit 1
fi
[ "$failed" -eq 0 ]
