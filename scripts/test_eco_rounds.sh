#!/bin/bash
# ===========================================================================
# test_eco_rounds.sh - the route ECO's round driver with a stand-in for
# OpenROAD
# ===========================================================================
# The stand-in (ECO_OPENROAD) writes what a check or a round would, as the
# case asks: a check that lists no net must end the driver at once with the
# input as its result; a check that lists nets must start a round, whose
# database is then checked; a failed check, a check that writes no list,
# nets left after the last round and a wrong argument count must each stop
# the driver, and a stopped driver writes no result.
set -u
driver=${ECO_ROUNDS_DRIVER:-$(dirname "$0")/../flow/scripts/eco_rounds.sh}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/stand_in.sh" <<'STUB'
#!/bin/bash
# $1 is the script; the case is in STAND_IN_CASE
case $(basename "$1") in
  eco_route_check.tcl)
    case $STAND_IN_CASE in
      clean) : > "$CHECK_DB.nets" ;;
      fail) exit 1 ;;
      silent) ;;
      once) if [[ $CHECK_DB == *_round1.odb ]]; then : > "$CHECK_DB.nets"; else echo _045002_ > "$CHECK_DB.nets"; fi ;;
      always) echo _045002_ > "$CHECK_DB.nets" ;;
    esac
    echo "ECO check: stand-in" ;;
  eco_route_round.tcl)
    echo "routed $(cat "$ROUND_NETS")" > "$ROUND_OUT"; : > "$ROUND_OUT.router"
    echo "ECO round: stand-in" ;;
esac
STUB
chmod +x "$work/stand_in.sh"
export ECO_OPENROAD=$work/stand_in.sh
failures=0
expect() {
  if [ "$2" = "$3" ]; then echo "PASS  $1"; else echo "FAIL  $1 (got $2, expected $3)"; failures=$((failures + 1)); fi
}
run() {
  rm -f "$work/out.odb" "$work"/out_round*.odb
  echo database > "$work/in.odb"
  STAND_IN_CASE=$1 "$driver" "$work/in.odb" "$work/ref.odb" "$work/out.odb" ${2:-2} src "$work/r" 1 1 0 2> /dev/null \
    | grep -v '^ECO'
  return "${PIPESTATUS[0]}"
}
result() { cat "$work/out.odb" 2> /dev/null || echo none; }

out=$(run clean); status=$?
expect "clean check: no round" "$status $out" "0 rounds 0"
expect "clean check: input is the result" "$(result)" database
out=$(run once); status=$?
expect "one marker: one round" "$status $out" "0 rounds 1"
expect "one marker: the round's database is the result" "$(result)" "routed _045002_"
run fail > /dev/null; status=$?
expect "failed check stops the driver" "$status $(result)" "1 none"
run silent > /dev/null; status=$?
expect "check without a list stops the driver" "$status $(result)" "1 none"
run always 2 > /dev/null; status=$?
expect "markers after the last round stop the driver" "$status $(result)" "1 none"
"$driver" "$work/in.odb" "$work/ref.odb" "$work/out.odb" 2 src "$work/r" 1 1 > /dev/null 2>&1
expect "eight arguments stop the driver" $? 2
if [ "$failures" -gt 0 ]; then
  echo "ECO ROUND DRIVER FAIL"
  exit 1
fi
echo "ECO ROUND DRIVER PASS"
