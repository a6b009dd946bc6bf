#!/usr/bin/env bash
# Runs the detailed-route stage and stops it once it no longer converges.
# Usage: route_watch.sh LOG STALL_PASSES STALL_FLOOR COMMAND...
# After each router pass ("Number of violations") the count is compared with
# the lowest so far. STALL_PASSES passes in a row without a new lowest count
# end the command, and the stage fails with the reason in LOG. A pass with no
# violation ends a route, so the count starts afresh for the next one (the
# antenna rounds).
# A route whose lowest count is at most STALL_FLOOR is left to the router's
# pass limit: the router writes no database when it is stopped, and its
# single-thread passes near the end lower the count only every five to eight
# passes (run 58: 79 for five passes, then 26; 4 for ten passes, then 2).
set -u
log=$1
stall_passes=$2
stall_floor=$3
shift 3

: > "$log"
setsid "$@" >> "$log" 2>&1 &
pid=$!
tail -n +1 -f --pid="$pid" "$log" &

best=""
since_best=0
seen=0
stopped=0
while kill -0 "$pid" 2>/dev/null; do
  sleep ${ROUTE_WATCH_PERIOD:-15}
  mapfile -t counts < <(sed -n 's/.*DRT-0199\] *Number of violations = \([0-9]*\)\..*/\1/p' "$log")
  while [ "$seen" -lt "${#counts[@]}" ]; do
    count=${counts[$seen]}
    seen=$((seen + 1))
    if [ "$count" -eq 0 ]; then
      best=""
      since_best=0
    elif [ -z "$best" ] || [ "$count" -lt "$best" ]; then
      best=$count
      since_best=0
    else
      since_best=$((since_best + 1))
    fi
  done
  if [ "$since_best" -ge "$stall_passes" ] && [ "$best" -gt "$stall_floor" ]; then
    echo "route watch: no new lowest violation count in $since_best passes (lowest $best), route stopped" >> "$log"
    kill -TERM -- "-$pid" 2>/dev/null
    stopped=1
    break
  fi
done

wait "$pid"
status=$?
sleep 1
if [ "$stopped" -eq 1 ]; then
  exit 1
fi
exit "$status"
