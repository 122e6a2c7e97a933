#!/bin/bash
# Scan chain shift check of a routed netlist
#
# With no arguments it checks the tile:
#   tests/scan/run.sh --top ppe_tile --netlist build/ppe_tile/ppe_tile.v --chains build/ppe_tile/scan_chains.txt
# For the top, give the tile's netlist as well, the SRAM model, and the
# tile's report eight times ahead of the top's own:
#   --netlist TILE.v --netlist TOP.v --model models/fakeram_256x128.sv
#   --chains build/ppe_tile/scan_chains.txt:8 --chains build/ppe_top/scan_chains.txt
# It runs in the simulator of tools/tools.mk, or in Verilator with --verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

build=${BUILD:-build}
simulator=default
top=""
netlists=()
models=()
reports=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=${2:?}; shift 2 ;;
    --netlist) netlists+=("${2:?}"); shift 2 ;;
    --model) models+=("${2:?}"); shift 2 ;;
    --chains) reports+=("${2:?}"); shift 2 ;;
    --verilator) simulator=verilator; shift ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$top" ] || top=ppe_tile
[ ${#netlists[@]} -gt 0 ] || netlists=("$build/ppe_tile/ppe_tile.v")
[ ${#reports[@]} -gt 0 ] || reports=("$build/ppe_tile/scan_chains.txt")

# check the inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$liberty_dir" ] || fail "no Liberty folder $liberty_dir"
for file in "${netlists[@]}" "${models[@]}" "${reports[@]%%:*}"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$simulator" = verilator ]; then
  command -v verilator > /dev/null || fail "verilator is not installed"
fi

work=$build/tb/scan_$top
[ "$simulator" = verilator ] && work=${work}_verilator
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# expected chains
python3 tests/scan/chain_report.py --out "$work/chains.args" "${reports[@]}" || fail "cannot read the chain reports"
read -r -a plusargs < "$work/chains.args"

# cell models from the kit's Liberty
python3 tests/scan/cell_models.py --liberty-dir "$liberty_dir" --out "$work/cells.sv" "${netlists[@]}" \
  || fail "cannot model the netlist's cells"

# name the netlist's top for the bench
echo "\`define SCAN_TOP $top" > "$work/scan_top.svh"
sources=("$work/cells.sv" "${models[@]}" "${netlists[@]}" "$work/scan_top.svh" tests/scan/ppe_scan_tb.sv)

status=0
if [ "$simulator" = verilator ]; then
  # Verilator takes about two minutes to build the tile's bench.
  echo "scan: building the bench for $top in Verilator"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module ppe_scan_tb -Mdir "$work/obj" -o scan_sim "${sources[@]}" \
      > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the bench did not build, see $work/build.log"
  fi
  echo "scan: built in $((SECONDS - start)) s, shifting from a random start state"
  "$work/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" 2>&1 | tee "$work/scan.log" \
    || status=$?
else
  # Take the simulator command from SIM_RUN in tools/tools.mk unless the
  # environment sets it. Its four states show a broken chain as unknown bits.
  if [ -z "${SIM_RUN:-}" ]; then
    SIM_RUN=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f - print 2>/dev/null || true)
  fi
  [ -n "$SIM_RUN" ] || fail "no simulator command (SIM_RUN) in tools/tools.mk"
  echo "scan: simulating $top from an unknown state"
  $SIM_RUN ppe_scan_tb "${sources[@]}" "${plusargs[@]}" 2>&1 | tee "$work/scan.log" || status=$?
fi
if [ "$status" -ne 0 ] || grep -q 'SCAN FAIL' "$work/scan.log" || ! grep -q '^SCAN PASS' "$work/scan.log"; then
  fail "see $work/scan.log"
fi
echo "scan: done in $((SECONDS - start)) s"
echo "SCAN PASS"
