#!/bin/bash
# =============================================================================
# layout_inputs.sh      Copies of one matching pair of routed levels
# =============================================================================

out=$1
top_dir=$2
slice_dir=$3

fail() {
  echo "layout inputs: FAIL, $1"
  exit 1
}

digest() {
  sha256sum "$1" | cut -d' ' -f1
}

# Recorded digest of FILE in a content stamp
recorded() {
  awk -v path="$2" '$1 == "file" && $3 == path {print $2}' "$1"
}

top_def=$top_dir/7_route.def
top_stamp=$top_dir/7_route.odb.sha256
slice_lef=$slice_dir/views/sgl_slice.lef
view_stamp=$slice_dir/views/sgl_slice_ss.lib.sha256
for file in $top_def $top_stamp $slice_lef $view_stamp \
            $slice_dir/views/sgl_slice_ss.lib $slice_dir/views/sgl_slice_ff.lib \
            $slice_dir/final.odb $slice_dir/final.odb.sha256 $slice_dir/final.v $slice_dir/final.spef; do
  test -f "$file" || fail "$file is missing"
done

# The top must have been routed on the slice's current abstract. A slice
# rebuilt since then, or a route still running, mixes two layouts.
used=$(recorded $top_stamp $slice_lef)
test -n "$used" || fail "$top_stamp names no $slice_lef"
test "$used" = "$(digest $slice_lef)" || fail "the top was routed on another $slice_lef than the current one"
test "$top_def" -ot "$top_stamp" || fail "$top_def is newer than its stamp, so its route has not ended"

# The slice's views, netlist and parasitics must come from its current database
used=$(recorded $view_stamp $slice_dir/final.odb)
test "$used" = "$(digest $slice_dir/final.odb)" || fail "the slice's views come from another final.odb"
for file in $slice_dir/final.v $slice_dir/final.spef; do
  test "$file" -nt "$slice_dir/final.odb" -o "$file" -ef "$slice_dir/final.odb" \
    || fail "$file is older than $slice_dir/final.odb"
  test "$file" -ot "$slice_dir/final.odb.sha256" || fail "$file is newer than the slice's final stamp"
done

# Copies keep their date while their content stays, so later steps rerun
# only for a new layout
mkdir -p "$out"
for file in $top_def $slice_lef $slice_dir/views/sgl_slice_ss.lib $slice_dir/views/sgl_slice_ff.lib \
            $slice_dir/final.v $slice_dir/final.spef; do
  copy=$out/$(basename "$file")
  cmp -s "$file" "$copy" || cp "$file" "$copy"
done
echo "layout inputs: top $top_def of $(date -r $top_def +%H:%M), slice of $(date -r $slice_dir/final.odb +%H:%M)"
