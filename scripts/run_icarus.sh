#!/bin/sh
set -eu

check=$1
label=$2
work=$3
top=$4
shift 4
plusargs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    plusargs="$plusargs $1"
    shift
done
[ $# -gt 0 ] || { echo "FAIL $check $label: no source files given"; exit 1; }
shift
mkdir -p "$work"

# compile
# Icarus reports the RTL's concurrent assertions and the cells' specify
# blocks as unsupported, and leaves them out.
if ! iverilog -g2012 -gno-assertions -I "$(dirname "$0")" -s "$top" -o "$work/$label.vvp" "$@" \
        > "$work/$label.compile.log" 2>&1; then
    grep -v 'sorry:' "$work/$label.compile.log" | head -20
    echo "FAIL $check $label: Icarus did not compile, see $work/$label.compile.log"
    exit 1
fi

# simulate
status=0
timeout "${CHECK_TIMEOUT:-1800}" vvp -n "$work/$label.vvp" $plusargs +label=$label > "$work/$label.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/$label.log" | grep -v '^ *Time: ' || true

# verdict
if [ "$status" -eq 124 ]; then
    echo "FAIL $check $label: the simulation timed out after ${CHECK_TIMEOUT:-1800} s"
    exit 1
fi
if grep -q "^FAIL" "$work/$label.log"; then
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^PASS $check" "$work/$label.log"; then
    echo "FAIL $check $label: the simulation ended with status $status and no result"
    exit 1
fi
