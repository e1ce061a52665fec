#!/bin/sh
# Builds and runs the spectrum engine unit testbench in the simulator.
# With --bad [PATCH], the engine is first patched with the defect in PATCH
# (tests/cases/spectrum_short_drain.patch if none is given), and the run
# must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/spectrum_unit}
[ -n "$SIM_VERILATE" ] || { echo "SIM_VERILATE is not set: run from make, which takes it from tools/tools.mk"; exit 1; }
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
rm -rf "$work/rtl" "$work/obj_dir"
mkdir -p "$work/rtl"
python3 "$root/tests/unit/spectrum_vectors.py" --out "$work"
cp "$root"/rtl/jse_spectrum.sv "$root"/rtl/jse_rotator.sv "$root"/rtl/jse_power.sv \
   "$root"/rtl/jse_twiddle_rom.sv "$root"/rtl/jse_hann_rom.sv \
   "$root"/rtl/jse_sram_256x32.sv "$root"/rtl/jse_clock_gate.sv "$work/rtl/"
if [ "$1" = "--bad" ]; then
    patch -d "$work/rtl" -p1 < "$root/${2:-tests/cases/spectrum_short_drain.patch}"
fi
cd "$work"
MAKEFLAGS= $SIM_VERILATE --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_spectrum_tb \
    "$root/tests/unit/jse_spectrum_tb.sv" rtl/*.sv "$root"/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > build.log 2>&1 || { tail -30 build.log; exit 1; }
status=0
./obj_dir/Vjse_spectrum_tb +vectors="$work" > run.log 2>&1 || status=$?
grep -v "^- " run.log | tail -12
[ "$status" -eq 0 ] && grep -q "^BENCH PASS$" run.log
