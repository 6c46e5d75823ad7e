#!/bin/bash
# ===========================================================================
# scan_shift.sh - shift simulation through the stitched scan chains
# ===========================================================================
set -euo pipefail

usage="usage: scripts/scan_shift.sh [--faults FILE] [--out DIR] [ODB [CHAINS_JSON]]"
root=$(cd "$(dirname "$0")/.." && pwd)
odb=$root/build/pnr/3_3_scan.odb
chains=$root/build/pnr/3_3_scan_chains.json
out=$root/build/scan_shift
faults=""
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --faults) faults=$(realpath -m "${2:?$usage}"); shift ;;
    --out)    out=$(realpath -m "${2:?$usage}"); shift ;;
    -*)       echo "$usage" >&2; exit 2 ;;
    *)        positional+=("$(realpath -m "$1")") ;;
  esac
  shift
done
[ ${#positional[@]} -ge 1 ] && odb=${positional[0]}
[ ${#positional[@]} -ge 2 ] && chains=${positional[1]}
cd "$root"

for tool in openroad yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "SCAN SHIFT FAIL missing tool: $tool"; exit 1; }
done
for file in "$odb" "$chains" ${faults:+"$faults"}; do
  [ -f "$file" ] || { echo "SCAN SHIFT FAIL not found: $file (make scan writes the database and chains)"; exit 1; }
done
liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
if ! ls "$liberty"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib* >/dev/null 2>&1; then
  echo "SCAN SHIFT FAIL no ASAP7 Liberty in $liberty (FLOW_HOME must point to the flow)"
  exit 1
fi

mkdir -p "$out"
rm -f "$out"/{netlist.tcl,netlist.v,netlist_faults.v,cells.v,scan_chains.svh,scan.vvp,*.log}
echo "database $odb"
echo "chains   $chains"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Taps and other cells without logic are left out
cat >"$out/netlist.tcl" <<EOF
read_db $odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
EOF
if ! openroad -no_init -exit -threads 1 "$out/netlist.tcl" >"$out/netlist.log" 2>&1; then
  tail -5 "$out/netlist.log"
  echo "SCAN SHIFT FAIL the netlist could not be written (log in $out/netlist.log)"
  exit 1
fi

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Zero-delay models from the Liberty functions. Their flops update with
# nonblocking assignments, so the delta cycle that the clock gates add to a
# gated clock cannot let a bit pass two flops on one edge. Yosys writes no
# model for the clock gate, whose model comes from tb/cells.
reads=""
for threshold in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    reads+="read_liberty -ignore_miss_func $(ls "$liberty"/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib* | head -1); "
  done
done
if ! yosys -q -p "$reads write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1; then
  tail -5 "$out/cells.log"
  echo "SCAN SHIFT FAIL yosys could not read the Liberty models (log in $out/cells.log)"
  exit 1
fi

# ---------------------------------------------------------------------------
# Chain include and faults
# ---------------------------------------------------------------------------

netlist=$out/netlist.v
bench_args=("$chains" "$out/scan_chains.svh")
if [ -n "$faults" ]; then
  netlist=$out/netlist_faults.v
  bench_args+=(--faults "$faults" --netlist "$out/netlist.v" --netlist-out "$netlist")
  echo "faults   $faults"
  grep -E '^(swap|cut) ' "$faults"
fi
python3 scripts/scan_bench.py "${bench_args[@]}"
[ -f "$netlist" ] || cp "$out/netlist.v" "$netlist"

# ---------------------------------------------------------------------------
# Compile and run
# ---------------------------------------------------------------------------

start=$SECONDS
if ! iverilog -g2012 -o "$out/scan.vvp" -s tmu_scan_tb -I "$out" "$out/cells.v" tb/cells/*.v \
     tb/macros/*.v "$netlist" tb/tmu_scan_tb.sv >"$out/compile.log" 2>&1; then
  grep -E 'error|sorry|Unknown' "$out/compile.log" | head -20 || true
  echo "SCAN SHIFT FAIL iverilog could not compile the netlist (log in $out/compile.log)"
  exit 1
fi
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
status=0
vvp -n "$out/scan.vvp" >"$out/run.log" 2>&1 || status=$?
grep -E '^(chain [0-9]|SCAN SHIFT)' "$out/run.log" || true
echo "simulated in $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  echo "SCAN SHIFT FAIL vvp exited with status $status (log in $out/run.log)"
  exit 1
fi

if [ -z "$faults" ]; then
  if ! grep -qx 'SCAN SHIFT PASS' "$out/run.log"; then
    grep -qx 'SCAN SHIFT FAIL' "$out/run.log" || echo "SCAN SHIFT FAIL the bench ended without a result (log in $out/run.log)"
    exit 1
  fi
  exit 0
fi

# With faults, exactly the chains that they touch must fail
expected=$(awk '$1 == "swap" || $1 == "cut" {print $2}' "$faults" | sort -un)
failing=$(awk '/^chain [0-9]+ .*: FAIL/ {print $2}' "$out/run.log" | sort -un)
if ! grep -qx 'SCAN SHIFT FAIL' "$out/run.log"; then
  echo "SCAN SHIFT BAD RUN PASSED, so the bench cannot see a broken chain"
  exit 1
fi
if [ "$expected" != "$failing" ]; then
  echo "SCAN SHIFT BAD RUN failed on chains $(echo $failing), expected $(echo $expected)"
  exit 1
fi
echo "SCAN SHIFT BAD RUN failed as expected, on chains $(echo $failing)"
