#!/bin/sh
# Builds the receive path unit testbench and runs every model case without
# host events at the 74.25 MHz beat rate and at one beat per core cycle, plus two receive resets
# in mid-traffic. With --bad it runs the short case against the altered
# expectations in tests/cases/filter_bad and with hidden w values, and both
# runs must fail.
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/filter_unit/run
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf "$work"
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_filter_tb -Mdir "$work/obj" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    rtl/jse_sync.sv rtl/jse_reset_sync.sv rtl/jse_clock_gate.sv rtl/jse_rx_reset.sv rtl/jse_rx_capture.sv \
    rtl/jse_async_fifo.sv rtl/jse_frontend.sv rtl/jse_cic.sv rtl/jse_halfband.sv rtl/jse_band_filter.sv \
    rtl/jse_delay_line.sv rtl/jse_interpolator.sv rtl/jse_filter_chain.sv tests/unit/jse_filter_tb.sv \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

passed=0
failed=0

run() {
    expected=$1
    shift
    log="$work/run$((passed + failed)).log"
    "$work/obj/Vjse_filter_tb" "$@" > "$log" 2>&1
    status=$?
    if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; }; then
        passed=$((passed + 1))
        echo "ok    $* ($(grep -h 'FIGURE' "$log"))"
    else
        failed=$((failed + 1))
        echo "wrong $* (exit $status, expected to $expected, see $log)"
    fi
}

if [ "$1" = "--bad" ]; then
    run fail +case=tests/cases/short +expect=tests/cases/filter_bad
    run fail +case=tests/cases/short +hide_wander
else
    found=0
    # Cases with host events or lost beats (events0.hex) need the host unit's
    # band events and a receive burst against the full FIFO, which only the
    # top-level testbench drives (band_change, overrun), so they are left out
    # here and named in the output.
    for folder in tests/cases/*/; do
        [ -f "$folder/stimulus0.hex" ] || continue
        if [ -f "$folder/events0.hex" ]; then
            echo "left out: ${folder%/} carries host events or lost beats, run by the top-level testbench"
            continue
        fi
        found=1
        run pass +case="${folder%/}" +rx_period_ns=13.468
        run pass +case="${folder%/}" +rx_period_ns=10
    done
    [ $found -eq 1 ] || failed=$((failed + 1))
    run pass +case=tests/cases/short +rx_reset_at=1234 +rx_period_ns=10
    run pass +case=tests/cases/hd +rx_reset_at=2000
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
