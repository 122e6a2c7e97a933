#!/bin/bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take the simulator command from SIM_RUN in tools/tools.mk unless the
# environment sets it. It is called as "$SIM_RUN TOP FILES... PLUSARGS", and
# extra arguments of this script pass on as plusargs (for example +skip_reset).
if [ -z "${SIM_RUN:-}" ]; then
  SIM_RUN=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f - print 2>/dev/null || true)
fi
if [ -z "$SIM_RUN" ]; then
  echo "xprop: no simulator command (SIM_RUN) in tools/tools.mk" >&2
  echo "XPROP FAIL"
  exit 1
fi

# Collect the sources: the RTL, or with --netlist FILE (repeatable) the
# routed netlists with cell models from the kit's Liberty and the SRAM model.
netlists=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("${2:?}"); shift 2 ;;
    *) plusargs+=("$1"); shift ;;
  esac
done
log_dir=build/tb/xprop
files=(rtl/ppe_pkg.sv)
if [ ${#netlists[@]} -eq 0 ]; then
  for file in rtl/*.sv; do
    [ "$file" = rtl/ppe_pkg.sv ] || files+=("$file")
  done
  files+=(models/*.sv tb/models/*.sv)
else
  log_dir=build/tb/xprop_netlist
  mkdir -p "$log_dir"
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || { echo "xprop: missing netlist $file"; echo "XPROP FAIL"; exit 1; }
  done
  [ -n "${FLOW_HOME:-}" ] || { echo "xprop: FLOW_HOME is not set"; echo "XPROP FAIL"; exit 1; }
  echo "xprop: modelling the cells of ${netlists[*]}"
  python3 tests/scan/cell_models.py --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" --out "$log_dir/cells.sv" \
    "${netlists[@]}" || { echo "XPROP FAIL"; exit 1; }
  files+=("$log_dir/cells.sv" models/*.sv "${netlists[@]}")
fi
files+=(tb/ppe_interface_pkg.sv tb/ppe_model.sv tests/xprop/ppe_xprop_tb.sv)

# run and keep the log
mkdir -p "$log_dir"
echo "xprop: simulating ppe_xprop_tb from an unknown state"
status=0
$SIM_RUN ppe_xprop_tb "${files[@]}" ${plusargs[@]+"${plusargs[@]}"} 2>&1 | tee "$log_dir/xprop.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS' "$log_dir/xprop.log"; then
  echo "xprop: failed, see $log_dir/xprop.log"
  exit 1
fi
echo "xprop: passed"
