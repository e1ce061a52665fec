#!/bin/sh
# Builds and runs the host unit testbench on the whole top in the simulator.
# With --bad [PATCH], the host unit is first patched with the defect in
# PATCH (tests/cases/host_payload_write_only.patch if none is given), and
# the run must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/unit_host}
[ -n "$SIM_VERILATE" ] || { echo "SIM_VERILATE is not set: run from make, which takes it from tools/tools.mk"; exit 1; }
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
if [ "$1" = "--bad" ]; then
    patch -d "$work/rtl" -p1 < "$root/${2:-tests/cases/host_payload_write_only.patch}"
fi
cd "$work"
MAKEFLAGS= $SIM_VERILATE --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_host_tb \
    "$root/tests/unit/jse_host_tb.sv" rtl/*.sv "$root"/tb/models/*.v \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > build.log 2>&1 || { tail -30 build.log; exit 1; }
./obj_dir/Vjse_host_tb > run.log 2>&1 || true
grep "BENCH" run.log
grep -q "^BENCH PASS" run.log && ! grep -q "BENCH FAIL" run.log
