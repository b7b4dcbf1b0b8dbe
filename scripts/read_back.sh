#!/bin/bash
# read_back.sh LOG ACCEPTED COMMAND...: a pass needs exit 0, a result line, and no error or warning line but those
# that match ACCEPTED
log=$1
accepted=${2:-a^}
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
faults=$(grep -E '\[(ERROR|WARNING)|^(Error|Warning)\b|FAIL|Traceback' "$log" | grep -Ev -- "$accepted")
results=$(grep -E '^(read-back|check_gds): ' "$log")

echo "$results" | grep -v '^$'
grep -E -- "$accepted" "$log" | sed 's/^/accepted: /'
if [ $status -ne 0 ] || [ -n "$faults" ] || [ -z "$results" ]; then
    echo "$faults" | grep -Ev '^$|^(read-back|check_gds): ' | head -5
    echo "FAIL $log (exit $status)"
    exit 1
fi
