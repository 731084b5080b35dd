#!/bin/sh
# A run in Poppy, four-state and without cell delays: simulate.sh LOG TOP SEED THREADS FILE...
# Optional settings from the environment:
#   SIM_RANDOM_START=1       the state of every cell's table starts random
#   SIM_ACTIVITY=FILE        SAIF of the nets under SIM_ACTIVITY_SCOPE (dotted path),
#                            from SIM_ACTIVITY_FROM_PS to the end of the run
# Each error that the run reports is repeated as a line
# "SIM_ERROR <time in ps> <message>" at the end of the log.

log=$1
top=$2
seed=$3
threads=$4
shift 4

options=""
if [ -n "$SIM_RANDOM_START" ]; then
    options="$options -initreg random:$seed"
fi
if [ -n "$SIM_ACTIVITY" ]; then
    options="$options --activity $SIM_ACTIVITY --activity-scope $SIM_ACTIVITY_SCOPE"
    options="$options --activity-from ${SIM_ACTIVITY_FROM_PS:-0}"
fi

poppy sim "$@" -nospecify --top "$top" --seed "$seed" --threads "$threads" $options > "$log" 2>&1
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
