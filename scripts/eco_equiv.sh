#!/usr/bin/env bash
# ===========================================================================
# eco_equiv.sh - changed register cones of an ECO against a netlist
# ===========================================================================

set -euo pipefail

usage() {
  echo "usage: eco_equiv.sh [--differ] --out DIR ECO_DESIGN REFERENCE_NETLIST" >&2
  exit 2
}

expect=equivalent
out=""
while [[ $# -gt 2 ]]; do
  case $1 in
    --differ) expect=different; shift ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ $# -eq 2 && -n $out ]] || usage
eco=$(realpath "$1")
reference=$(realpath "$2")
here=$(dirname "$(realpath "$0")")
mkdir -p "$out"
out=$(realpath "$out")

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
# Only registers that a used spare gate reaches in one cycle are compared.
# Their cones are cut at registers, macros, clock gates and ports, whose
# names the flow keeps.
CONE_DESIGN=$eco CONE_TARGETS=$out/registers.txt CONE_FROM_SPARES=1 CONE_OUT=$out/eco_cone.v \
  openroad -no_init -exit "$here/eco_cones.tcl" > "$out/eco_cone.log" 2>&1 \
  || { tail -5 "$out/eco_cone.log"; exit 1; }
CONE_DESIGN=$reference CONE_TARGETS=$out/registers.txt CONE_OUT=$out/reference_cone.v \
  openroad -no_init -exit "$here/eco_cones.tcl" > "$out/reference_cone.log" 2>&1 \
  || { tail -5 "$out/reference_cone.log"; exit 1; }
grep -h '^cones:' "$out/eco_cone.log" "$out/reference_cone.log"
if [[ ! -s $out/registers.txt ]]; then
  echo "FAIL  no used spare gate reaches a register"
  exit 1
fi

# An input that only one cone reads is declared in the other too, unused
python3 - "$out/eco_cone.v" "$out/reference_cone.v" <<'EOF'
import re, sys
texts = {path: open(path).read() for path in sys.argv[1:]}
inputs = {path: set(re.findall(r'^  input (\S+?),?$', text, re.M)) for path, text in texts.items()}
every = set().union(*inputs.values())
for path, text in texts.items():
    missing = sorted(every - inputs[path])
    declared = ''.join(f'  input {name},\n' for name in missing)
    open(path, 'w').write(text.replace('module cone (\n', 'module cone (\n' + declared, 1))
EOF

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
libs=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+="read_liberty -ignore_miss_func $(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1); "
  done
done

yosys -q -l "$out/proof.log" -p "
  $libs
  read_verilog $out/reference_cone.v
  rename cone reference
  read_verilog $out/eco_cone.v
  rename cone eco
  miter -equiv -flatten -make_outputs reference eco miter
  hierarchy -top miter
  sat -verify -prove trigger 0 -show-ports miter
" > /dev/null 2>&1 && result=equivalent || result=different

if grep -q 'SUCCESS' "$out/proof.log" && [[ $result == equivalent ]]; then
  echo "cones equivalent: $(wc -l < "$out/registers.txt") registers"
elif grep -q 'FAIL' "$out/proof.log" && [[ $result == different ]]; then
  echo "cones differ: $(wc -l < "$out/registers.txt") registers, counterexample in $out/proof.log"
else
  echo "FAIL  the proof ended without a verdict, see $out/proof.log"
  exit 1
fi

if [[ $result == "$expect" ]]; then
  echo "PASS  $expect, as expected"
else
  echo "FAIL  $result, expected $expect"
  exit 1
fi
