#!/bin/sh
# Builds and runs the SRAM wrapper unit testbench in the simulator.
# With --bad [PATCH], the wrappers are first patched with the defect in
# PATCH (tests/cases/sram_gate_always_open.patch if none is given), and the
# run must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/unit_sram}
[ -n "$SIM_VERILATE" ] && [ -n "$SIM_RUN" ] || { echo "SIM_VERILATE or SIM_RUN is not set: run from make, which takes them from tools/tools.mk"; exit 1; }
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
if [ "$1" = "--bad" ]; then
    patch -d "$work/rtl" -p1 < "$root/${2:-tests/cases/sram_gate_always_open.patch}"
fi
cd "$work"

# Two-state build: an unknown word from the SRAM model becomes random bits,
# which the bench's comparison then catches
MAKEFLAGS= $SIM_VERILATE --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_sram_tb \
    "$root/tests/unit/jse_sram_tb.sv" rtl/*.sv "$root"/tb/models/*.v \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > build.log 2>&1 || { tail -30 build.log; exit 1; }
./obj_dir/Vjse_sram_tb +verilator+rand+reset+2 +verilator+seed+1 > run.log 2>&1 || true

# Four-state run: unknown read_data bits fail as they are
$SIM_RUN --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top jse_sram_tb --seed 1 \
    "$root/tests/unit/jse_sram_tb.sv" rtl/jse_sram_256x32.sv rtl/jse_sram_512x32.sv rtl/jse_clock_gate.sv \
    "$root"/tb/models/*.v -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > run_four_state.log 2>&1 || true

status=0
for log in run.log run_four_state.log; do
    echo "$log:"
    grep -v "^- " $log | grep -v "^ERROR" | grep -v "warning" || true
    grep "^ERROR" $log | head -6
    grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log || status=1
done
exit $status
