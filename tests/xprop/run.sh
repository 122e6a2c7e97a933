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

# collect the sources
files=(rtl/ppe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/ppe_pkg.sv ] || files+=("$file")
done
files+=(models/*.sv tb/models/*.sv tb/ppe_model.sv tests/xprop/ppe_xprop_tb.sv)

# run and keep the log
log_dir=build/tb/xprop
mkdir -p "$log_dir"
echo "xprop: simulating ppe_xprop_tb from an unknown state"
status=0
$SIM_RUN ppe_xprop_tb "${files[@]}" "$@" 2>&1 | tee "$log_dir/xprop.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS' "$log_dir/xprop.log"; then
  echo "xprop: failed, see $log_dir/xprop.log"
  exit 1
fi
echo "xprop: passed"
