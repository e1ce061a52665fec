#!/bin/sh
# Receive path unit testbench
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
bad=0
defect=

# --rtl DIR takes the RTL from another folder. --bad runs inputs that must
# fail: the short case held to tests/cases/filter_bad, a case held to the
# files of the other write position, and a write swept past v[6] held to the
# outcome before it. --bad PATCH instead patches a copy of the RTL with the
# defect in PATCH and runs the LINE_SCALE writes, which must then fail.
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
        --bad)
            bad=1
            shift
            case $1 in
                *.patch) defect=$1; shift ;;
            esac
            ;;
        *) echo "usage: $0 [--rtl DIR] [--bad [PATCH]]"; exit 2 ;;
    esac
done
work=${WORK:-$root/build/filter_unit/run}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cases=tests/cases
[ -n "$SIM_VERILATE" ] || { echo "SIM_VERILATE is not set: run from make, which takes it from tools/tools.mk"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
cd "$root"
if [ -n "$defect" ]; then
    mkdir -p "$work/rtl"
    cp "$rtl"/*.sv "$work/rtl/"
    patch -d "$work/rtl" -p1 < "$defect" || exit 1
    rtl=$work/rtl
fi
for name in sync reset_sync clock_gate rx_reset rx_capture async_fifo frontend cic halfband band_filter delay_line \
    interpolator filter_chain; do
    [ -f "$rtl/jse_$name.sv" ] || { echo "no $rtl/jse_$name.sv"; exit 1; }
    echo "$rtl/jse_$name.sv"
done > "$work/files.txt"
MAKEFLAGS= $SIM_VERILATE --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_filter_tb -Mdir "$work/obj" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    $(cat "$work/files.txt") tests/unit/jse_filter_tb.sv \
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
        grep -h -m 4 'expected' "$log"
    fi
}

# Band write swept across v[6]
# Case restart_write_112 writes before v[6] on channel 0 and after it on
# channel 1, and restart_write_113 the other way round, on the same beats.
# The write is made a number of core cycles after the front end passes beat
# 100 on, at one beat per core cycle, and every channel must match one of
# the two outcomes. The offset is counted where the band filter takes the
# write, from the cycle in which it takes v[6].
SWEEP_BEAT=100
SWEEP_DELAYS=$(seq 2 28)
SWEEP_FIRST=-20
SWEEP_LAST=2

sweep_point() {
    delay=$1
    log="$work/sweep$delay.log"
    "$work/obj/Vjse_filter_tb" +case=$cases/restart_write_112 +expect=$cases/restart_write_112 \
        +expect_other=$cases/restart_write_113 +rx_period_ns=10 +sweep_beat=$SWEEP_BEAT +sweep_delay="$delay" > "$log" 2>&1
    status=$?
    grep -h '^channel [01] band event at offset' "$log" | while read -r _ channel _ _ _ _ offset _ set; do
        offset=${offset%:}
        case $channel$set in
            0*restart_write_112 | 1*restart_write_113) outcome=v6 ;;
            0*restart_write_113 | 1*restart_write_112) outcome=v7 ;;
            *) outcome=none ;;
        esac
        echo "$channel $offset $outcome"
    done > "$work/sweep$delay.txt"
    cat "$work/sweep$delay.txt" >> "$work/sweep.txt"
    result=$(awk '
        { outcome = "matches neither outcome" }
        $3 == "v6" { outcome = "before v[6]" }
        $3 == "v7" { outcome = "before v[7]" }
        { printf "%s channel %d at offset %d %s", (NR > 1 ? "," : ""), $1, $2, outcome }' "$work/sweep$delay.txt")
    if [ $status -eq 0 ] && [ "$(wc -l < "$work/sweep$delay.txt")" -eq 2 ]; then
        passed=$((passed + 1))
        echo "ok    sweep delay $delay:$result"
    else
        failed=$((failed + 1))
        echo "wrong sweep delay $delay:$result (exit $status, see $log)"
    fi
}

if [ -n "$defect" ]; then
    run pass +line_scale_writes +rx_period_ns=13.468
    run pass +line_scale_writes +rx_period_ns=10
elif [ $bad -eq 1 ]; then
    # tests/unit/make_bad_case.py alters update 2000 of channel 0 and sample
    # 100 of channel 1, and the run must fail on those two records alone.
    run fail +case=$cases/short +expect=$cases/filter_bad
    if [ "$(grep -c -E '^channel [01] (update|sample) [0-9]+: got' "$log")" -ne 2 ] \
        || ! grep -q '^channel 0 update 2000: got' "$log" || ! grep -q '^channel 1 sample 100: got' "$log"; then
        passed=$((passed - 1))
        failed=$((failed + 1))
        echo "wrong filter_bad: the run did not fail on exactly its two altered records, see $log"
    fi
    run fail +case=$cases/restart_write_112 +expect=$cases/restart_write_113 +rx_period_ns=10
    run fail +case=$cases/restart_write_112 +expect=$cases/restart_write_112 +rx_period_ns=10 +sweep_beat=$SWEEP_BEAT \
        +sweep_delay=28
else
    # Cases with ENABLE writes or lost beats need the host unit and a burst
    # against the full FIFO, which only the top-level testbench drives.
    found=0
    for folder in $cases/*/; do
        folder=${folder%/}
        [ -f "$folder/stimulus0.hex" ] || continue
        if ls "$folder"/events*.hex > /dev/null 2>&1 \
            && awk 'FNR >= 4 && FNR % 4 == 0 && $1 != "00000001" { other = 1 } END { exit !other }' "$folder"/events*.hex; then
            echo "left out: $folder carries ENABLE writes or lost beats, run by the top-level testbench"
            continue
        fi
        found=1
        run pass +case="$folder" +rx_period_ns=13.468
        run pass +case="$folder" +rx_period_ns=10
    done
    [ $found -eq 1 ] || failed=$((failed + 1))

    # Two restarts before v[6], the second at the beat that forms it, then
    # the band writes on either side of v[6]
    for name in restart_write_112 restart_write_113; do
        run pass +case=$cases/$name +rx_reset_at=50,111 +rx_period_ns=13.468
        run pass +case=$cases/$name +rx_reset_at=50,111 +rx_period_ns=10
    done

    # LINE_SCALE written inside lines, 3G on channel 0 and HD on channel 1
    run pass +line_scale_writes +rx_period_ns=13.468
    run pass +line_scale_writes +rx_period_ns=10

    rm -f "$work/sweep.txt"
    for delay in $SWEEP_DELAYS; do
        sweep_point "$delay"
    done
    for channel in 0 1; do
        if awk -v channel=$channel -v first=$SWEEP_FIRST -v last=$SWEEP_LAST -v latest_v6=-1000 '
            $1 != channel { next }
            $3 == "none" { bad = 1 }
            $3 == "v6" && $2 > latest_v6 { latest_v6 = $2 }
            $3 == "v7" && (earliest_v7 == "" || $2 < earliest_v7) { earliest_v7 = $2 }
            { seen[$2] = 1 }
            END {
                for (offset = first; offset <= last; offset++) if (!seen[offset]) missing = missing " " offset
                printf "sweep channel %d: before v[6] up to offset %d, before v[7] from offset %d", channel, latest_v6, earliest_v7
                if (missing != "") printf ", offsets not reached:%s", missing
                if (bad) printf ", a run matched neither outcome"
                if (earliest_v7 == "" || earliest_v7 <= latest_v6) printf ", outcomes out of order"
                printf "\n"
                exit (bad || missing != "" || earliest_v7 == "" || earliest_v7 <= latest_v6)
            }' "$work/sweep.txt"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
