#!/usr/bin/env bash
# Four-state reset check of the synthesized netlist in Icarus
# usage: reset_x.sh [NETLIST]
set -uo pipefail

netlist=${1:-${OWN_SYNTH_NETLIST:-build/flow/results/asap7/tss/base/1_2_yosys.v}}
out=build/own/reset_x
bench=tb/own/reset_x_tb.sv
macro=rtl_models/fakeram_256x128.sv
log=$out/sim.log
summary=$out/summary.txt
mkdir -p "$out"

fail() {
    echo "OWN reset_x: FAIL $*" | tee "$summary"
    exit 1
}

# inputs and tools
for tool in iverilog vvp; do
    command -v $tool >/dev/null || fail "no $tool on PATH"
done
for file in "$netlist" "$bench" "$macro"; do
    [[ -s $file ]] || fail "missing $file"
done

# build
scripts/own/cell_models.sh "$out/asap7_cells.v" || fail "cell models not written"
iverilog -g2012 -DFAKERAM_NO_ACCESS_COUNT -o "$out/reset_x.vvp" -s reset_x_tb "$bench" "$netlist" "$macro" "$out/asap7_cells.v" \
    > "$out/compile.log" 2>&1 || fail "iverilog stopped, see $out/compile.log"

# run
timeout 1800 vvp -n "$out/reset_x.vvp" > "$log" 2>&1
status=$?
[[ $status -eq 0 ]] || fail "vvp exit $status, see $log"

errors=$(grep -cE 'ERROR|\$error|fakeram_256x128:' "$log")
[[ $errors -eq 0 ]] || fail "$errors error lines in $log"

verdict=$(grep -E "^RESET_X (PASS|FAIL)" "$log" | tail -1)
detail=$(grep -E "^reset_x: " "$log" | tail -1 | sed 's/^reset_x: //')
case "$verdict" in
    "RESET_X PASS"*) echo "OWN reset_x: PASS $detail ($netlist)" | tee "$summary" ;;
    "RESET_X FAIL"*) fail "${verdict#RESET_X FAIL }; $detail ($netlist)" ;;
    *) fail "no verdict in $log" ;;
esac
