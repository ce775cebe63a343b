#!/bin/bash
# Floorplan check cases

set -uo pipefail
cd "$(dirname "$0")/../../.."

export BLOCK_DIR=${BLOCK_DIR:-build/acr_bank}
export KIT_DIR=${KIT_DIR:-build/kit}
OUT=${FLOORPLAN_CASES_OUT:-build/floorplan_cases}
GOOD=$BLOCK_DIR/3_place.odb
CHECK="openroad -no_splash -exit flow/acr_bank/check_floorplan.tcl"

fail() {
  echo "FAIL floorplan cases: $*"
  exit 1
}

# Check the tools and inputs
command -v openroad >/dev/null || fail "openroad not found"
[ -r "$GOOD" ] || fail "$GOOD not found"
[ -d "$KIT_DIR/sram" ] || fail "$KIT_DIR/sram not found"
mkdir -p "$OUT" || fail "cannot create $OUT"

# Each fault and the failure that the check must report for it
# The check must also run to its end, so that a crash is not taken for a catch.
faults=(macro slot pin layer utilization)
declare -A expected=(
  [macro]='^check: FAIL  u_cand1\.macro to u_sums1\.macro '
  [slot]='^check: FAIL  u_state0\.macro at [0-9.]+ [0-9.]+ um \(slot '
  [pin]='^check: FAIL  rec_valid at .* not on the west edge '
  [layer]='^check: FAIL  signal layers met1 to met5 in the database '
  [utilization]='^check: FAIL  core [0-9.]+ x [0-9.]+ um \(frozen '
)
misses=0
miss() {
  echo "floorplan: MISS $*"
  misses=$((misses + 1))
}

# Run the check on the good database
echo "floorplan: good: checking $GOOD"
CHECK_DB=$GOOD $CHECK > "$OUT/good.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^check: floorplan targets met$' "$OUT/good.log"; then
  grep '^check: FAIL' "$OUT/good.log"
  miss "good: the check failed with exit $status (see $OUT/good.log)"
else
  echo "floorplan: good: passed"
fi

# Build each bad database and run the check on it
for fault in "${faults[@]}"; do
  database=$OUT/$fault.odb
  rm -f "$database"
  echo "floorplan: $fault: building $database"
  if ! FAULT=$fault FAULT_IN=$GOOD FAULT_OUT=$database \
      openroad -no_init -no_splash -exit tests/cases/floorplan/fault.tcl > "$OUT/$fault.fault.log" 2>&1 \
      || [ ! -s "$database" ]; then
    miss "$fault: bad database not written (see $OUT/$fault.fault.log)"
    continue
  fi
  grep '^fault: ' "$OUT/$fault.fault.log" | tail -n 1

  echo "floorplan: $fault: checking"
  CHECK_DB=$database $CHECK > "$OUT/$fault.log" 2>&1
  status=$?
  grep '^check: FAIL' "$OUT/$fault.log" | head -n 5
  if [ $status -eq 0 ]; then
    miss "$fault: the check passed"
  elif ! grep -q '^check: [0-9]* failures$' "$OUT/$fault.log"; then
    miss "$fault: the check stopped with exit $status before its end (see $OUT/$fault.log)"
  elif ! grep -Eq "${expected[$fault]}" "$OUT/$fault.log"; then
    miss "$fault: the check failed, but not on the faulty item (see $OUT/$fault.log)"
  else
    echo "floorplan: $fault: failed as it must"
  fi
done

if [ $misses -ne 0 ]; then
  fail "$misses of $((${#faults[@]} + 1)) cases missed"
fi
echo "PASS floorplan cases: the check passed the good database and failed ${#faults[@]} bad ones"
