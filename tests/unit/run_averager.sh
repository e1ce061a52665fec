#!/bin/sh
# Builds and runs the averager unit testbench in the simulator.
# With --bad [PATCH], the averager is first patched with the defect in PATCH
# (tests/cases/bin_updater_no_older_forward.patch if none is given), and the
# run must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/unit_averager}
[ -n "$SIM_VERILATE" ] || { echo "SIM_VERILATE is not set: run from make, which takes it from tools/tools.mk"; exit 1; }
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/jse_averager.sv "$root"/rtl/jse_bin_updater.sv "$root"/rtl/jse_average_control.sv \
   "$root"/rtl/jse_sram_512x32.sv "$root"/rtl/jse_clock_gate.sv "$work/rtl/"
if [ "$1" = "--bad" ]; then
    patch -d "$work/rtl" -p1 < "$root/${2:-tests/cases/bin_updater_no_older_forward.patch}"
fi
cd "$work"
MAKEFLAGS= $SIM_VERILATE --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_averager_tb \
    "$root/tests/unit/jse_averager_tb.sv" rtl/*.sv "$root"/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > build.log 2>&1 || { tail -30 build.log; exit 1; }
./obj_dir/Vjse_averager_tb > run.log 2>&1 || true
grep "^ERROR" run.log | head -8
grep "BENCH" run.log
grep -q "^BENCH PASS" run.log && ! grep -q "BENCH FAIL" run.log
