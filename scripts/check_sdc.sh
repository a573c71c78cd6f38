#!/bin/bash
# Constraint check verdict
set -euo pipefail

mode=$1
log=$2
report_dir=$3
failures=0

# Look for messages while the constraints were read
if ! grep -q '^sdc check: read done' "$log"; then
    echo "sdc check $mode: FAIL, the constraints were not read to the end (see $log)"
    exit 1
fi
sed -n '/^sdc check: reading/,/^sdc check: read done/p' "$log" > "$report_dir/sdc_messages_$mode.txt"
if grep -E -i 'warning|error' "$report_dir/sdc_messages_$mode.txt"; then
    echo "sdc check $mode: messages while reading the constraints"
    failures=$((failures + 1))
fi

# Look for gaps that check_setup found
setup_report="$report_dir/check_setup_$mode.txt"
if [ ! -f "$setup_report" ]; then
    echo "sdc check $mode: FAIL, no check_setup report"
    exit 1
fi
if grep -q . "$setup_report"; then
    head -n 40 "$setup_report"
    echo "sdc check $mode: check_setup is not clean"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "sdc check $mode: FAIL"
    exit 1
fi
echo "sdc check $mode: pass"
