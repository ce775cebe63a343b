#!/bin/sh
# acr_bank four-state reset check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# Take another RTL folder as the first argument, for a run on a changed copy
rtl=${1:-$root/rtl}
out=$root/build/xcheck
macros=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

# Check the tools and inputs
command -v iverilog >/dev/null 2>&1 || fail "iverilog not found"
command -v vvp >/dev/null 2>&1 || fail "vvp not found"
ls "$rtl"/*.v >/dev/null 2>&1 || fail "no RTL in $rtl"
mkdir -p "$out" || fail "cannot create $out"

# Copy the SRAM models with their access printout off.
# Icarus refuses the memory's use in the printout ahead of its declaration, so the copy declares it
# after the parameters instead.
echo "xcheck: SRAM models from $macros"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  [ -f "$macros/$macro.v" ] || fail "missing $macros/$macro.v"
  sed -e 's/^\( *parameter VERBOSE *= *\)1/\10/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/^ *parameter T_HOLD/a\
  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      "$macros/$macro.v" > "$out/$macro.v" || fail "cannot copy $macro"
  grep -q 'parameter VERBOSE = 0' "$out/$macro.v" || fail "VERBOSE not found in $macro"
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/$macro.v")" = 1 ] || fail "memory declaration not moved in $macro"
done

# Compile
echo "xcheck: compiling $rtl"
iverilog -g2012 -o "$out/acr_bank_xcheck.vvp" -s acr_bank_xcheck \
  "$root/tests/xcheck/acr_bank_xcheck.v" \
  "$root/tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$rtl"/*.v > "$out/compile.log" 2>&1
status=$?
cat "$out/compile.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

# Simulate
echo "xcheck: running"
vvp -n "$out/acr_bank_xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

# Judge the log: the run must reach its end and pass
grep -q '^xcheck: end of run' "$out/run.log" || fail "the run did not reach its end"
grep -q '^FAIL' "$out/run.log" && fail "checks failed in the run"
grep -q '^XCHECK PASS$' "$out/run.log" || fail "no XCHECK PASS line"
echo "PASS xcheck"
