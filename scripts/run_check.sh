#!/bin/bash
# =============================================================================
# run_check.sh          Runs one simulation check and judges its log
# =============================================================================

name=$1
log=$2
seconds=$3
pass_line=$4
fail_word=$5
shift 6

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout --kill-after=10 "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# A time-out, a crash or a log without the pass line fails the check
verdict=PASS
reason=""
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  verdict=FAIL
  reason="timed out after $seconds s"
elif [ $status -ne 0 ]; then
  verdict=FAIL
  reason="the simulator ended with exit $status"
elif grep -q "$fail_word" "$log"; then
  verdict=FAIL
  reason="the log reports $fail_word"
elif ! grep -q "^$pass_line" "$log"; then
  verdict=FAIL
  reason="the log has no line '$pass_line'"
fi

grep -E "^(ERROR|SCAN|XCHECK|BENCH|errors:|xcheck:|chain [0-9]|\[[0-9]+\] BIST)" "$log" | head -40
if [ $verdict = PASS ]; then
  echo "$name: PASS in $elapsed s (log $log)"
  exit 0
fi
echo "$name: FAIL in $elapsed s, $reason (log $log)"
exit 1
