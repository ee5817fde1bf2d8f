#!/usr/bin/env bash
# usage: CHECK_REPORT=FILE targets_run.sh [--expect-fail ROW] COMMAND...
# Passes when the command exits 0 and its fresh report ends in PASS. With
# --expect-fail it passes only when the check failed on a row that starts with ROW.
set -u
expect=""
if [[ ${1-} == --expect-fail ]]; then
    expect=$2
    shift 2
fi
report=${CHECK_REPORT:?CHECK_REPORT is not set}
log=${report%.txt}.log
mkdir -p "$(dirname "$report")"
rm -f "$report"

"$@" >"$log" 2>&1
status=$?

if [[ -f $report ]]; then
    cat "$report"
else
    echo "FAIL  no report from the check (exit status $status), last lines of $log:"
    tail -5 "$log" | sed 's/^/      | /'
fi
verdict=$(tail -1 "$report" 2>/dev/null)

if [[ -z $expect ]]; then
    if ((status == 0)) && [[ $verdict == PASS* ]]; then
        exit 0
    fi
    ((status != 0)) && echo "FAIL  exit status $status, log in $log"
    exit 1
fi

if ((status != 0)) && [[ $verdict == FAIL* ]] && grep -q "^FAIL  $expect" "$report"; then
    echo "pass  the check failed on the bad input at '$expect'"
    exit 0
fi
echo "FAIL  the check did not fail at '$expect' on the bad input"
exit 1
