#!/bin/bash
# Four-state reset simulation of zws_top with Icarus Verilog
#
# Extra iverilog options can be passed as arguments, for example
# -DSKIP_CORE_RESET to leave rst_core_n unknown, which must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/reset_x
mkdir -p "$build"
cd "$root"

# Collect the RTL list and the cell and macro models
if [ ! -f rtl/files.f ]; then
    echo "reset_x: rtl/files.f is missing" >&2
    exit 1
fi
rtl=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')

echo "reset_x: compiling"
if ! iverilog -g2012 -o "$build/reset_x.vvp" -s zws_reset_x_tb "$@" \
        tb/models/*.sv $rtl tests/reset_x/zws_reset_x_tb.sv > "$build/compile.log" 2>&1; then
    tail -30 "$build/compile.log" >&2
    echo "reset_x: compile failed" >&2
    exit 1
fi

echo "reset_x: running"
vvp -n "$build/reset_x.vvp" > "$build/run.log" 2>&1
status=$?
grep '^reset_x:\|^RESET_X' "$build/run.log"
if [ $status -ne 0 ] || ! grep -qx "RESET_X PASS" "$build/run.log"; then
    echo "reset_x: FAIL" >&2
    exit 1
fi
echo "reset_x: PASS"
