#!/bin/bash
# ===========================================================================
# eco_route_incr.sh - incremental route of a respin step, with restarts
# ===========================================================================
# Usage: eco_route_incr.sh ECO_DIR CHANGE ATTEMPTS
# Runs eco_route_incr.tcl on ECO_DIR/6_access.odb. When the router stops on
# DRT-1231 (a pin with no access point in the routing window of its net's
# wires), the pin goes into ECO_DIR/6_access.release, whose nets the next
# attempt routes from their guides, and the route starts again, at most
# ATTEMPTS times in all. Any other failure, a DRT-1231 line that cannot be
# read, a pin named twice or the last attempt failing stops the script.
# ECO_OPENROAD replaces the OpenROAD command (the driver's test).
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "eco_route_incr.sh: 3 arguments, got $#" >&2
  exit 2
fi
dir=$1; change=$2; attempts=$3
here=$(cd "$(dirname "$0")" && pwd)
openroad_command=${ECO_OPENROAD:-openroad -no_init -exit}
release=$dir/6_access.release
rm -f "$release"
for ((attempt = 1; attempt <= attempts; attempt++)); do
  log=$dir/logs/eco_${change}_route$attempt.log
  if ECO_DIR=$dir ECO_CHANGE=$change $openroad_command "$here/eco_route_incr.tcl" > "$log" 2>&1; then
    grep '^ECO' "$log" || true
    echo "attempts $attempt"
    exit 0
  fi
  grep '^ECO' "$log" || true
  line=$(grep -m1 'DRT-1231' "$log" || true)
  if [ -z "$line" ]; then
    tail -20 "$log" >&2
    echo "eco_route_incr.sh: attempt $attempt failed" >&2
    exit 1
  fi
  pin=$(sed -n 's/^.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' <<< "$line")
  if [ -z "$pin" ]; then
    echo "eco_route_incr.sh: cannot read the pin of: $line" >&2
    exit 1
  fi
  if [ -f "$release" ] && grep -qxF "$pin" "$release"; then
    echo "eco_route_incr.sh: $pin stopped the route again after its net lost its wires" >&2
    exit 1
  fi
  echo "ECO attempt $attempt stopped on DRT-1231 at $pin"
  echo "$pin" >> "$release"
done
echo "eco_route_incr.sh: still stopping on DRT-1231 after $attempts attempts" >&2
exit 1
