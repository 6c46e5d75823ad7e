#!/bin/bash
# ===========================================================================
# eco_rounds.sh - check an ECO's detailed route, and route the nets at its
# markers again until none is left
# ===========================================================================
# Usage: eco_rounds.sh IN_ODB REFERENCE_ODB OUT_ODB ROUNDS SOURCE_ODB
#                      REPORT_PREFIX PASSES THREADS VIA_IN_PIN
# IN_ODB is a routed database, REFERENCE_ODB the one its route started
# from, and IN_ODB.router lists the nets at its router's markers. Each
# check (eco_route_check.tcl) and each round (eco_route_round.tcl) runs in
# an OpenROAD session of its own. While a check lists nets, a round routes
# them again and its result is checked in turn. OUT_ODB is the last
# database, written only when a check lists no net; a failed session, a
# missing list or nets left after ROUNDS rounds stop with an error. The
# script prints "rounds N" with the number of rounds run. ECO_OPENROAD
# replaces the OpenROAD command (the driver's test).
set -euo pipefail
if [ $# -ne 9 ]; then
  echo "eco_rounds.sh: 9 arguments, got $#" >&2
  exit 2
fi
in=$1; reference=$2; out=$3; rounds=$4; source=$5; prefix=$6; passes=$7; threads=$8; via_in_pin=$9
here=$(cd "$(dirname "$0")" && pwd)
openroad_command=${ECO_OPENROAD:-openroad -no_init -exit}
current=$in
for ((round = 0; ; round++)); do
  log=${prefix}_check$round.log
  rm -f "$current.nets"
  if ! CHECK_DB=$current CHECK_REFERENCE=$reference CHECK_REPORT=${prefix}_check$round \
       CHECK_THREADS=$threads $openroad_command "$here/eco_route_check.tcl" > "$log" 2>&1; then
    tail -20 "$log" >&2
    echo "eco_rounds.sh: check $round failed" >&2
    exit 1
  fi
  grep '^ECO' "$log" || true
  if [ ! -f "$current.nets" ]; then
    echo "eco_rounds.sh: check $round wrote no list of nets $current.nets" >&2
    exit 1
  fi
  if [ ! -s "$current.nets" ]; then
    break
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "eco_rounds.sh: markers left after $rounds rounds, at $(wc -l < "$current.nets") nets" >&2
    exit 1
  fi
  next=${out%.odb}_round$((round + 1)).odb
  log=${prefix}_round$((round + 1)).log
  if ! ROUND_IN=$current ROUND_OUT=$next ROUND_NETS=$current.nets ROUND_SOURCE=$source \
       ROUND_REPORT=${prefix}_round$((round + 1)) ROUND_PASSES=$passes ROUND_THREADS=$threads \
       ROUND_VIA_IN_PIN=$via_in_pin $openroad_command "$here/eco_route_round.tcl" > "$log" 2>&1; then
    tail -20 "$log" >&2
    echo "eco_rounds.sh: round $((round + 1)) failed" >&2
    exit 1
  fi
  grep '^ECO' "$log" || true
  reference=$current
  current=$next
done
if [ "$current" != "$out" ]; then
  cp "$current" "$out"
fi
echo "rounds $round"
