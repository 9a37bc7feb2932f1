#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stage.sh  One release stage under a wall-time limit
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -lt 5 ]; then
    echo "usage: stage.sh RECORD NAME LIMIT_SECONDS LOG COMMAND..." >&2
    exit 2
fi
record=$1
name=$2
limit=$3
log=$4
shift 4

# ---- Run under the limit ---------------------------------------------------

# A limit of 0 means none. A stage still running after TERM gets KILL once the
# grace period has passed, because nextpnr can sit in one long step.
grace=${KILL_GRACE:-60}
start=$SECONDS
timeout --kill-after="$grace" "$limit" "$@" > "$log" 2>&1 &
child=$!

# timeout puts the stage in a process group of its own, which an interrupt
# at the terminal does not reach, so a stop of this script is passed on.
interrupted=0
trap 'interrupted=1; kill -TERM $child 2>/dev/null' INT TERM HUP
wait $child
result=$?
if [ $interrupted -eq 1 ]; then
    wait $child
    result=$?
fi
elapsed=$((SECONDS - start))

# ---- Record ----------------------------------------------------------------

if [ $interrupted -eq 1 ]; then
    printf '%-28s interrupted after %d s  FAIL\n' "$name" $elapsed >> "$record"
    exit 130
elif [ "$limit" != 0 ] && { [ $result -eq 124 ] || [ $result -eq 137 ]; } && [ $elapsed -ge "$limit" ]; then
    printf '%-28s not finished (stopped after %d s)  FAIL\n' "$name" $elapsed >> "$record"
    exit 124
fi
printf '%-28s %6d s  %s\n' "$name" $elapsed "$([ $result -eq 0 ] && echo pass || echo FAIL)" >> "$record"
exit $result
