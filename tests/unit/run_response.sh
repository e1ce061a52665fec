#!/bin/sh
# Builds and runs the response queue unit testbench in the simulator.
# With --bad, the queue is first patched with the defect in
# tests/cases/response_no_skid.patch, and the run must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/unit_response}
[ -n "$SIM_VERILATE" ] || { echo "SIM_VERILATE is not set: run from make, which takes it from tools/tools.mk"; exit 1; }
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/jse_response_fifo.sv "$work/rtl/"
if [ "$1" = "--bad" ]; then
    patch -d "$work/rtl" -p1 < "$root/tests/cases/response_no_skid.patch"
fi
cd "$work"
MAKEFLAGS= $SIM_VERILATE --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module jse_response_tb \
    "$root/tests/unit/jse_response_tb.sv" rtl/*.sv > build.log 2>&1 || { tail -30 build.log; exit 1; }
./obj_dir/Vjse_response_tb > run.log 2>&1 || true
grep -v "^- " run.log | grep -v "^ERROR"
grep "^ERROR" run.log | head -3
grep -q "^BENCH PASS" run.log && ! grep -q "BENCH FAIL" run.log
