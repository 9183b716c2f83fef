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
# Open values of the reference
# -----------------------------------------------------------------------------

# The job below lets an x of the reference take any value. The RTL may make
# an x only by reading a table of ACTIVE_CMDS contexts with a context number
# past its end, which the range proof of the context registers rules out
# after reset, or in the default arm of an assignment chain that a register
# enable shuts out. Any other x stops the check here.
package=$(printf '%s\n' $RTL_FILES | grep -E '(^|/)sgl_pkg\.sv$')
python3 - "$work/inputs/ref.v" "$work/inputs/ref.findings" "$package" <<'EOF' || exit 4
import re, sys
reference, findings, package = sys.argv[1:4]
contexts = int(re.search(r'ACTIVE_CMDS\s*=\s*(\d+)', open(package).read()).group(1))
faults = [line.strip() for line in open(findings)
          if line.split(' ', 1)[0] in ('undriven', 'z', 'full_case', 'parallel_case')]

# A read past the end is a mux whose x input is chosen by (ACTIVE_CMDS - 1) < index
text = open(reference).read()
cells = list(re.finditer(r'\\\$(\w+)\s+#\((.*?)\)\s*(\S+)\s*\((.*?)\);', text, re.S))
drivers = {}
for cell in cells:
    output = re.search(r'\.Y\(([^()]*?)\)', cell.group(4))
    if output:
        drivers[output.group(1).strip()] = cell
bound = re.compile(r"\.A\(\d+'h%x\)" % (contexts - 1))
known = 0
pins_seen = 0
for cell in cells:
    kind, name, pins = cell.group(1), cell.group(3), cell.group(4)
    for pin, value in re.findall(r"\.(\w+)\((\d+'bx+)\)", pins):
        pins_seen += 1
        select = re.search(r'\.S\(([^()]*?)\)', pins)
        compare = drivers.get(select.group(1).strip()) if select else None
        if kind == 'pmux' and pin == 'A':
            known += 1
        elif kind == 'mux' and pin == 'B' and compare and compare.group(1) == 'lt' and bound.search(compare.group(4)):
            known += 1
        else:
            faults.append(f'{kind} {name} pin {pin}')
outside = len(re.findall(r"\d+'bx+", text)) - pins_seen
if outside:
    faults.append(f'{outside} x constants outside cell pins')

for fault in faults:
    print('x of the reference outside the context tables:', fault)
sys.exit(1 if faults else 0)
EOF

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

# The proof runs from a reset of two cycles, one for the reset input register
# and one for the units. Without it the candidate may start with a context
# number that the RTL never holds.
libraries=$(for lib in $LIB_FILES $MACRO_LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
reset: {rst_n: 0}
reset_cycles: 2
golden_x: dont_care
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
grep -h "Verdict:" run.log || tail -5 run.log
exit $status
