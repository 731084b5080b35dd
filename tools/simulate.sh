#!/bin/sh
# A run in Poppy, without cell delays: simulate.sh LOG TOP SEED THREADS FILE...

log=$1
top=$2
seed=$3
threads=$4
shift 4

# Random start and activity
# SIM_RANDOM_START starts the state of every cell's table at random.
# SIM_ACTIVITY names a SAIF of the nets under SIM_ACTIVITY_SCOPE (a dotted
# path), recorded from SIM_ACTIVITY_FROM_PS to the end of the run.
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

# Errors with their times
# Each error is repeated at the end of the log as "SIM_ERROR <ps> <message>".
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
