#!/bin/bash
# ===========================================================================
# test_eco_rounds.sh - the route ECO's round driver on inputs that need no
# router
# ===========================================================================
# An empty list of marker nets must end the rounds at once and give the
# input as the result; a missing list, a wrong argument count and a list
# that is not empty when no round is left must each stop the driver.
set -u
driver=$(dirname "$0")/../flow/scripts/eco_rounds.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
expect() {
  if [ "$2" = "$3" ]; then echo "PASS  $1"; else echo "FAIL  $1 (got $2, expected $3)"; failures=$((failures + 1)); fi
}
echo database > "$work/in.odb"
"$driver" "$work/in.odb" "$work/out.odb" 3 src "$work/r" 1 1 0 > /dev/null 2>&1
expect "missing list stops the driver" $? 1
: > "$work/in.odb.nets"
out=$("$driver" "$work/in.odb" "$work/out.odb" 3 src "$work/r" 1 1 0 2>&1)
expect "empty list: no round" "$out" "rounds 0"
expect "empty list: input is the result" "$(cat "$work/out.odb" 2> /dev/null)" database
"$driver" "$work/in.odb" "$work/out.odb" 3 src "$work/r" 1 1 > /dev/null 2>&1
expect "seven arguments stop the driver" $? 2
echo _045002_ > "$work/in.odb.nets"
rm -f "$work/out.odb"
"$driver" "$work/in.odb" "$work/out.odb" 0 src "$work/r" 1 1 0 > /dev/null 2>&1
expect "nets left with no round stop the driver" $? 1
expect "nets left: no result written" "$([ -e "$work/out.odb" ] && echo written || echo none)" none
if [ "$failures" -gt 0 ]; then
  echo "ECO ROUND DRIVER FAIL"
  exit 1
fi
echo "ECO ROUND DRIVER PASS"
