#!/bin/sh
# Wander path latency of the jse top at one beat per core cycle
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
periods=""
limit=45
case_dir=""

# Options
# The case folder holds stimulus0.hex and stimulus1.hex. The periods default
# to 10 and 8 ns, and the limit to the specification's 45 cycles.
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
        --period) periods="$periods $2"; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        -*) echo "usage: $0 [--rtl DIR] [--period NS]... [--limit CYCLES] CASE_DIR"; exit 2 ;;
        *) case_dir=$1; shift ;;
    esac
done
[ -n "$periods" ] || periods="10 8"
case $limit in
    '' | *[!0-9]*) echo "latency: bad limit '$limit'"; exit 2 ;;
esac
for period in $periods; do
    case $period in
        *[!0-9.]* | *.*.* | .* ) echo "latency: bad period '$period'"; exit 2 ;;
    esac
done
if [ -z "$SIM_VERILATE" ]; then
    echo "latency: SIM_VERILATE is not set (make takes it from tools/tools.mk)"
    exit 2
fi
if [ -z "$case_dir" ] || [ ! -f "$case_dir/stimulus0.hex" ] || [ ! -f "$case_dir/stimulus1.hex" ]; then
    echo "latency: no case folder with stimulus0.hex and stimulus1.hex given ('$case_dir')"
    exit 2
fi
case_dir=$(cd "$case_dir" && pwd)
work=${WORK:-$root/build/latency}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/sky130_fd_sc_hd.v" ] || { echo "latency: no cell models in $cells"; exit 2; }

# Build
rm -rf "$work"
mkdir -p "$work"
ls "$rtl"/*.sv > "$work/files.txt" 2> /dev/null || { echo "latency: no RTL in $rtl"; exit 2; }
MAKEFLAGS= $SIM_VERILATE --binary --timing --threads 1 -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_latency_tb -Mdir "$work/obj" \
    $(cat "$work/files.txt") "$root"/tb/models/*.v \
    "$root/tests/latency/jse_latency_probe.sv" "$root/tests/latency/jse_latency_tb.sv" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "latency: build failed, see $work/build.log"; exit 1; }

# Runs
# Every WANDER, STREAM and HEADROOM line must parse, each channel must take
# its beats back to back with none dropped, and every sample must have its
# latency. Anything else fails the period.
status=0
for period in $periods; do
    log=$work/period_$period.log
    timeout 1200 "$work/obj/Vjse_latency_tb" +case="$case_dir" +period_ns="$period" > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ] || ! grep -q '^LATENCY RUN DONE' "$log" || grep -q -E '%Error|Assertion failed' "$log"; then
        grep -E '%Error|Assertion|fatal|time-out' "$log" | head -5
        echo "WANDER LATENCY not measured at period $period ns: the run failed (exit $code), see $log"
        status=1
        continue
    fi
    awk 'BEGIN { print "channel n take available latency" }
        $1 == "WANDER" && $12 == "available" { print $3, $5, $7, $13, $15 }' "$log" > "$work/latency_$period.txt"
    awk -v limit="$limit" -v period="$period" '
        function number(text) { return text ~ /^-?[0-9]+$/ }
        $1 == "WANDER" {
            if (NF == 15 && $2 == "channel" && $4 == "n" && $6 == "take" && $8 == "band_filter" && $10 == "valid" \
                && $12 == "available" && $14 == "latency" && number($3) && number($7) && number($9) && number($15)) {
                channel = $3
                latency = $15
                offset = $9 - $7
                count[channel]++
                total++
                if (total == 1 || latency > high) high = latency
                if (total == 1 || latency < low) low = latency
                if (total == 1 || offset > offset_high) offset_high = offset
                if (total == 1 || offset < offset_low) offset_low = offset
            } else {
                print "unparsed or missing sample: " $0
                bad = 1
            }
            next
        }
        $1 == "STREAM" {
            if (NF == 15 && number($3) && number($5) && number($9) && number($11) && number($15)) {
                streams++
                samples[$3] = $15
                if ($9 != 0 || $11 != 0) {
                    print "channel " $3 " did not take its beats back to back: " $9 " gaps, " $11 " dropped"
                    bad = 1
                }
                if ($15 == 0) {
                    print "channel " $3 " measured no sample"
                    bad = 1
                }
            } else {
                print "unparsed: " $0
                bad = 1
            }
            next
        }
        $1 == "HEADROOM" {
            if (NF == 13 && number($3) && number($7) && number($9) && number($13) && $13 == 0) {
                headrooms++
                if (headrooms == 1 || $7 < headroom) {
                    headroom = $7
                    where = "channel " $3 ", beat " $9 " against w[" $11 "]"
                }
                beats_checked += $5
            } else {
                print "no headroom measured: " $0
                bad = 1
            }
            next
        }
        END {
            for (channel in samples) if (count[channel] != samples[channel]) {
                print "channel " channel ": " count[channel] " latencies for " samples[channel] " samples"
                bad = 1
            }
            if (streams != 2 || headrooms != 2 || total == 0) {
                print "expected two channels measured, found " streams + 0 " streams, " headrooms + 0 " headroom lines and " total + 0 " samples"
                printf "WANDER LATENCY not measured at period %s ns\n", period
                exit 1
            }
            printf "WANDER LATENCY L = %d cycles (min %d), margin %d - L = %d, at period %s ns\n", high, low, limit, limit - high, period
            printf "  %d samples over two channels, v[n] at the band filter %d to %d cycles after beat 16 n + 15 is taken\n", \
                total, offset_low, offset_high
            printf "  delay line headroom %d cycles at least (%s), %d leaving beats checked\n", headroom, where, beats_checked
            if (headroom < 0) {
                print "a beat left the delay line before its w[n + 1] was available"
                bad = 1
            }
            if (high > limit) {
                printf "L = %d is over the limit of %d cycles\n", high, limit
                bad = 1
            }
            exit bad
        }' "$log" || status=1
done
exit $status
