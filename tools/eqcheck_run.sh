#!/bin/sh
# eqcheck run and verdict

set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 RUN_DIR [EXPECTED_EXIT]" >&2
    exit 2
fi
expected=${2:-0}
EQCHECK=${EQCHECK:-eqcheck}

# Enter the run folder by its real path
# eqcheck refuses a path through a symbolic link.
cd "$1"
cd "$(pwd -P)"
[ -f job.yaml ] || { echo "eqcheck run: no job.yaml in $(pwd)"; exit 5; }

echo "eqcheck run: $(pwd), expecting exit $expected"
rm -f report.json eqcheck.log open.txt
start=$(date +%s)
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck run: exit $status after $(( $(date +%s) - start )) s, log in $(pwd)/run.log"

# Print the verdict
strip='s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
verdict=$(grep -m 1 'Verdict:' run.log | sed "$strip" || true)
if [ -n "$verdict" ]; then
    echo "$verdict"
else
    tail -n 20 run.log
fi

# Check that only cells without pins were dropped
# eqcheck drops cells that it cannot read, and says so only in the verdict.
if [ "$status" -eq 0 ]; then
    pinless=$(grep -cE '^[[:space:]]*[^[:space:]]+[[:space:]]+[^[:space:]]+[[:space:]]*\(\);' in/net.v || true)
    dropped=$(echo "$verdict" | sed -n 's/.*instances dropped: \([0-9]*\) in the golden, \([0-9]*\) in the candidate.*/\1 \2/p')
    if [ "$dropped" != "0 $pinless" ]; then
        echo "eqcheck run: dropped instances (golden, candidate) are '$dropped', but the netlist has $pinless cells without pins"
        status=6
    else
        echo "eqcheck run: $pinless cells without pins (taps and fillers) dropped, none other"
    fi
fi

# List what stays open when there is no answer
if [ "$status" -eq 2 ]; then
    "$EQCHECK" open --config job.yaml open.txt > open.log 2>&1 || true
    echo "eqcheck run: open points in $(pwd)/open.txt, summary in open.log"
    cat open.txt open.log 2>/dev/null | grep -v '^$' | head -n 40 | cut -c 1-300
fi

# Show the first differences
if [ "$status" -eq 1 ]; then
    grep -E 'Found difference|diagnosis:' run.log | head -n 8 | sed "$strip" || true
fi

if [ "$status" -ne "$expected" ]; then
    echo "eqcheck run: FAIL (result $status, expected $expected)"
    exit 1
fi
echo "eqcheck run: PASS (result $status as expected)"
