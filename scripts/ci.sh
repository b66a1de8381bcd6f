#!/bin/sh
# Runs each CI step, keeps going after a failure, and fails at the end if any step failed.
passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    echo "=== $name"
    start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass, $(($(date +%s) - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL, $(($(date +%s) - start)) s"
    fi
}

threads=${THREADS:-8}

step function make signoff-function THREADS=$threads
step place make place-part THREADS=6
step equivalence make equiv THREADS=$threads
step synth-top make synth THREADS=$threads
step early make signoff-early THREADS=$threads
step floorplan make check-floorplan THREADS=6
step function-900 make signoff-function-900 THREADS=$threads
step place-900 make place-part-900 THREADS=6
step floorplan-900 make check-floorplan-900 THREADS=6
step equivalence-900 make equiv-900 THREADS=$threads
step early-900 make signoff-early-900 THREADS=$threads

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
