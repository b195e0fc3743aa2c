#!/bin/bash
# Stage times of a build: the finishing time of each checkpoint, the minutes
# since the one before, and the detailed routes of each stage (each runs pin
# access over the whole block).
set -euo pipefail
build=${1:-build/scc}

previous=""
for file in 1_synth.v 2_6_pdn.odb 3_1_place_global.odb 3_place.odb 4_cts.odb 5_1_route_global.odb \
    5_2_route_detail.odb 5_3_antennas.odb 5_4_eco_timing.odb 6_final.odb 6_final.gds \
    7_1_eco.odb 7_eco.odb 7_eco.gds; do
    path=$build/$file
    [ -e "$path" ] || path=${build}_eco/$file
    [ -e "$path" ] || continue
    stamp=$(stat -c %Y "$path")
    minutes=""
    [ -n "$previous" ] && minutes=$(( (stamp - previous + 30) / 60 ))
    printf '%s %-22s %4s min\n' "$(date -u -d @"$stamp" +%H:%M:%S)" "$file" "$minutes"
    previous=$stamp
done

echo "detailed routes (DRT-0165, start of pin access) by log:"
for log in "$build"/logs/*.log "${build}_eco"/logs/*.log; do
    [ -e "$log" ] || continue
    count=$(grep -c 'DRT-0165' "$log" || true)
    [ "$count" -gt 0 ] && printf '  %-40s %d\n' "${log#build/}" "$count"
done
exit 0
