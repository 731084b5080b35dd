#!/bin/sh
# A run in Poppy, four-state and without cell delays: simulate.sh LOG TOP SEED THREADS FILE...
# Each error that the run reports is repeated as a line
# "SIM_ERROR <time in ps> <message>" at the end of the log.

log=$1
top=$2
seed=$3
threads=$4
shift 4

poppy sim "$@" -nospecify --top "$top" --seed "$seed" --threads "$threads" > "$log" 2>&1
status=$?

awk '
    /^ERROR: / { message = substr($0, 8); next }
    message != "" && /Time: [0-9]+/ {
        match($0, /Time: [0-9]+/)
        print "SIM_ERROR " substr($0, RSTART + 6, RLENGTH - 6) " " message
        message = ""
    }
' "$log" > "$log.errors"
cat "$log.errors" >> "$log"
rm -f "$log.errors"

echo "SIM_EXIT $status" >> "$log"
exit 0
