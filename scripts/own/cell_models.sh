#!/usr/bin/env bash
# Writes the kit's cell models for every Vt flavour into one file (build/own/models/asap7_cells.v)
set -euo pipefail

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${1:-build/own/models/asap7_cells.v}
mkdir -p "$(dirname "$out")"

# The kit ships RVT models only. LVT and SLVT cells have the same function, so we rename the
# modules. dff.v is left out because it replaces the kit's own flops with two-state ones.
sources=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v)
for source in "${sources[@]}"; do
    [[ -s $source ]] || { echo "cell_models: missing $source" >&2; exit 1; }
done

: > "$out.tmp"
for flavour in R L SL; do
    for source in "${sources[@]}"; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$source" >> "$out.tmp"
    done
done
mv "$out.tmp" "$out"
