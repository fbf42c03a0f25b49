#!/bin/bash
# Traces the scan chains of a database, writes its netlist and shifts a sequence through every chain at once.
set -euo pipefail

database=$1
out=$2
jobs=${SCAN_JOBS:-4}

# each step keeps its log; on failure its tail is shown
step() {
  local log=$1
  shift
  "$@" > "$out/$log" 2>&1 || { tail -n 20 "$out/$log"; echo "FAIL scan-shift: $log"; exit 1; }
}

test -f "$database" || { echo "FAIL scan-shift: no database $database"; exit 1; }
test -d "$PLATFORM_DIR/lib/NLDM" || { echo "FAIL scan-shift: no platform at $PLATFORM_DIR"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

step trace.log env SCAN_DB="$database" SCAN_DIR="$out" openroad -no_splash -exit "$FLOW_DIR/lib/scan_chains.tcl"
grep "FLW-0080" "$out/trace.log" | sed 's/^\[INFO FLW-0080\] scan /scan-shift: /'
step models.log sh -c "python3 '$FLOW_DIR/lib/cell_models.py' '$out/netlist.v' '$PLATFORM_DIR/lib/NLDM' > '$out/cells.v'"

# Flops start from random states, so that no chain passes on a reset value.
step build.log verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --x-initial unique \
  --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
  tests/scan/scan_shift_tb.sv "$out/cells.v" models/fakeram7_128x64.sv "$out/netlist.v"
step shift.log timeout 600 "$out/obj/scan_shift" +chains="$out/chains.txt" +verilator+rand+reset+2 +verilator+seed+7
grep -q "^PASS scan-shift" "$out/shift.log" || { tail -n 20 "$out/shift.log"; echo "FAIL scan-shift: no pass line"; exit 1; }
grep "^PASS scan-shift" "$out/shift.log" | sed "s/\$/, $SECONDS s in all/"
