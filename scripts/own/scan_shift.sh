#!/usr/bin/env bash
# Scan shift simulation of the final (or placed) netlist in Icarus
# usage: [OWN_OUT=DIR] scan_shift.sh NETLIST.v|DATABASE.odb SCAN_CHAINS_REPORT
set -uo pipefail

design=${1:-}
report=${2:-}
out=${OWN_OUT:-build/own/scan_shift}
bench=tb/own/scan_shift_tb.sv
macro=rtl_models/fakeram_256x128.sv
summary=$out/summary.txt
mkdir -p "$out"

fail() {
    echo "OWN scan_shift: FAIL $*" | tee "$summary"
    exit 1
}

# inputs and tools
for tool in iverilog vvp python3 openroad; do
    command -v $tool >/dev/null || fail "no $tool on PATH"
done
for file in "$design" "$report" "$bench" "$macro"; do
    [[ -n $file && -s $file ]] || fail "missing input ${file:-(none named)}"
done

# netlist, written from the database when given one
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$out/$(basename "$design" .odb).v
    echo "read_db $design; write_verilog $netlist" > "$out/write_netlist.tcl"
    openroad -exit -no_splash "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || fail "openroad could not write $netlist, see $out/write_netlist.log"
    [[ -s $netlist ]] || fail "no netlist written from $design"
fi

# chains traced in the netlist against the stitch report, SRAMs found by their master
sram_master=fakeram_256x128
srams_expected=12
rm -f "$out/srams.svh"
python3 scripts/own/scan_chains.py "$netlist" "$report" "$out/chains.svh" "$out/chains.tsv" \
    --sram-master $sram_master --sram-include "$out/srams.svh" > "$out/trace.log" 2>&1
status=$?
trace=$(grep -E "^scan_chains: [0-9]+ chains" "$out/trace.log" | sed 's/^scan_chains: //')
if [[ $status -ne 0 ]]; then
    fail "$(grep -m1 "^scan_chains" "$out/trace.log" | sed 's/^scan_chains: //') ($design)"
fi
srams=$(sed -nE 's/^localparam int SRAMS = ([0-9]+);$/\1/p' "$out/srams.svh" 2>/dev/null)
[[ -n $srams ]] || fail "no SRAM list in $out/srams.svh ($design)"
[[ $srams -eq $srams_expected ]] || fail "$srams $sram_master instances, $srams_expected expected ($design)"

# simulation
scripts/own/cell_models.sh "$out/asap7_cells.v" || fail "cell models not written"
iverilog -g2012 -DFAKERAM_NO_ACCESS_COUNT -I "$out" -o "$out/scan_shift.vvp" -s scan_shift_tb "$bench" "$netlist" "$macro" "$out/asap7_cells.v" \
    > "$out/compile.log" 2>&1 || fail "iverilog stopped, see $out/compile.log"
log=$out/sim.log
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$log" 2>&1
status=$?
[[ $status -eq 0 ]] || fail "vvp exit $status, see $log"

verdict=$(grep -E "^SCAN_SHIFT (PASS|FAIL)" "$log" | tail -1)
detail=$(grep -E "^scan_shift: " "$log" | tail -1 | sed 's/^scan_shift: //')
case "$verdict" in
    "SCAN_SHIFT PASS"*) echo "OWN scan_shift: PASS $detail; $trace ($design)" | tee "$summary" ;;
    "SCAN_SHIFT FAIL"*) fail "${verdict#SCAN_SHIFT FAIL }; $detail ($design)" ;;
    *) fail "no verdict in $log" ;;
esac
