#!/usr/bin/env bash
# =============================================================================
# eqcheck_slice.sh      Slice netlist against its RTL with eqcheck
# =============================================================================
#
# Environment: NETLIST (gate-level Verilog), HINTS (gatesyn's --stages folder),
# WORK (folder of the check), RTL_FILES, LIB_FILES, MACRO_LIB_FILES, THREADS,
# EQUIV_WALL_S. Exit 0 only when eqcheck proves the two equal.

set -euo pipefail

top=sgl_slice

# eqcheck refuses a path through a symbolic link, and inputs in its own folder
work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/inputs"

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

# The chains drive scan_out only in the netlist, so the port leaves both sides
lib_args=()
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }

# -----------------------------------------------------------------------------
# Candidate without its scan outputs
# -----------------------------------------------------------------------------

python3 - "$NETLIST" "$work/inputs/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body, count = re.subn(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", body, flags=re.M)
if count != 1 or "scan_out" in head:
    sys.exit("scan_out not found as an 8-bit output of the netlist")
open(sys.argv[2], "w").write(head + sep + body)
EOF

cp -r "$HINTS" "$work/inputs/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

libraries=$(for lib in $LIB_FILES $MACRO_LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
