#!/bin/sh
# Usage: run.sh pass|fault
set -e
mode=$1
here=$(cd "$(dirname "$0")" && pwd)
: "${SIMULATOR:?SIMULATOR is not set}"
: "${PART_NETLIST:?PART_NETLIST is not set}"
: "${TOP_NETLIST:?TOP_NETLIST is not set}"

# The fault run gives ring macro 5 and the state macro of lane 2 a stuck read bit each,
# through the macro models, and expects exactly their flags.
procedure=${BIST_PROCEDURE:-$(pwd)/tests/cases/bist/procedure.txt}
fault_flags="5 10"
fault_plusargs="+stuck_macro=u_kv_ring.g_pair[2].u_pair.g_macro[1],u_part1.g_lane[0] \
  +stuck_addr=200,130 +stuck_bit=200,77 +stuck_value=1,1"

case $mode in
  pass) out=$(pwd)/${TESTSIM_DIR:-build/testsim}/bist ;;
  fault) out=$(pwd)/${TESTSIM_DIR:-build/testsim}/bist_fault ;;
  *) echo "no BIST run $mode"; exit 2 ;;
esac
for input in "$PART_NETLIST" "$TOP_NETLIST"; do
  if [ ! -f "$input" ]; then
    echo "$input is missing: route both levels first"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
sh "$here/../scan_sim/cell_models.sh" "$out/cells.v" "$PART_NETLIST" "$TOP_NETLIST"

# FILE LIST
files=$out/files.f
{
  echo "$out/cells.v"
  ls model/macros/*.v
  echo "$PART_NETLIST"
  echo "$TOP_NETLIST"
  echo "$here/bist_tb.sv"
} > "$files"

top=bist_tb
plusargs=+procedure=$procedure
if [ -n "${CLK_PERIOD_NS:-}" ]; then
  plusargs="$plusargs +clk_period_ns=$CLK_PERIOD_NS"
fi
if [ "$mode" = fault ]; then
  plusargs="$plusargs $fault_plusargs"
elif [ "${VCD:-0}" = 1 ]; then
  plusargs="$plusargs +vcd=$out/bist.vcd"
fi

# RUN
# SIMULATOR is the simulator's command line with $files, $top and $plusargs left for this
# script to fill in.
# Globbing is off, because the plusargs hold brackets.
status=0
start=$(date +%s)
set -f
eval "$SIMULATOR" > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(IDCODE|done |VCD |flag |failing flags|errors besides|tdo is|Capture-IR|status bits)' "$out/sim.log" || true

# The dump stops when BIST ends. Cut the unknown values that the simulator writes there, so
# that the activity window ends at the last known values.
if [ -f "$out/bist.vcd" ]; then
  sed -i '/^\$dumpoff/,$d' "$out/bist.vcd"
fi
verdict=$(grep -E '^BIST (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
echo "bist $mode: ${verdict:-no verdict}, simulator exit status $status, $seconds s, log $out/sim.log"

if [ "$mode" = pass ]; then
  [ "$status" -eq 0 ] && [ "$verdict" = "BIST PASS" ]
  exit
fi

# FAULT VERDICT
# The run must fail on exactly the forced flags, with the TAP and the status otherwise clean.
failing=$(sed -n 's/^failing flags: //p' "$out/sim.log")
errors=$(sed -n 's/^errors besides the fail flags: //p' "$out/sim.log")
if [ "$verdict" = "BIST FAIL" ] && [ "$status" -ne 0 ] && [ "$failing" = "$fault_flags" ] && [ "$errors" = 0 ]; then
  echo "BIST FAULT DETECTED, flags $failing"
else
  echo "BIST FAULT MISSED, expected flags $fault_flags, got ${failing:-none} with ${errors:-no count of} other errors"
  exit 1
fi
