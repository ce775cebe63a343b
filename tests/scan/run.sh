#!/bin/bash
# Scan shift simulation through every chain

set -euo pipefail
cd "$(dirname "$0")/../.."

BLOCK_DIR=${BLOCK_DIR:-build/acr_bank}
OUT=${SCAN_OUT:-build/scan}
LIB=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CHAINS=$BLOCK_DIR/3_scan.chains

fail() {
  echo "FAIL scan: $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator yosys openroad; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -r "$LIB" ] || fail "$LIB not found"
[ -r "$CHAINS" ] || fail "$CHAINS not found"
mkdir -p "$OUT"

# Write the netlist from the latest database, routed first
if [ -n "${SCAN_NETLIST:-}" ]; then
  NETLIST=$SCAN_NETLIST
  [ -r "$NETLIST" ] || fail "$NETLIST not found"
else
  DATABASE=""
  for stage in 6_final 5_route 4_cts 3_scan; do
    if [ -r "$BLOCK_DIR/$stage.odb" ]; then
      DATABASE=$BLOCK_DIR/$stage.odb
      break
    fi
  done
  [ -n "$DATABASE" ] || fail "no database in $BLOCK_DIR"
  NETLIST=$OUT/acr_bank.v
  echo "scan: writing $NETLIST from $DATABASE"
  # Leave out the cells without a signal pin (taps, decaps, fill), which have no model
  cat > "$OUT/write_netlist.tcl" <<TCL
read_db $DATABASE
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signals 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!\$signals} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $NETLIST
TCL
  openroad -no_init -no_splash -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 \
    || fail "netlist not written (see $OUT/write_netlist.log)"
fi

# Model the cells from the slow-corner Liberty; the clock gate has no function there
echo "scan: cell models from $LIB"
yosys -q -p "read_liberty -ignore_miss_func $LIB; write_verilog -noattr $OUT/cells.v" \
  || fail "cell models not written"

# Read the chain lengths and hold them to the netlist
declare -a LENGTH
while read -r word index clock length; do
  [ "$word" = chain ] || fail "unreadable line in $CHAINS: $word $index $clock $length"
  LENGTH[$index]=$length
  echo "scan: chain $index on $clock, $length flip-flops"
done < "$CHAINS"
[ "${#LENGTH[@]}" -eq 8 ] || fail "$CHAINS lists ${#LENGTH[@]} chains, not 8"
total=0
for index in 0 1 2 3 4 5 6 7; do
  [ -n "${LENGTH[$index]:-}" ] || fail "no chain $index in $CHAINS"
  total=$((total + LENGTH[index]))
done
flops=$(grep -cE '^ *sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+ ' "$NETLIST" || true)
echo "scan: $flops scan flip-flops in the netlist, $total on chains"
[ "$flops" -eq "$total" ] || fail "$flops scan flip-flops in the netlist, but $total on chains"
shortest=$(printf '%s\n' "${LENGTH[@]:0:7}" | sort -n | head -1)
longest=$(printf '%s\n' "${LENGTH[@]:0:7}" | sort -n | tail -1)
[ $((longest * 100)) -le $((shortest * 105)) ] || fail "core_clk chains from $shortest to $longest flip-flops, over 5% apart"

# Build and run the shift simulation
echo "scan: building the simulation"
rm -rf "$OUT/obj"
verilator --binary --timing -j 4 -O1 --top-module scan_shift_tb -Mdir "$OUT/obj" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  "$OUT/cells.v" tests/scan/clock_gate.v tests/scan/sram_models.v "$NETLIST" tests/scan/scan_shift_tb.sv \
  > "$OUT/build.log" 2>&1 || fail "simulation not built (see $OUT/build.log)"
arguments=()
for index in 0 1 2 3 4 5 6 7; do
  arguments+=("+length$index=${LENGTH[$index]}")
done
"$OUT/obj/Vscan_shift_tb" "${arguments[@]}" | tee "$OUT/sim.log" || true
grep -q '^PASS scan' "$OUT/sim.log" || fail "shift simulation failed (see $OUT/sim.log)"
