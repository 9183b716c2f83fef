#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh        Rebuild, sign-off and own checks of both levels
# =============================================================================

set -uo pipefail

out=$SIGNOFF_ALL_DIR
rm -rf "$out"
mkdir -p "$out"
export RUN_TITLE=signoff LISTED_MISSES=
flags=${SIGNOFF_RUN_FLAGS:-}
# A release run compares its figures with the record (runs/signoff.csv), so
# only an ordinary run writes it
case " $flags " in
  *" --release "*) run_flags=$flags ;;
  *)               run_flags="--record $flags" ;;
esac
start=$SECONDS

phase() {
  local name=$1
  shift
  bash scripts/ci.sh "$out/$name" "$@"
}

# Slice to GDS and views
phase build_slice \
  build-slice "$MAKE_STEP gds-slice views-slice"
built_slice=$?

# Slice sign-off beside the top's layout
if [ $built_slice -eq 0 ]; then
  phase slice_and_top \
    signoff-slice      "$SIGNOFF run signoff/sgl_slice.toml -j $SIGNOFF_SLICE_JOBS $run_flags" \
    :: \
    build-top          "$MAKE_STEP gds-top views-top" \
    bump-sources       "$MAKE_STEP check-bump-sources"
  built_top=$(awk '$1 == "build-top" {print $2}' "$out"/slice_and_top/lane_*.rows)

  # Top sign-off, then the own checks of both levels, since the top's timing
  # sessions and theirs would not fit in memory side by side
  if [ "$built_top" = pass ]; then
    phase top \
      signoff-top      "$SIGNOFF run signoff/sgl_walker.toml -j $SIGNOFF_TOP_JOBS $run_flags"
    # Two lanes: the simulations beside the checks that read copies of the
    # routed levels, one after another for their memory and their copies
    phase checks \
      floorplan-slice  "$MAKE_STEP check-floorplan-slice" \
      scan-top         "$MAKE_STEP check-scan-top" \
      checks           "$MAKE_STEP checks" \
      :: \
      floorplan-top    "$MAKE_STEP check-floorplan-top" \
      flat-timing      "$MAKE_STEP flat-timing" \
      clock-report     "$MAKE_STEP clock-report" \
      ir-report        "$MAKE_STEP ir-report" \
      crosstalk        "$MAKE_STEP crosstalk"
  fi
fi

# One line for the whole run
rows=$(cat "$out"/*/lane_*.rows 2>/dev/null)
passed=$(awk '$2 == "pass"' <<< "$rows" | grep -c . )
failed=$(awk '$2 != "pass" {print $1}' <<< "$rows" | xargs)
expected=13
counted=$(grep -c . <<< "$rows")
echo
if [ "$counted" -eq "$expected" ] && [ -z "$failed" ]; then
  echo "make signoff${flags:+ ($flags)}: PASS, $passed of $expected steps passed in $(( (SECONDS - start) / 60 )) min"
  exit 0
fi
echo "make signoff${flags:+ ($flags)}: FAIL, $passed of $expected steps passed in $(( (SECONDS - start) / 60 )) min; failed: ${failed:-none}; not run: $((expected - counted))"
exit 1
