--- a/tests/unit/jse_filter_tb.sv
+++ b/tests/unit/jse_filter_tb.sv
@@ -1,28 +1,65 @@
-// Receive path unit testbench against the model's case files
+// Receive path unit testbench of release 1.1, with band writes and repeated receive resets
 `timescale 1ns / 1ps
 
 module jse_filter_tb;
 
     localparam int MAX_BEATS = 32768;
     localparam int MAX_SAMPLES = 4096;
+    localparam int MAX_EVENTS = 16;
+    localparam int MAX_RESETS = 8;
     localparam int FLUSH_BEATS = 160;
     localparam int MAX_REPORTS = 8;
+    localparam int STAND_CYCLES = 300;
+    localparam int BAND_WRITE = 1;
+    localparam int STARTUP_SAMPLES = 6;
 
     string case_dir;
     string expect_dir;
+    string other_dir;
     real   rx_period_ns;
-
-    // Case folder, expected files and receive period
+    int    resets [$];
+    int    sweep_beat;
+    int    sweep_delay;
+    bit    sweep;
+
+    // Case folder, expected files, receive period and resets
+    // +rx_reset_at=K,K,... pulls both receive resets for 60 ns after beat K
+    // of the stream, while beats keep coming, and the stream then starts
+    // again, once for each K in turn.
+    // +expect_other=DIR gives a second set of expected files, and a channel
+    // passes if it matches either set.
+    // +sweep_beat=B +sweep_delay=D makes the case's band write D core cycles
+    // after the front end passes beat B on, with the stream running, in
+    // place of the write with the stream standing at its position.
     initial begin
+        string list;
+        int    value;
+        int    next;
         if (!$value$plusargs("case=%s", case_dir)) begin
-            case_dir = "tests/cases/short";
+            case_dir = "tests/cases/release_1_1/short";
         end
         if (!$value$plusargs("expect=%s", expect_dir)) begin
             expect_dir = case_dir;
         end
+        if (!$value$plusargs("expect_other=%s", other_dir)) begin
+            other_dir = "";
+        end
         if (!$value$plusargs("rx_period_ns=%f", rx_period_ns)) begin
             rx_period_ns = 13.468;
         end
+        if ($value$plusargs("rx_reset_at=%s", list)) begin
+            next = 0;
+            for (int i = 0; i <= list.len(); i++) begin
+                if (i == list.len() || list[i] == ",") begin
+                    value = list.substr(next, i - 1).atoi();
+                    if (value <= 0 || resets.size() >= MAX_RESETS) $fatal(1, "bad +rx_reset_at=%s", list);
+                    resets.push_back(value);
+                    next = i + 1;
+                end
+            end
+        end
+        sweep = $value$plusargs("sweep_beat=%d", sweep_beat) && $value$plusargs("sweep_delay=%d", sweep_delay);
+        if (sweep && resets.size() > 0) $fatal(1, "a sweep runs without receive resets");
     end
 
     // Core clock and reset
@@ -48,6 +85,7 @@
     );
 
     int errors [2];
+    int other_errors [2];
     int done [2];
     int worst_latency [2];
 
@@ -58,11 +96,17 @@
         logic [67:0] stimulus [MAX_BEATS + 1];
         logic [63:0] updates [MAX_BEATS + 1];
         logic [63:0] samples_expected [MAX_SAMPLES + 1];
+        logic [63:0] other_updates [MAX_BEATS + 1];
+        logic [63:0] other_samples [MAX_SAMPLES + 1];
+        logic [31:0] event_words [4 * MAX_EVENTS + 1];
         int          beat_count;
         int          update_count;
         int          sample_count;
+        int          event_count;
 
         initial begin
+            int file;
+            #0;
             $readmemh({case_dir, c == 0 ? "/config.hex" : "/config1.hex"}, config_words);
             $readmemh({case_dir, $sformatf("/stimulus%0d.hex", c)}, stimulus);
             $readmemh({expect_dir, $sformatf("/updates%0d.hex", c)}, updates);
@@ -74,6 +118,30 @@
                     || sample_count > MAX_SAMPLES || ^config_words[0] === 1'bx) begin
                 $fatal(1, "channel %0d: case files in %s are missing or unreadable", c, case_dir);
             end
+            if (other_dir != "") begin
+                $readmemh({other_dir, $sformatf("/updates%0d.hex", c)}, other_updates);
+                $readmemh({other_dir, $sformatf("/samples%0d.hex", c)}, other_samples);
+                if (int'(other_updates[0]) != update_count || int'(other_samples[0]) != sample_count) begin
+                    $fatal(1, "channel %0d: expected files in %s do not match the case", c, other_dir);
+                end
+            end
+
+            // Only cases with host writes have an events file.
+            event_count = 0;
+            file = $fopen({case_dir, $sformatf("/events%0d.hex", c)}, "r");
+            if (file != 0) begin
+                $fclose(file);
+                $readmemh({case_dir, $sformatf("/events%0d.hex", c)}, event_words);
+                event_count = int'(event_words[0]);
+                if (event_count > MAX_EVENTS) $fatal(1, "channel %0d: too many events in %s", c, case_dir);
+                for (int i = 0; i < event_count; i++) begin
+                    if (event_words[2 + 4 * i] != BAND_WRITE) begin
+                        $fatal(1, "channel %0d: %s has host writes other than BAND", c, case_dir);
+                    end
+                end
+            end
+            if (sweep && event_count != 1) $fatal(1, "channel %0d: a sweep needs one band write in %s", c, case_dir);
+            configure();
         end
 
         // Receive clock, offset from the core clock
@@ -88,19 +156,39 @@
         end
 
         // Configuration
+        // The case sets the band and its SETTLE, and the other bands hold 1.
+        // A band write sets the band and its SETTLE, and the band event
+        // reaches the chain one cycle later, as it does through the host
+        // unit's and the channel's registers.
         logic [2:0]       band;
         logic [23:0]      line_scale;
         logic [23:0]      frame_scale;
         logic [4:0][23:0] settle;
+        logic             band_write = 1'b0;
+        logic             band_event = 1'b0;
+
+        assign line_scale  = config_words[1][23:0];
+        assign frame_scale = config_words[2][23:0];
+
+        always @(posedge clk) begin
+            band_event <= band_write;
+        end
 
-        always_comb begin
-            band        = config_words[0][2:0];
-            line_scale  = config_words[1][23:0];
-            frame_scale = config_words[2][23:0];
+        task automatic configure();
+            band <= config_words[0][2:0];
             for (int b = 0; b < 5; b++) begin
-                settle[b] = (b == int'(band)) ? config_words[6][23:0] : 24'd1;
+                settle[b] <= (b == int'(config_words[0][2:0])) ? config_words[6][23:0] : 24'd1;
             end
-        end
+        endtask
+
+        task automatic write_band(input int index);
+            @(posedge clk);
+            band <= event_words[3 + 4 * index][2:0];
+            settle[event_words[3 + 4 * index][2:0]] <= event_words[4 + 4 * index][23:0];
+            band_write <= 1'b1;
+            @(posedge clk);
+            band_write <= 1'b0;
+        endtask
 
         // Units under test
         logic        rx_side_rst_n;
@@ -213,7 +301,7 @@
             .rst_n              (core_rst_n),
             .scan_en            (scan_en),
             .restart            (restart),
-            .band_event         (1'b0),
+            .band_event         (band_event),
             .band               (band),
             .settle             (settle),
             .beat_valid         (beat_valid),
@@ -238,19 +326,28 @@
         );
 
         // Beats, then blank beats
-        // With +rx_reset_at=K channel 0's receive reset is pulled for 60 ns
-        // after beat K while beats keep coming, and the case starts again.
-        int sent = 0;
-        int reset_at = 0;
+        // A band write at position P waits with the stream standing after
+        // beat P - 1 until the front end has passed on beats 0 to P - 2, as
+        // the host's write does in the top-level testbench. After a receive
+        // reset the case starts again from its first beat and its band.
+        int next_event = 0;
+        int next_reset = 0;
 
         initial begin
-            if (c != 0 || !$value$plusargs("rx_reset_at=%d", reset_at)) begin
-                reset_at = 0;
-            end
             #200 rx_rst_n = 1'b1;
             wait (rx_side_rst_n === 1'b1);
             @(negedge rx_clk);
             for (int k = 0; k < beat_count + FLUSH_BEATS; k++) begin
+                if (!sweep && next_event < event_count && k == int'(event_words[1 + 4 * next_event])) begin
+                    rx_valid = 1'b0;
+                    wait (beats == k - 1);
+                    repeat (STAND_CYCLES) @(posedge clk);
+                    if (samples != (k - 1) / 16) $fatal(1, "channel %0d: %0d samples with beat %0d standing", c, samples, k);
+                    write_band(next_event);
+                    next_event++;
+                    repeat (STAND_CYCLES) @(posedge clk);
+                    @(negedge rx_clk);
+                end
                 rx_valid = 1'b1;
                 if (k < beat_count) begin
                     {rx_hd, rx_video0, rx_video1, rx_phase0, rx_phase1} = stimulus[k + 1][64:0];
@@ -260,12 +357,13 @@
                     rx_phase0 = 12'd0;
                     rx_phase1 = 12'd0;
                 end
-                sent = k + 1;
                 @(negedge rx_clk);
-                if (reset_at > 0 && k == reset_at) begin
-                    reset_at = 0;
+                if (next_reset < resets.size() && k == resets[next_reset]) begin
+                    next_reset++;
                     rx_rst_n = 1'b0;
                     #60 rx_rst_n = 1'b1;
+                    configure();
+                    next_event = 0;
                     wait (rx_side_rst_n === 1'b1);
                     @(negedge rx_clk);
                     k = -1;
@@ -274,7 +372,41 @@
             rx_valid = 1'b0;
         end
 
+        // Band write swept across v[6]
+        // The offset is counted where the band filter takes the event and
+        // the sample: 0 is the cycle in which it takes v[6].
+        longint event_cycle = -1;
+        longint sample6_cycle = -1;
+        int     filter_samples = 0;
+
+        always @(posedge clk) begin
+            if (restart) begin
+                filter_samples = 0;
+                event_cycle = -1;
+                sample6_cycle = -1;
+            end
+            if (u_filter.halfband_valid) begin
+                if (filter_samples == STARTUP_SAMPLES) sample6_cycle = cycle;
+                filter_samples++;
+            end
+            if (band_event && event_cycle < 0) event_cycle = cycle;
+        end
+
+        initial begin
+            wait (rst_n === 1'b1);
+            if (sweep) begin
+                forever begin
+                    @(posedge clk);
+                    if (beats == sweep_beat + 1) break;
+                end
+                repeat (sweep_delay) @(posedge clk);
+                write_band(0);
+            end
+        end
+
         // Compare
+        // Every update and sample is held to the expected files, and to the
+        // second set when there is one.
         int updates_seen = 0;
         int samples_seen = 0;
         int reports = 0;
@@ -291,12 +423,13 @@
                            update_h, 22'd0};
                     if (got !== updates[updates_seen + 1]) begin
                         errors[c]++;
-                        if (reports < MAX_REPORTS) begin
+                        if (reports < MAX_REPORTS && other_dir == "") begin
                             reports++;
                             $display("channel %0d update %0d: got %016x expected %016x", c, updates_seen, got,
                                      updates[updates_seen + 1]);
                         end
                     end
+                    if (other_dir != "" && got !== other_updates[updates_seen + 1]) other_errors[c]++;
                 end
                 updates_seen++;
             end
@@ -306,12 +439,13 @@
                     got = {sample, u_filter.wander, 23'd0, settled};
                     if (got !== samples_expected[samples_seen + 1]) begin
                         errors[c]++;
-                        if (reports < MAX_REPORTS) begin
+                        if (reports < MAX_REPORTS && other_dir == "") begin
                             reports++;
                             $display("channel %0d sample %0d: got %016x expected %016x", c, samples_seen, got,
                                      samples_expected[samples_seen + 1]);
                         end
                     end
+                    if (other_dir != "" && got !== other_samples[samples_seen + 1]) other_errors[c]++;
                 end
                 samples_seen++;
             end
@@ -348,21 +482,15 @@
         end
     end
 
-    // Hiding w values from the interpolator for a while, to see its pair
-    // assertion fail
-    initial begin
-        if ($test$plusargs("hide_wander")) begin
-            #20000;
-            force g_channel[0].u_filter.wander_valid = 1'b0;
-            #2000;
-            release g_channel[0].u_filter.wander_valid;
-        end
-    end
-
     // Run and verdict
+    // With a second set of expected files, each channel must match one set
+    // exactly, and the run names the set.
     initial begin
+        bit passed;
         errors[0] = 0;
         errors[1] = 0;
+        other_errors[0] = 0;
+        other_errors[1] = 0;
         done[0] = 0;
         done[1] = 0;
         #60 rst_n = 1'b1;
@@ -377,13 +505,26 @@
         if (g_channel[0].dropped != 0 || g_channel[1].dropped != 0) begin
             $display("beats dropped at the FIFO: %0d and %0d", g_channel[0].dropped, g_channel[1].dropped);
             errors[0]++;
+            other_errors[0]++;
+        end
+        for (int c = 0; c < 2; c++) begin
+            $display("channel %0d: %0d updates, %0d samples, %0d errors, latency %0d cycles", c,
+                     c == 0 ? g_channel[0].updates_seen : g_channel[1].updates_seen,
+                     c == 0 ? g_channel[0].samples_seen : g_channel[1].samples_seen, errors[c], worst_latency[c]);
+            if (other_dir != "") $display("channel %0d: %0d errors against %s", c, other_errors[c], other_dir);
         end
-        $display("channel 0: %0d updates, %0d samples, %0d errors, latency %0d cycles", g_channel[0].updates_seen,
-                 g_channel[0].samples_seen, errors[0], worst_latency[0]);
-        $display("channel 1: %0d updates, %0d samples, %0d errors, latency %0d cycles", g_channel[1].updates_seen,
-                 g_channel[1].samples_seen, errors[1], worst_latency[1]);
         $display("FIGURE wander_latency_cycles %0d", worst_latency[0] > worst_latency[1] ? worst_latency[0] : worst_latency[1]);
-        if (errors[0] == 0 && errors[1] == 0 && done[0] == 1 && done[1] == 1) begin
+        passed = done[0] == 1 && done[1] == 1;
+        if (other_dir == "") begin
+            passed &= errors[0] == 0 && errors[1] == 0;
+        end else begin
+            $display("channel 0 band event at offset %0d: matches %s", g_channel[0].event_cycle - g_channel[0].sample6_cycle,
+                     errors[0] == 0 ? expect_dir : other_errors[0] == 0 ? other_dir : "neither set");
+            $display("channel 1 band event at offset %0d: matches %s", g_channel[1].event_cycle - g_channel[1].sample6_cycle,
+                     errors[1] == 0 ? expect_dir : other_errors[1] == 0 ? other_dir : "neither set");
+            passed &= (errors[0] == 0 || other_errors[0] == 0) && (errors[1] == 0 || other_errors[1] == 0);
+        end
+        if (passed) begin
             $display("%s at %.3f ns: PASS", case_dir, rx_period_ns);
         end else begin
             $fatal(1, "%s at %.3f ns: FAIL", case_dir, rx_period_ns);
--- a/tests/unit/run_filter.sh
+++ b/tests/unit/run_filter.sh
@@ -1,21 +1,36 @@
 #!/bin/sh
-# Builds the receive path unit testbench and runs every model case without
-# host events at the 74.25 MHz beat rate and at one beat per core cycle, plus two receive resets
-# in mid-traffic. With --bad it runs the short case against the altered
-# expectations in tests/cases/filter_bad and with hidden w values, and both
-# runs must fail.
-root=$(cd "$(dirname "$0")/../.." && pwd)
-work=$root/build/filter_unit/run
+# Receive path unit testbench of release 1.1 on the sources that make eco1-sources patches
+# The patched copy stands three folders below the project root (build/eco1/src).
+src=$(cd "$(dirname "$0")/../.." && pwd)
+root=$(cd "$src/../../.." && pwd)
+rtl=$src/rtl
+bad=0
+
+# --rtl DIR takes the RTL from another folder. --bad runs inputs that must
+# fail: a case held to the files of the other write position, and a write
+# swept past v[6] held to the outcome before it.
+while [ $# -gt 0 ]; do
+    case $1 in
+        --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
+        --bad) bad=1; shift ;;
+        *) echo "usage: $0 [--rtl DIR] [--bad]"; exit 2 ;;
+    esac
+done
+work=${WORK:-$root/build/eco1_unit/filter}
 cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
+cases=tests/cases/release_1_1
 rm -rf "$work"
 mkdir -p "$work"
 cd "$root"
+for name in sync reset_sync clock_gate rx_reset rx_capture async_fifo frontend cic halfband band_filter delay_line \
+    interpolator filter_chain; do
+    [ -f "$rtl/jse_$name.sv" ] || { echo "no $rtl/jse_$name.sv: run make eco1-sources first"; exit 1; }
+    echo "$rtl/jse_$name.sv"
+done > "$work/files.txt"
 verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL -DUNIT_DELAY= --top-module jse_filter_tb -Mdir "$work/obj" \
     -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
-    rtl/jse_sync.sv rtl/jse_reset_sync.sv rtl/jse_clock_gate.sv rtl/jse_rx_reset.sv rtl/jse_rx_capture.sv \
-    rtl/jse_async_fifo.sv rtl/jse_frontend.sv rtl/jse_cic.sv rtl/jse_halfband.sv rtl/jse_band_filter.sv \
-    rtl/jse_delay_line.sv rtl/jse_interpolator.sv rtl/jse_filter_chain.sv tests/unit/jse_filter_tb.sv \
+    $(cat "$work/files.txt") "$src/tests/unit/jse_filter_tb.sv" \
     > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
 
 passed=0
@@ -36,28 +51,102 @@
     fi
 }
 
-if [ "$1" = "--bad" ]; then
-    run fail +case=tests/cases/short +expect=tests/cases/filter_bad
-    run fail +case=tests/cases/short +hide_wander
+# Band write swept across v[6]
+# Case restart_write_112 writes before v[6] on channel 0 and after it on
+# channel 1, and restart_write_113 the other way round, on the same beats.
+# The write is made a number of core cycles after the front end passes beat
+# 100 on, at one beat per core cycle, and every channel must match one of
+# the two outcomes. The offset is counted where the band filter takes the
+# write, from the cycle in which it takes v[6].
+SWEEP_BEAT=100
+SWEEP_DELAYS=$(seq 2 28)
+SWEEP_FIRST=-20
+SWEEP_LAST=2
+
+sweep_point() {
+    delay=$1
+    log="$work/sweep$delay.log"
+    "$work/obj/Vjse_filter_tb" +case=$cases/restart_write_112 +expect=$cases/restart_write_112 \
+        +expect_other=$cases/restart_write_113 +rx_period_ns=10 +sweep_beat=$SWEEP_BEAT +sweep_delay="$delay" > "$log" 2>&1
+    status=$?
+    grep -h '^channel [01] band event at offset' "$log" | while read -r _ channel _ _ _ _ offset _ set; do
+        offset=${offset%:}
+        case $channel$set in
+            0*restart_write_112 | 1*restart_write_113) outcome=v6 ;;
+            0*restart_write_113 | 1*restart_write_112) outcome=v7 ;;
+            *) outcome=none ;;
+        esac
+        echo "$channel $offset $outcome"
+    done > "$work/sweep$delay.txt"
+    cat "$work/sweep$delay.txt" >> "$work/sweep.txt"
+    result=$(awk '
+        { outcome = "matches neither outcome" }
+        $3 == "v6" { outcome = "before v[6]" }
+        $3 == "v7" { outcome = "before v[7]" }
+        { printf "%s channel %d at offset %d %s", (NR > 1 ? "," : ""), $1, $2, outcome }' "$work/sweep$delay.txt")
+    if [ $status -eq 0 ] && [ "$(wc -l < "$work/sweep$delay.txt")" -eq 2 ]; then
+        passed=$((passed + 1))
+        echo "ok    sweep delay $delay:$result"
+    else
+        failed=$((failed + 1))
+        echo "wrong sweep delay $delay:$result (exit $status, see $log)"
+    fi
+}
+
+if [ $bad -eq 1 ]; then
+    run fail +case=$cases/restart_write_112 +expect=$cases/restart_write_113 +rx_period_ns=10
+    run fail +case=$cases/restart_write_112 +expect=$cases/restart_write_112 +rx_period_ns=10 +sweep_beat=$SWEEP_BEAT \
+        +sweep_delay=28
 else
+    # Cases with ENABLE writes or lost beats need the host unit and a burst
+    # against the full FIFO, which only the top-level testbench drives.
     found=0
-    # Cases with host events or lost beats (events0.hex) need the host unit's
-    # band events and a receive burst against the full FIFO, which only the
-    # top-level testbench drives (band_change, overrun), so they are left out
-    # here and named in the output.
-    for folder in tests/cases/*/; do
+    for folder in $cases/*/; do
+        folder=${folder%/}
         [ -f "$folder/stimulus0.hex" ] || continue
-        if [ -f "$folder/events0.hex" ]; then
-            echo "left out: ${folder%/} carries host events or lost beats, run by the top-level testbench"
+        if ls "$folder"/events*.hex > /dev/null 2>&1 \
+            && awk 'FNR >= 4 && FNR % 4 == 0 && $1 != "00000001" { other = 1 } END { exit !other }' "$folder"/events*.hex; then
+            echo "left out: $folder carries ENABLE writes or lost beats, run by the top-level testbench"
             continue
         fi
         found=1
-        run pass +case="${folder%/}" +rx_period_ns=13.468
-        run pass +case="${folder%/}" +rx_period_ns=10
+        run pass +case="$folder" +rx_period_ns=13.468
+        run pass +case="$folder" +rx_period_ns=10
     done
     [ $found -eq 1 ] || failed=$((failed + 1))
-    run pass +case=tests/cases/short +rx_reset_at=1234 +rx_period_ns=10
-    run pass +case=tests/cases/hd +rx_reset_at=2000
+
+    # Two restarts before v[6], the second at the beat that forms it, then
+    # the band writes on either side of v[6]
+    for name in restart_write_112 restart_write_113; do
+        run pass +case=$cases/$name +rx_reset_at=50,111 +rx_period_ns=13.468
+        run pass +case=$cases/$name +rx_reset_at=50,111 +rx_period_ns=10
+    done
+
+    rm -f "$work/sweep.txt"
+    for delay in $SWEEP_DELAYS; do
+        sweep_point "$delay"
+    done
+    for channel in 0 1; do
+        if awk -v channel=$channel -v first=$SWEEP_FIRST -v last=$SWEEP_LAST -v latest_v6=-1000 '
+            $1 != channel { next }
+            $3 == "none" { bad = 1 }
+            $3 == "v6" && $2 > latest_v6 { latest_v6 = $2 }
+            $3 == "v7" && (earliest_v7 == "" || $2 < earliest_v7) { earliest_v7 = $2 }
+            { seen[$2] = 1 }
+            END {
+                for (offset = first; offset <= last; offset++) if (!seen[offset]) missing = missing " " offset
+                printf "sweep channel %d: before v[6] up to offset %d, before v[7] from offset %d", channel, latest_v6, earliest_v7
+                if (missing != "") printf ", offsets not reached:%s", missing
+                if (bad) printf ", a run matched neither outcome"
+                if (earliest_v7 == "" || earliest_v7 <= latest_v6) printf ", outcomes out of order"
+                printf "\n"
+                exit (bad || missing != "" || earliest_v7 == "" || earliest_v7 <= latest_v6)
+            }' "$work/sweep.txt"; then
+            passed=$((passed + 1))
+        else
+            failed=$((failed + 1))
+        fi
+    done
 fi
 
 echo "$passed passed, $failed failed"
