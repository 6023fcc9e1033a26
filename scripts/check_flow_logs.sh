#!/bin/sh
set -eu
logs=${1:?usage: check_flow_logs.sh LOG_FOLDER}

if ! ls "$logs"/*.log >/dev/null 2>&1; then
    echo "check_flow_logs: no logs in $logs" >&2
    exit 1
fi
found=$(grep -HE "\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found|\[WARNING STA-0471\]" "$logs"/*.log || true)
if [ -n "$found" ]; then
    echo "$found"
    echo "check_flow_logs: the constraints name objects that do not exist" >&2
    exit 1
fi
echo "check_flow_logs: every constraint matched"
