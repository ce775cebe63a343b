#!/bin/bash
# Port timing comparison on faulty models

set -u
here=tests/cases/port_timing
corner=${PORT_CORNER:-ss_100C_1v60}
model=${VIEWS_DIR:-${BLOCK_DIR:-build/acr_bank}/views}/acr_bank_$corner.lib
work=${PORT_CASES_DIR:-build/port_timing_cases}
mkdir -p "$work"

# Run each case, which must fail with its own line
failed=0
while IFS=$'\t' read -r name pin edit expected; do
  case $name in ''|'#'*) continue ;; esac
  echo "port_timing case $name: $edit on $pin of $model"
  if ! tclsh $here/edit_model.tcl "$model" "$work/$name.lib" "$pin" "$edit"; then
    echo "FAIL $name: the model could not be edited"
    failed=1
    continue
  fi
  if PORT_CORNER=$corner PORT_MODEL=$work/$name.lib PORT_TABLE=$work/$name.tsv \
      openroad -no_init -no_splash -exit -threads 4 -log "$work/$name.log" scripts/port_timing.tcl > /dev/null 2>&1; then
    echo "FAIL $name: the comparison passed"
    failed=1
  elif grep -qF -- "$expected" "$work/$name.log"; then
    echo "PASS $name: $(grep -F -- "$expected" "$work/$name.log" | tail -1)"
  else
    echo "FAIL $name: the comparison failed, but not with '$expected' (see $work/$name.log)"
    failed=1
  fi
done < $here/cases.tsv
exit $failed
