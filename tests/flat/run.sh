#!/usr/bin/env bash
# Flat timing of the top with the tiles' netlists

set -u

usage() {
  echo "usage: $0 --stage routed|placed --top-netlist V --top-spef SPEF --tile-netlist V --tile-spef SPEF --out DIR" >&2
  echo "          [--modes 'func shift'] [--corners 'SS FF'] [--sdc-dir constraints] [--jobs 2]" >&2
  echo "CHECK_RUN in the environment gives the router's command line (tools/tools.mk)." >&2
  exit 2
}

stage=routed
modes="func shift"
corners="SS FF"
sdc_dir=constraints
jobs=2
top_netlist="" top_spef="" tile_netlist="" tile_spef="" out=""
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$out" ] || usage
[ -n "${CHECK_RUN:-}" ] || { echo "flat: CHECK_RUN is not set"; echo "flat-timing: FAIL"; exit 1; }
case $stage in routed|placed) ;; *) usage ;; esac
mkdir -p "$out"

# Run each mode and corner in a session of its own, a few at a time.
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
  done
done
echo "flat: ${#sessions[@]} sessions ($stage top), $jobs at a time, reports in $out"

run_session() {
  local mode=$1 corner=$2
  local name=${mode}_${corner}
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_STAGE=$stage FLAT_OUT=$out/$name \
    FLAT_SDC=$sdc_dir/ppe_top_${mode}.sdc FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
    $CHECK_RUN scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
}

started=0
for session in "${sessions[@]}"; do
  set -- $session
  rm -f "$out/${1}_${2}.rc"
  echo "flat: starting $1 at $2"
  run_session "$1" "$2" &
  started=$((started + 1))
  if [ $((started % jobs)) -eq 0 ]; then wait; fi
done
wait

# Judge each session by its exit, its verdict and what the reader said of
# the parasitics files: a net in a SPEF that the netlist lacks means that
# the SPEF was extracted from another netlist.
failed=0
for session in "${sessions[@]}"; do
  set -- $session
  name=${1}_${2}
  log=$out/$name.log
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo 1)
  echo "---- $1 $2"
  grep -E "^flat $1 $2: " "$log" | grep -vE "^flat $1 $2: (top_netlist|top_spef|tile_netlist|tile_spef|sdc):" | sed 's/^flat [a-z]* [A-Z]*: /  /'
  strays=$(grep -c "STA-1650" "$log")
  if [ "$strays" -gt 0 ]; then
    echo "  FAULT $strays names in the parasitics files are not in the netlist, for example:"
    grep -m 3 "STA-1650" "$log" | sed 's/^/    /'
    rc=1
  fi
  if ! grep -qE "^FLAT $1 $2: PASS" "$log"; then
    grep -E "^(Error|\[ERROR)" "$log" | head -3 | sed 's/^/  /'
    rc=1
  fi
  if [ "$rc" -ne 0 ]; then
    echo "  $1 $2: FAIL (log $log)"
    failed=1
  else
    echo "  $1 $2: PASS"
  fi
done

# Table of worst setup and hold by mode and corner
echo "---- worst slack (ps)"
printf "  %-6s %-6s %9s %9s\n" mode corner setup hold
for session in "${sessions[@]}"; do
  set -- $session
  summary=$out/${1}_${2}/summary.txt
  if [ -f "$summary" ] && grep -q "^worst" "$summary"; then
    read -r _ setup hold < <(grep "^worst" "$summary")
  else
    setup="-" hold="-"
  fi
  printf "  %-6s %-6s %9s %9s\n" "$1" "$2" "$setup" "$hold"
done

if [ "$stage" = placed ]; then
  note=" (placed top, estimated parasitics, ideal clocks: no sign-off figure)"
else
  note=""
fi
if [ "$failed" -ne 0 ]; then
  echo "flat-timing: FAIL$note"
  exit 1
fi
echo "flat-timing: PASS$note"
