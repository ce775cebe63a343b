#!/bin/sh
# Estimator mutant equivalence proofs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/equiv
out=${EQUIV_OUT:-$root/build/equiv}
gate_model=$root/tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v

fail() {
  echo "FAIL equiv: $*"
  exit 1
}

# Take the proofs from another folder with -d, for a run on a mutant kept outside the project
if [ "${1:-}" = "-d" ]; then
  [ $# -ge 2 ] || fail "-d needs a folder"
  here=$(cd "$2" && pwd) || fail "no folder $2"
  shift 2
fi
names=$*
if [ -z "$names" ]; then
  for invariants in "$here"/*.inv; do
    [ -f "$invariants" ] && names="$names $(basename "$invariants" .inv)"
  done
fi
[ -n "$names" ] || fail "no proofs in $here"

# Check the tools and inputs
for tool in yosys sby yices-smt2 patch python3; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
for file in "$root/rtl/acr_estimator.v" "$root/rtl/acr_est_multiplier.v" "$root/rtl/acr_clock_gate.v" \
            "$root/rtl/acr_bank.v" "$gate_model" "$root/tests/equiv/step_model.py"; do
  [ -f "$file" ] || fail "missing $file"
done
multipliers=$(sed -n 's/^ *parameter MULTIPLIERS *= *\([0-9][0-9]*\).*/\1/p' "$root/rtl/acr_bank.v")
[ -n "$multipliers" ] || fail "MULTIPLIERS not found in rtl/acr_bank.v"
echo "equiv: estimator with MULTIPLIERS = $multipliers, as acr_bank sets it"
mkdir -p "$out" || fail "cannot create $out"

# Cycles checked from reset, enough for a disabled channel's job to be taken and written back
base_steps=${EQUIV_BASE_STEPS:-16}
timeout=${EQUIV_TIMEOUT:-900}

# Read one copy of the estimator into a netlist
netlist() {
  yosys -q -l "$3.log" -p "read_slang -G MULTIPLIERS=$multipliers $1 $root/rtl/acr_est_multiplier.v \
    $root/rtl/acr_clock_gate.v $gate_model --top $2; hierarchy -top $2; proc; flatten; memory_map; opt_clean; \
    write_json $3.json" > /dev/null 2>&1
}

failed=""
for name in $names; do
  work=$out/$name
  patch_file=$here/$name.patch
  invariants=$here/$name.inv
  [ -f "$patch_file" ] || fail "missing $patch_file"
  [ -f "$invariants" ] || fail "missing $invariants"
  rm -rf "$work"
  mkdir -p "$work" || fail "cannot create $work"
  echo "equiv: $name: applying $(basename "$patch_file") to a copy of rtl/acr_estimator.v"

  # Apply the mutant and rename its module
  if ! patch -s -o "$work/mutant.v" "$root/rtl/acr_estimator.v" "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    fail "$name: the patch does not apply"
  fi
  cmp -s "$work/mutant.v" "$root/rtl/acr_estimator.v" && fail "$name: the patch changes nothing"
  sed -i 's/^module acr_estimator #(/module acr_estimator_mutant #(/' "$work/mutant.v"
  [ "$(grep -c '^module acr_estimator_mutant #(' "$work/mutant.v")" = 1 ] || fail "$name: module not renamed"

  # Build the step model of both copies
  echo "equiv: $name: reading the original and the mutant"
  netlist "$root/rtl/acr_estimator.v" acr_estimator "$work/gold" || fail "$name: yosys failed on the original, see $work/gold.log"
  netlist "$work/mutant.v" acr_estimator_mutant "$work/gate" || fail "$name: yosys failed on the mutant, see $work/gate.log"
  python3 - "$work" <<'EOF' || fail "$name: cannot merge the netlists"
import json, sys
work = sys.argv[1]
design = json.load(open(work + "/gold.json"))
design["modules"].update(json.load(open(work + "/gate.json"))["modules"])
json.dump(design, open(work + "/design.json", "w"))
EOF
  python3 "$root/tests/equiv/step_model.py" "$work/design.json" acr_estimator acr_estimator_mutant "$invariants" "$base_steps" 1 \
    "$work/cut.json" "$work/step.v" || fail "$name: step model failed"

  # Prove the base case from reset and the induction step
  cat > "$work/proof.sby" <<EOF
[tasks]
base
step

[options]
mode prove
depth 1
timeout $timeout

[engines]
smtbmc yices

[script]
read_json cut.json
read_verilog -formal step.v
base: prep -flatten -top estimator_base
step: prep -flatten -top estimator_step

[files]
$work/cut.json
$work/step.v
EOF
  echo "equiv: $name: proving (sby, yices)"
  (cd "$work" && sby -f proof.sby > sby.log 2>&1)
  verdict=PASS
  for task in base step; do
    status=$(cut -d' ' -f1 "$work/proof_$task/status" 2>/dev/null)
    echo "equiv: $name: $task ${status:-no status (a crash or a time-out)}"
    [ "$status" = PASS ] || verdict=FAIL
  done
  if [ $verdict = PASS ]; then
    echo "equiv: $name: proved, the mutant changes no estimator output"
  else
    grep -h "failed assertion\|DONE" "$work/sby.log" | head -6
    echo "equiv: $name: not proved, see $work/sby.log"
    failed="$failed $name"
  fi
done

[ -z "$failed" ] || fail "not proved:$failed"
echo "PASS equiv:$names"
