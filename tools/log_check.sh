#!/usr/bin/env bash
log=$1
[[ -s $log ]] || { echo "$log: missing or empty"; exit 1; }
status=0
if grep -E '\[WARNING STA-0(36[0-9]|471)\]' "$log"; then
    echo "$log: a constraint matches nothing"
    status=1
fi
if grep -E 'There (is|are) [0-9]+ unconstrained endpoints?' "$log"; then
    echo "$log: unconstrained endpoints"
    status=1
fi
if grep -E '^\[ERROR' "$log"; then
    status=1
fi
exit $status
