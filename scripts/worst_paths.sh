#!/bin/bash
# Worst setup and hold path of each mode and corner of a sign-off run, cut
# from the run's timing reports (the first path of each setup.rpt and
# hold.rpt), for a run's record: worst_paths.sh SIGNOFF_OUT RECORD_DIR [PREFIX]
# Fails when a report is missing or holds no path.
set -euo pipefail
out=$1
record=$2
prefix=${3:-}
mkdir -p "$record"
count=0
for report in "$out"/timing/*/*/setup.rpt "$out"/timing/*/*/hold.rpt; do
    [ -e "$report" ] || { echo "worst_paths: no timing report under $out/timing" >&2; exit 1; }
    corner=$(basename "$(dirname "$report")")
    mode=$(basename "$(dirname "$(dirname "$report")")")
    kind=$(basename "$report" .rpt)
    target=$record/${prefix}${kind}_${mode}_${corner}.txt
    awk 'NR > 1 && /^Startpoint:/ { exit } { print } /slack \((MET|VIOLATED)\)/ { found = 1 } END { exit !found }' \
        "$report" > "$target" || { echo "worst_paths: no path in $report" >&2; exit 1; }
    count=$((count + 1))
done
echo "worst_paths: $count paths written to $record"
