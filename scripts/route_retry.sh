#!/usr/bin/env bash
# Detailed route of a database whose wires were kept, with retries
# usage: route_retry.sh RESULTS LOGS LOG_STEM ORFS_COMMAND...
#
# A pin without access point (DRT-1231) stops the route, also on a net that was never touched.
# Such a net loses its wire and keeps its guides (eco.tcl with TSS_ECO_NO_ACCESS), and the route
# runs again, at most three times.
set -u
results=$1
logs=$2
stem=$3
shift 3
unroute=$(cd "$(dirname "$0")/.." && pwd)/flow/scripts/eco.tcl

for round in 1 2 3 4; do
    "$@" do-5_2_route && break
    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$logs/5_2_route.log" \
        > "$results/5_2_route_no_access.txt"
    [[ -s $results/5_2_route_no_access.txt ]] || exit 1
    cp "$logs/5_2_route.log" "$logs/5_2_route_try$round.log"
    "$@" run RUN_SCRIPT="$unroute" RUN_LOG_NAME_STEM="$stem$round" \
        TSS_ECO_NO_ACCESS="$results/5_2_route_no_access.txt" || exit 1
done
[[ $results/5_2_route.odb -nt $results/5_1_grt.odb ]]
