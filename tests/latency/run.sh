#!/bin/bash
# Register latency check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take the RTL from rtl/ unless --rtl names another folder (a changed copy
# under build/, for example).
rtl_dir=rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=${2:?--rtl needs a folder}
  shift 2
fi

fail() {
  echo "latency: $1"
  echo "LATENCY FAIL"
  exit 1
}

# Take the simulator command from SIM_RUN in tools/tools.mk unless the
# environment sets it. It is called as "$SIM_RUN TOP FILES...".
if [ -z "${SIM_RUN:-}" ]; then
  SIM_RUN=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f - print 2>/dev/null || true)
fi
[ -n "$SIM_RUN" ] || fail "no simulator command (SIM_RUN) in tools/tools.mk"

# collect the sources
[ -f "$rtl_dir/ppe_pkg.sv" ] || fail "no package in $rtl_dir"
[ -f "$rtl_dir/ppe_top.sv" ] || fail "no ppe_top in $rtl_dir"
files=("$rtl_dir/ppe_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/ppe_pkg.sv" ] || files+=("$file")
done
files+=(models/*.sv tb/models/*.sv tb/ppe_interface_pkg.sv tb/ppe_model.sv tests/latency/ppe_latency_tb.sv)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# run and keep the log
log_dir=${BUILD:-build}/tb/latency
mkdir -p "$log_dir"
echo "latency: simulating ppe_latency_tb on $rtl_dir"
status=0
$SIM_RUN ppe_latency_tb "${files[@]}" 2>&1 | tee "$log_dir/latency.log" || status=$?
if [ "$status" -ne 0 ]; then
  fail "simulator ended with status $status, see $log_dir/latency.log"
fi
if grep -q 'LATENCY FAIL' "$log_dir/latency.log" || ! grep -q '^LATENCY PASS' "$log_dir/latency.log"; then
  fail "see $log_dir/latency.log"
fi
echo "LATENCY PASS"
