#!/usr/bin/env bash
# =============================================================================
# ctx_range.sh          Range proof of the slice's context registers
# =============================================================================
#
# Environment: WORK (folder of the proof), RTL_FILES, LIB_FILES (libraries of
# the cells that the RTL places), PROPERTIES (the bound checks). Exit 0 only
# when every check is proved by induction.

set -euo pipefail

work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work"

# Macros and clock gates are removed after elaboration, so that their outputs
# take any value in every cycle
{
  printf '[options]\nmode prove\ndepth 2\n\n[engines]\nsmtbmc yices\n\n[script]\n'
  for lib in $LIB_FILES; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --top sgl_slice $(for file in $RTL_FILES $PROPERTIES; do basename "$file"; done | tr '\n' ' ')"
  echo "hierarchy -top sgl_slice"
  echo "proc"
  echo "chformal -remove t:\$check a:src=*$(basename "$PROPERTIES")* %d"
  echo "delete =A:blackbox %C"
  echo "setundef -undriven -anyseq"
  printf '\n[files]\n'
  for file in $RTL_FILES $PROPERTIES; do
    realpath "$file"
  done
} > "$work/ctx_range.sby"

cd "$work"
status=0
sby -f ctx_range.sby > sby.log 2>&1 || status=$?
grep -h "summary: \|DONE" sby.log | tail -4

# A proof without checks would pass as well
checks=$(grep -c "yosys-smt2-assert" ctx_range/model/design_smt2.smt2 || true)
echo "checks in the proof: $checks"
if [ "$status" -ne 0 ] || [ "$checks" -eq 0 ]; then
  exit 1
fi
