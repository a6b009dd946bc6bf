#!/usr/bin/env bash
# ECO stage: rounds of repair on extracted parasitics, on the routed database.
# Usage: eco.sh OPENROAD_COMMAND...
#
# Each round repairs on the parasitics extracted from the database that the
# round before it routed (eco.tcl), then routes the changed nets, repairs
# their antennas and extracts the result (eco_route.tcl). The repair costs
# its new nets by placement estimates, which run straight over the macros
# that the routes go around, so a round leaves misses of its own on those
# nets: in the release build of run 44, one round took 392 slew misses to
# 301. The next round sees them extracted. The stage ends after a round
# that finds no timing, electrical or antenna miss, or after ECO_ROUNDS
# rounds (8 by default: run 48 needed six); eco/rounds.txt lists each
# round's figures. Each round also splits the clock nets whose register
# clock pins are over the slew limit at tt, or whose pins come within 10 ps
# of the transition limit at ss (eco_clock.tcl lists them).
#
# ECO_FIRST_ROUND=N (by hand, after a stopped run) starts again at round N
# from round N-1's database and SPEFs, keeping the earlier rounds.
set -eo pipefail
rounds=${ECO_ROUNDS:-8}
# Each session's time goes to eco/session_times.txt.
# Usage: timed_session NAME LOG COMMAND...
timed_session() {
  local name=$1 log=$2 start
  shift 2
  start=$(date +%s)
  "$@" 2>&1 | tee "$log"
  echo "$name $(( $(date +%s) - start )) s" >> "$stage/session_times.txt"
}
first=${ECO_FIRST_ROUND:-1}
stage=$VFE_BUILD/eco
mkdir -p "$stage"
rm -f "$stage"/vfe.odb
if [ "$first" -eq 1 ]; then
  rm -rf "$stage"/round_* "$stage"/rounds.txt "$stage"/session_times.txt
  # The routed database is extracted in a session of its own (eco_extract.tcl
  # says why); each later round reads the SPEFs that eco_route.tcl wrote.
  input=$VFE_BUILD/route/vfe.odb
  VFE_ECO_INPUT=$input timed_session extract "$stage/eco_extract.log" "$@" flow/vfe/eco_extract.tcl
else
  input=$stage/round_$((first - 1)).odb
  if [ ! -f "$input" ]; then
    echo "eco: $input missing, cannot start at round $first" >&2
    exit 1
  fi
  for later in $(seq "$first" "$rounds"); do
    rm -rf "$stage/round_$later" "$stage/round_$later.odb"
  done
  echo "eco: started again at round $first" | tee -a "$stage/rounds.txt"
  # The SPEFs in the stage's folder are those of the last round that was
  # routed, which may be later than round $((first - 1)): extracted again.
  VFE_ECO_INPUT=$input timed_session extract "$stage/eco_extract.log" "$@" flow/vfe/eco_extract.tcl
fi

for round in $(seq "$first" "$rounds"); do
  # Clock pins over the slew limit at tt, read in a session of its own with
  # the typical corner, which the repair sessions do not load, and clock nets
  # near the transition limit at ss, in another. The two only read the
  # round's database and SPEFs and write files of their own, so they run side
  # by side.
  mkdir -p "$stage/round_$round"
  VFE_ECO_INPUT=$input VFE_ECO_ROUND=$round VFE_ECO_CLOCK_CORNER=typical \
    timed_session "round $round clock tt" "$stage/eco_clock_$round.log" "$@" flow/vfe/eco_clock.tcl > /dev/null &
  typical_session=$!
  VFE_ECO_INPUT=$input VFE_ECO_ROUND=$round VFE_ECO_CLOCK_CORNER=slow \
    timed_session "round $round clock ss" "$stage/eco_clock_slow_$round.log" "$@" flow/vfe/eco_clock.tcl > /dev/null &
  slow_session=$!
  typical_status=0
  wait $typical_session || typical_status=$?
  slow_status=0
  wait $slow_session || slow_status=$?
  if [ "$typical_status" -ne 0 ] || [ "$slow_status" -ne 0 ]; then
    echo "eco: round $round: a clock session failed (tt $typical_status, ss $slow_status)" >&2
    exit 1
  fi
  VFE_ECO_INPUT=$input VFE_ECO_ROUND=$round timed_session "round $round repair" "$stage/eco_$round.log" "$@" flow/vfe/eco.tcl
  if [ ! -f "$stage/round_$round/repaired.odb" ]; then
    echo "eco: round $round found no miss; $input is the stage's database" | tee -a "$stage/rounds.txt"
    cp "$input" "$stage/vfe.odb"
    exit 0
  fi
  VFE_ECO_ROUND=$round timed_session "round $round route and extraction" "$stage/eco_route_$round.log" "$@" flow/vfe/eco_route.tcl
  input=$stage/round_$round.odb
done
echo "eco: $rounds rounds run; the last round's database is the stage's, with the misses that its figures show" | tee -a "$stage/rounds.txt"
cp "$input" "$stage/vfe.odb"
