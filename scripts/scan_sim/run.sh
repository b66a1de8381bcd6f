#!/bin/sh
# Usage: run.sh shift|capture part|top, or run.sh reset rtl|netlist
set -e
check=$1
level=$2
here=$(cd "$(dirname "$0")" && pwd)
out=$(pwd)/${TESTSIM_DIR:-build/testsim}/${check}_$level
: "${SIMULATOR:?SIMULATOR is not set}"

case $check/$level in
  shift/part | capture/part) netlists=$PART_PLACED ;;
  shift/top | capture/top | reset/netlist) netlists="$PART_PLACED $TOP_PLACED" ;;
  reset/rtl) netlists="" ;;
  *) echo "no check $check at level $level"; exit 2 ;;
esac
for input in $netlists; do
  if [ ! -f "$input" ]; then
    echo "$input is missing: place both levels first"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# PATTERNS
top=scan_${check}_tb
plusargs=+patterns=$out
if [ "$check" = reset ]; then
  top=reset_tb
  plusargs=""
  if [ -n "${CLK_PERIOD_NS:-}" ]; then
    plusargs="+clk_period_ns=$CLK_PERIOD_NS"
  fi
else
  for input in "$PART_CHAINS" "$TOP_CHAINS"; do
    if [ ! -f "$input" ]; then
      echo "$input is missing: place both levels first"
      exit 1
    fi
  done
  python3 "$here/scan_chains.py" "$check" --level "$level" --part "$PART_CHAINS" --top "$TOP_CHAINS" --out "$out"
fi

# CELL MODELS
if [ -n "$netlists" ]; then
  sh "$here/cell_models.sh" "$out/cells.v" $netlists
fi

# FILE LIST
files=$out/files.f
{
  echo "+incdir+$out"
  echo "+incdir+$here"
  if [ "$level" = top ]; then
    echo "+define+SCAN_TOP"
  fi
  if [ -n "$netlists" ]; then
    echo "$out/cells.v"
  fi
  ls model/macros/*.v
  if [ "$level" = rtl ]; then
    ls "${RTL_DIR:-rtl}"/*_pkg.sv
    ls "${RTL_DIR:-rtl}"/*.sv | grep -v '_pkg\.sv$'
  fi
  for netlist in $netlists; do
    echo "$netlist"
  done
  echo "$here/$top.sv"
} > "$files"

# RUN
# SIMULATOR is the simulator's command line with $files, $top and $plusargs left for this
# script to fill in.
status=0
eval "$SIMULATOR" > "$out/sim.log" 2>&1 || status=$?
grep -v '^chain ' "$out/sim.log" | grep -v '^ *Time:' | tail -n 12
verdict=$(grep -E '^(SCAN SHIFT|SCAN CAPTURE|RESET X CHECK) (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
echo "$check $level: ${verdict:-no verdict}, simulator exit status $status, log $out/sim.log"
[ "$status" -eq 0 ] && [ "${verdict##* }" = PASS ]
