#!/bin/bash
# Integration tables on faulty products

set -u
block_dir=${BLOCK_DIR:-build/acr_bank}
signoff_dir=${SIGNOFF_OUT:-build/signoff/acr_bank}
port_timing_dir=${PORT_TIMING_DIR:-$block_dir/views}
work=${TABLE_CASES_DIR:-build/integration_tables_cases}
script=scripts/integration_tables.py

# Take the run name from the abstract
lef=$block_dir/views/acr_bank.lef
run=$(sed -n '1s/.*, run \([^,]*\),.*/\1/p' "$lef" 2>/dev/null)
if [ -z "$run" ]; then
  echo "FAIL: no run name in the first line of $lef"
  exit 1
fi

# Link every product into a case folder, so that one file can be replaced by a faulty copy
make_case() {
  local case_dir=$work/$1
  rm -rf "$case_dir"
  mkdir -p "$case_dir/block/views" "$case_dir/signoff" "$case_dir/port_timing"
  for file in "$block_dir"/views/acr_bank.lef "$block_dir"/views/acr_bank_*.lib; do
    ln -s "$(realpath "$file")" "$case_dir/block/views/"
  done
  ln -s "$(realpath "$block_dir/6_final.odb")" "$case_dir/block/6_final.odb"
  ln -s "$(realpath "$block_dir/3_scan.chains")" "$case_dir/block/3_scan.chains"
  ln -s "$(realpath "$signoff_dir/report.json")" "$case_dir/signoff/report.json"
  for file in "$port_timing_dir"/port_timing_*.tsv; do
    ln -s "$(realpath "$file")" "$case_dir/port_timing/"
  done
}

# Replace one linked file by the output of a command that reads the original
edit_case() {
  local path=$work/$1/$2
  local original
  original=$(realpath "$path")
  rm "$path"
  bash -c "$3" _ "$original" > "$path"
}

run_case() {
  local name=$1
  local run_name=${2:-$run}
  local case_dir=$work/$name
  python3 $script --block-dir "$case_dir/block" --signoff-dir "$case_dir/signoff" \
    --port-timing-dir "$case_dir/port_timing" --run "$run_name" > "$case_dir/tables.rst" 2> "$case_dir/log"
}

failed=0
check_case() {
  local name=$1
  local expected=$2
  local status=$3
  local case_dir=$work/$name
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the tables were printed"
    failed=1
  elif [ -s "$case_dir/tables.rst" ]; then
    echo "FAIL $name: the script failed, but printed $(wc -l < "$case_dir/tables.rst") lines first"
    failed=1
  elif grep -qF -- "$expected" "$case_dir/log"; then
    echo "PASS $name: $(grep -F -- "$expected" "$case_dir/log" | tail -1)"
  else
    echo "FAIL $name: the script failed, but not with '$expected' (see $case_dir/log)"
    failed=1
  fi
}

# Check that the unchanged products give every table
echo "integration_tables case intact: run $run from $block_dir and $signoff_dir"
make_case intact
if run_case intact; then
  echo "PASS intact: $(grep -c '^\.\. list-table::' "$work/intact/tables.rst") tables"
else
  echo "FAIL intact: $(tail -1 "$work/intact/log")"
  failed=1
fi

# Remove one bit of the record bus from the abstract
echo "integration_tables case bus_bit: rec_data[5] removed from the abstract"
make_case bus_bit
edit_case bus_bit block/views/acr_bank.lef \
  'awk '\''/^  PIN rec_data\[5\]$/ { skip = 1 } !skip { print } /^  END rec_data\[5\]$/ { skip = 0 }'\'' "$1"'
run_case bus_bit
check_case bus_bit "acr_bank.lef: bus rec_data lacks bit 5" $?

# Remove one single pin from the abstract
echo "integration_tables case pin: rec_ready removed from the abstract"
make_case pin
edit_case pin block/views/acr_bank.lef \
  'awk '\''/^  PIN rec_ready$/ { skip = 1 } !skip { print } /^  END rec_ready$/ { skip = 0 }'\'' "$1"'
run_case pin
check_case pin "only in the model ['rec_ready']" $?

# Cut the ss port table inside its line 201
echo "integration_tables case cut_line: ss port table cut inside line 201"
make_case cut_line
edit_case cut_line port_timing/port_timing_ss_100C_1v60.tsv 'head -n 200 "$1"; sed -n 201p "$1" | cut -f1-3'
run_case cut_line
check_case cut_line "port_timing_ss_100C_1v60.tsv:201: 3 fields, not 12" $?

# Cut the ff port table after its line 300
echo "integration_tables case short_table: ff port table ends after line 300"
make_case short_table
edit_case short_table port_timing/port_timing_ff_n40C_1v95.tsv 'head -n 300 "$1"'
run_case short_table
check_case short_table "(truncated file?)" $?

# Remove the ground rail's drop from the sign-off report
echo "integration_tables case ir_item: drop/VGND removed from report.json"
make_case ir_item
edit_case ir_item signoff/report.json 'python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report[\"checks\"][\"ir\"][\"items\"] = [item for item in report[\"checks\"][\"ir\"][\"items\"] if item[\"name\"] != \"drop/VGND\"]
json.dump(report, sys.stdout, indent=1)
" "$1"'
run_case ir_item
check_case ir_item "check 'ir' has 0 items 'drop/VGND', not one" $?

# Remove the tt model
echo "integration_tables case no_model: acr_bank_tt_025C_1v80.lib removed"
make_case no_model
rm "$work/no_model/block/views/acr_bank_tt_025C_1v80.lib"
run_case no_model
check_case no_model "acr_bank_tt_025C_1v80.lib: file not found" $?

# Give a run name that the views do not carry
echo "integration_tables case other_run: views of run $run read as run X9"
make_case other_run
run_case other_run X9
check_case other_run "was written for run $run, not X9" $?

exit $failed
