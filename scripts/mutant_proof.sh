#!/usr/bin/env bash
# =============================================================================
# mutant_proof.sh       Sequential proof of one slice mutant
# =============================================================================
#
# Environment: WORK (folder of the proof), RTL_JSON (the slice as the mutant
# check reads it), TABLE, NAME, LIB_FILES (boxes of the macros and clock
# gates), PROOF_SECONDS, METHOD (lemmas, induction or sequential),
# INVARIANTS, INVARIANT (the mutant whose invariant module is used, NAME
# if unset), JOBS (checks of the lemmas method side by side, 1 if unset)
# and SOLVER (glucose or iprove, for the lemmas method).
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
# invariant reads from the mutant, and the invariant holds. The step is
# combinational, with the state before it as free inputs. The induction
# method checks it in one call, the lemmas method makes one call for the
# start, one for the outputs and twins and one for each lemma.
if [ "${METHOD:-lemmas}" != sequential ]; then
  invariant_name=${INVARIANT:-$NAME}
  invariant=invariant_${invariant_name//-/_}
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

  # Replay of a failed check through the second harness
  explain() {
    step_aiger explain_step explain.aag -ascii
    python3 "$OLDPWD/scripts/mutant_induction.py" explain step_names.json step.map explain.aag explain.map "$1" \
      | tee explain.txt | head -40
  }

  if [ "${METHOD:-lemmas}" = induction ]; then
    start=$(date +%s)
    status=0
    timeout "$PROOF_SECONDS" yosys-abc -c "read_aiger step.aig; orpos; strash; print_stats; iprove -v; write_cex -n cex.txt" \
      > prove.log 2>&1 || status=$?
    echo "$NAME: step checked in $(( $(date +%s) - start )) s"

    if grep -q "^UNSATISFIABLE" prove.log; then
      echo "$NAME: invariant holds after the reset and over every step, the mutant is equal to the RTL"
      exit 0
    elif grep -q "^SATISFIABLE" prove.log; then
      echo "$NAME: step fails, so the invariant does not prove the mutant"
      explain cex.txt
      exit 2
    fi
    echo "$NAME: undecided (exit $status)"
    tail -3 prove.log
    exit 2
  fi

  # Checks of the lemmas method, by their output of the step netlist. A check
  # that synthesis made constant has no line in the map, and holds only if
  # every such output of the AIGER file is constant zero.
  mapfile -t checks < <(python3 -c "
import json
checks = json.load(open('step_names.json'))['checks']
outputs = {int(f[2]): int(f[1]) for f in (line.split() for line in open('step.map')) if f[0] == 'output' and f[3] == 'bad'}
aiger = open('step.aig', 'rb')
count = int(aiger.readline().split()[4])
literals = [int(aiger.readline()) for _ in range(count)]
constant = -1 if all(literals[index] == 0 for index in range(count) if index not in outputs.values()) else -2
for index, name in enumerate(checks):
    print(outputs.get(index, constant), name)")
  # Each check is one ABC call on one thread; JOBS of them run side by side,
  # and the results are printed in the order of the checks. The cone of the
  # lemma goes to ABC's Glucose (SOLVER=glucose, the default), which proved
  # every queue lemma of slice 21 within 28 minutes, three of them left
  # undecided at 10 minutes by ABC's own prover (SOLVER=iprove). A lemma that
  # fails is checked again by the prover, whose counterexample the replay
  # reads.
  check_one() {
    local output=$1 name=$2 log=check_$1.log start seconds status=0
    local cone="read_aiger step.aig; cone -a -O $output; strash; print_stats"
    local replay="$cone; iprove -v; write_cex -n cex_$output.txt"
    start=$(date +%s)
    if [ "${SOLVER:-glucose}" = glucose ]; then
      timeout "$PROOF_SECONDS" yosys-abc -c "$cone; &get -n; &glucose -v" > "$log" 2>&1 || status=$?
    else
      timeout "$PROOF_SECONDS" yosys-abc -c "$replay" > "$log" 2>&1 || status=$?
    fi
    seconds=$(( $(date +%s) - start ))
    if grep -q "^UNSATISFIABLE" "$log"; then
      echo "holds $seconds $status" > "result_$output.txt"
    elif grep -q "^SATISFIABLE" "$log"; then
      [ -s "cex_$output.txt" ] || timeout "$PROOF_SECONDS" yosys-abc -c "$replay" > "replay_$output.log" 2>&1 || true
      echo "fails $seconds $status" > "result_$output.txt"
    else
      echo "undecided $seconds $status" > "result_$output.txt"
    fi
  }
  for check in "${checks[@]}"; do
    output=${check%% *}
    [ "$output" -ge 0 ] || continue
    while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-1}" ]; do
      wait -n || true
    done
    check_one "$output" "${check#* }" &
  done
  wait

  failed=0
  undecided=0
  first_failed=
  for check in "${checks[@]}"; do
    output=${check%% *}
    name=${check#* }
    if [ "$output" -eq -1 ]; then
      echo "$NAME: $name holds, its check is constant"
      continue
    elif [ "$output" -lt 0 ]; then
      echo "$NAME: $name fails, its check is constant"
      failed=$(( failed + 1 ))
      continue
    fi
    # A check without a result counts as undecided
    read -r result seconds status < "result_$output.txt" || { result=undecided seconds=0 status=missing; }
    case $result in
      holds) echo "$NAME: $name holds ($seconds s)" ;;
      fails) echo "$NAME: $name fails ($seconds s)"
             failed=$(( failed + 1 ))
             [ -n "$first_failed" ] || first_failed=$output ;;
      *)     echo "$NAME: $name undecided ($seconds s, exit $status)"
             undecided=$(( undecided + 1 )) ;;
    esac
  done
  [ -z "$first_failed" ] || explain "cex_$first_failed.txt"

  if [ "$failed" -eq 0 ] && [ "$undecided" -eq 0 ]; then
    echo "$NAME: every lemma holds after the reset and over every step, the mutant is equal to the RTL"
    exit 0
  fi
  echo "$NAME: $failed checks fail and $undecided are undecided, so the invariant does not prove the mutant"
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
