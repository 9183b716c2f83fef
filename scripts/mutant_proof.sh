#!/usr/bin/env bash
# =============================================================================
# mutant_proof.sh       Sequential proof of one slice mutant
# =============================================================================
#
# Environment: WORK (folder of the proof), RTL_JSON (the slice as the mutant
# check reads it), TABLE, NAME, LIB_FILES (boxes of the macros and clock
# gates), PROOF_SECONDS, METHOD (induction or sequential) and INVARIANTS.
# Exit 0 only when the mutant is proved equal to the RTL at every output, 1
# when they differ, 2 when the proof is undecided or the step fails.

set -euo pipefail

work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work"
cd "$work"

libraries=$(for lib in $LIB_FILES; do printf 'read_liberty -lib %s; ' "$lib"; done)

# -----------------------------------------------------------------------------
# Original and mutant
# -----------------------------------------------------------------------------

python3 "$OLDPWD/scripts/mutant_variant.py" apply "$RTL_JSON" "$OLDPWD/$TABLE" "$NAME" gold.json gate.json

# -----------------------------------------------------------------------------
# Miter
# -----------------------------------------------------------------------------

# The macros and clock gates leave both copies: their inputs are compared as
# outputs in every cycle, and their outputs are inputs that both copies share
yosys -q -l miter.log -p "$libraries
  read_json gold.json; rename sgl_slice gold
  read_json gate.json; rename sgl_slice gate
  proc; memory_collect; memory_map; opt_clean
  expose -evert t:fakeregfile_128x64 t:ICGx1_ASAP7_75t_R
  setattr -unset init
  miter -equiv -flatten gold gate miter
  hierarchy -top miter
  write_json miter.json" > /dev/null

# -----------------------------------------------------------------------------
# Induction over one step
# -----------------------------------------------------------------------------

# Every register of the mutant equals its twin, except those that the
# invariant reads from the mutant, and the invariant holds. The step is one
# combinational check, with the state before it as free inputs.
if [ "${METHOD:-induction}" = induction ]; then
  invariant=invariant_${NAME//-/_}
  yosys -q -l invariant.log -p "read_verilog -sv $OLDPWD/$INVARIANTS; proc; write_json invariant.json" > /dev/null
  python3 "$OLDPWD/scripts/mutant_induction.py" miter.json invariant.json "$invariant" step.json step.v

  # Ports of the state are reported as undriven when written, so the warnings
  # stay in the log
  step_aiger() {
    yosys -q -l "${2%.*}.log" -p "
      read_json step.json; read_verilog -sv $OLDPWD/$INVARIANTS; read_verilog step.v
      hierarchy -top $1; proc; flatten
      setundef -zero -undriven
      techmap; opt_expr; opt_clean
      setundef -zero; aigmap; opt_clean -purge
      write_aiger ${3:-} -map ${2%.*}.map $2" > /dev/null 2>&1 \
      || { tail -20 "${2%.*}.log"; exit 2; }
  }
  step_aiger proof_step step.aig

  start=$(date +%s)
  status=0
  timeout "$PROOF_SECONDS" yosys-abc -c "read_aiger step.aig; strash; print_stats; iprove -v; write_cex -n cex.txt" \
    > prove.log 2>&1 || status=$?
  echo "$NAME: step checked in $(( $(date +%s) - start )) s"

  if grep -q "^UNSATISFIABLE" prove.log; then
    echo "$NAME: invariant holds after the reset and over every step, the mutant is equal to the RTL"
    exit 0
  elif grep -q "^SATISFIABLE" prove.log; then
    echo "$NAME: step fails, so the invariant does not prove the mutant"
    step_aiger explain_step explain.aag -ascii
    python3 "$OLDPWD/scripts/mutant_induction.py" explain step_names.json step.map explain.aag explain.map cex.txt \
      | tee explain.txt | head -40
    exit 2
  fi
  echo "$NAME: undecided (exit $status)"
  tail -3 prove.log
  exit 2
fi

# -----------------------------------------------------------------------------
# Sequential proof from zeros
# -----------------------------------------------------------------------------

python3 "$OLDPWD/scripts/mutant_variant.py" wrap miter.json > proof_top.v

# Both copies start from zeros, as in the mutant check's own proof, and an x
# of the RTL reads as 0 in both. The reset input is free after the first
# cycle, so a reset in mid-run leaves a register that has lost its reset with
# whatever value it was loaded with.
yosys -q -l aiger.log -p "
  read_json miter.json; read_verilog proof_top.v
  hierarchy -top proof; proc; flatten
  setundef -zero -init
  techmap; opt_expr; opt_clean; dffunmap; techmap
  setundef -zero; aigmap; opt_clean -purge
  write_aiger -zinit -miter -map proof.map proof.aig" > /dev/null

start=$(date +%s)
status=0
timeout "$PROOF_SECONDS" yosys-abc -c "read_aiger proof.aig; strash; print_stats; dprove -v -T $PROOF_SECONDS" > prove.log 2>&1 || status=$?
echo "$NAME: $(( $(date +%s) - start )) s"

if grep -q "Networks are equivalent" prove.log; then
  grep -h "Networks are equivalent" prove.log
  exit 0
elif grep -qi "was asserted in frame\|networks are not equivalent" prove.log; then
  grep -hi "was asserted in frame\|networks are not equivalent" prove.log | head -1
  exit 1
fi
echo "$NAME: undecided (exit $status)"
tail -3 prove.log
exit 2
