#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit_macros}
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -f tb/unit/macros/macro_fault.f \
    --top-module tb_macro_fault -Mdir "$build/obj" -o sim > "$build/build.log" 2>&1; then
  echo "FAIL build (see $build/build.log)"
  exit 1
fi

# ENTRIES AND THE LINE EACH MUST GIVE
status=0
# A run that must stop has to exit nonzero without reaching the harness's end.
run() {
  outcome=$1
  expected=$2
  shift 2
  log=$build/run$count.log
  count=$((count + 1))
  "$build/obj/sim" "$@" > "$log" 2>&1
  code=$?
  stopped=0
  [ "$outcome" = stop ] && stopped=1
  if ! grep -qF "$expected" "$log"; then
    echo "FAIL $* (expected '$expected', see $log)"
    status=1
  elif [ $stopped = 1 ] && { [ $code = 0 ] || grep -q "^PASS tb_macro_fault" "$log"; }; then
    echo "FAIL $* (did not stop, see $log)"
    status=1
  elif [ $stopped = 0 ] && [ $code != 0 ]; then
    echo "FAIL $* (exit $code, see $log)"
    status=1
  else
    echo "PASS $* -> $expected"
  fi
}
count=0
run pass "PASS tb_macro_fault"
run pass "PASS tb_macro_fault" +stuck_macro=g_lane_rtl,u_decay,g_pair[1].u_pair.g_macro[1] \
  +stuck_addr=0,1,2 +stuck_bit=3,4,5 +stuck_value=1,0,1
run pass "u_u_decay.u_mem: read bit 4 of word 1 stuck at 0" +stuck_macro=g_lane_rtl,u_decay,g_pair[1].u_pair.g_macro[1] \
  +stuck_addr=0,1,2 +stuck_bit=3,4,5 +stuck_value=1,0,1
run stop "entry u_mem selects 2 macros, not one" +stuck_macro=u_mem +stuck_addr=0 +stuck_bit=0 +stuck_value=1
run stop "entry u_part1.u_decay selects 0 macros, not one" +stuck_macro=u_part1.u_decay +stuck_addr=0 \
  +stuck_bit=0 +stuck_value=1
run stop "two stuck bits named for one macro" +stuck_macro=u_decay,u_mem +stuck_addr=0,0 +stuck_bit=0,1 \
  +stuck_value=1,1
run stop "outside the array" +stuck_macro=u_decay +stuck_addr=0 +stuck_bit=32 +stuck_value=1
run stop "the +stuck_ lists differ in length" +stuck_macro=u_decay +stuck_addr=0,1 +stuck_bit=0 +stuck_value=1
exit $status
