#!/bin/bash
# ===========================================================================
# eco_rounds.sh - rounds of an ECO's detailed route until no marker is left
# ===========================================================================
# Usage: eco_rounds.sh IN_ODB OUT_ODB ROUNDS SOURCE_ODB REPORT_PREFIX PASSES
#                      THREADS VIA_IN_PIN
# IN_ODB.nets lists the nets at the markers of the route that wrote IN_ODB.
# While it lists any, one openroad session (eco_route_round.tcl) routes
# them again and writes the next database with its own list. OUT_ODB is
# the last database, written only when no marker is left; a missing list,
# a failed round or markers after ROUNDS rounds stop with an error. The
# script prints "rounds N" with the number of rounds run.
set -euo pipefail
if [ $# -ne 8 ]; then
  echo "eco_rounds.sh: 8 arguments, got $#" >&2
  exit 2
fi
in=$1; out=$2; rounds=$3; source=$4; prefix=$5; passes=$6; threads=$7; via_in_pin=$8
here=$(cd "$(dirname "$0")" && pwd)
current=$in
ran=0
for ((round = 1; ; round++)); do
  if [ ! -f "$current.nets" ]; then
    echo "eco_rounds.sh: no list of nets $current.nets" >&2
    exit 1
  fi
  if [ ! -s "$current.nets" ]; then
    break
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "eco_rounds.sh: markers left after $rounds rounds, at $(wc -l < "$current.nets") nets" >&2
    exit 1
  fi
  next=${out%.odb}_round$round.odb
  log=${prefix}_round$round.log
  if ! ROUND_IN=$current ROUND_OUT=$next ROUND_NETS=$current.nets ROUND_SOURCE=$source \
       ROUND_REPORT=${prefix}_round$round ROUND_PASSES=$passes ROUND_THREADS=$threads \
       ROUND_VIA_IN_PIN=$via_in_pin openroad -no_init -exit "$here/eco_route_round.tcl" > "$log" 2>&1; then
    tail -20 "$log" >&2
    echo "eco_rounds.sh: round $round failed" >&2
    exit 1
  fi
  grep '^ECO' "$log" || true
  current=$next
  ran=$round
done
if [ "$current" != "$out" ]; then
  cp "$current" "$out"
  cp "$current.nets" "$out.nets"
fi
echo "rounds $ran"
