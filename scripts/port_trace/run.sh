#!/bin/sh
# usage: run.sh CHECKOUT OUT_DIR
# Builds the bench of CHECKOUT with trace_top.sv and writes a digest of every run.
set -e
checkout=$(realpath "$1")
out=$(realpath -m "$2")
here=$(dirname "$(realpath "$0")")
mkdir -p "$out"
cd "$checkout"
verilator --binary --timing --trace -j 4 -Wno-fatal --top-module trace_top -f tb/bench.f \
  "$here/trace_top.sv" --Mdir "$out/obj" > "$out/build.log" 2>&1 || { tail "$out/build.log"; exit 1; }
python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs.txt"
status=0
while read -r run; do
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  "$out/obj/Vtrace_top" $run +period_ns=1.25 +trace="$out/$name.vcd" > "$out/$name.log" 2>&1 || status=1
  python3 "$here/digest.py" "$out/$name.vcd" "$out/$name.digest" || status=1
  rm -f "$out/$name.vcd"
  echo "$name: $(grep -m 1 -E '^BENCH (PASS|FAIL)' "$out/$name.log" || echo 'no verdict')"
done < "$out/runs.txt"
exit $status
