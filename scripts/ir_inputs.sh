#!/bin/bash
# =============================================================================
# ir_inputs.sh          Copies of the routed levels for the IR report
# =============================================================================

out=$1
top_dir=$2
slice_dir=$3

fail() {
  echo "ir inputs: FAIL, $1"
  exit 1
}

digest() {
  sha256sum "$1" | cut -d' ' -f1
}

# Recorded digest of FILE in a content stamp
recorded() {
  awk -v path="$2" '$1 == "file" && $3 == path {print $2}' "$1"
}

top_odb=$top_dir/7_route.odb
top_def=$top_dir/7_route.def
top_stamp=$top_dir/7_route.odb.sha256
bumps=$top_dir/bumps.tsv
slice_odb=$slice_dir/final.odb
slice_def=$slice_dir/final.def
slice_stamp=$slice_dir/final.odb.sha256
slice_lef=$slice_dir/views/sgl_slice.lef
slice_view=$slice_dir/views/sgl_slice_tt.lib
view_stamp=$slice_dir/views/sgl_slice_tt.lib.sha256
for file in $top_odb $top_def $top_stamp $bumps $slice_odb $slice_def $slice_stamp \
            $slice_lef $slice_view $view_stamp; do
  test -f "$file" || fail "$file is missing"
done

# The top must have been routed on the slice's current abstract, and its
# route and the bump list must be complete
used=$(recorded $top_stamp $slice_lef)
test -n "$used" || fail "$top_stamp names no $slice_lef"
test "$used" = "$(digest $slice_lef)" || fail "the top was routed on another $slice_lef than the current one"
for file in $top_odb $top_def $bumps; do
  test "$file" -ot "$top_stamp" || fail "$file is newer than $top_stamp, so the top's route has not ended"
done

# The slice's views must come from its current database, and its DEF from
# the same final stage
used=$(recorded $view_stamp $slice_odb)
test "$used" = "$(digest $slice_odb)" || fail "the slice's views come from another $slice_odb"
test "$slice_def" -ot "$slice_stamp" || fail "$slice_def is newer than $slice_stamp"
test "$slice_def" -nt "$slice_dir/7_route.odb" || fail "$slice_def is older than the slice's route"

# Copies keep their dates. Both levels are compared with their sources once
# more after copying, so a rebuild during the copy is caught.
mkdir -p "$out"
top_mark=$(digest $top_stamp)
view_mark=$(digest $view_stamp)
for file in $top_odb $top_def $bumps $slice_odb $slice_def $slice_lef $slice_view; do
  copy=$out/$(basename "$file")
  cmp -s "$file" "$copy" || cp -p "$file" "$copy"
done
test "$(digest $top_stamp)" = "$top_mark" || fail "the top was rebuilt while it was copied"
test "$(digest $view_stamp)" = "$view_mark" || fail "the slice was rebuilt while it was copied"
test "$(digest $out/final.odb)" = "$(recorded $view_stamp $slice_odb)" || fail "the copy of $slice_odb differs from its views"
for file in $top_odb $top_def $bumps $slice_def $slice_lef $slice_view; do
  cmp -s "$file" "$out/$(basename "$file")" || fail "$file changed while it was copied"
done

for file in $top_odb $bumps $slice_odb $slice_lef; do
  echo "ir inputs: $file of $(date -u -r $file '+%Y-%m-%d %H:%M') UTC, sha256 $(digest $out/$(basename $file) | cut -c1-16)"
done
