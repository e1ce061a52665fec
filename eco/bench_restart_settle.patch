--- a/tb/jse_tb.sv
+++ b/tb/jse_tb.sv
@@ -14,6 +14,11 @@
     // Resets are held for the minimum low time of the interface.
     localparam real RESET_NS = 54.0;
 
+    // After a channel restart the band filter loads its state from samples 0
+    // to 6 and counts SETTLE from sample 6, the first formed from received
+    // beats alone.
+    localparam int STARTUP_SAMPLES = 6;
+
     typedef class procedures;
 
     // Design
@@ -61,6 +66,10 @@
     int welch_plan [0:1];
     int settle_programmed [0:1];
 
+    // Decimated sample from which the settle counter counts. A band write
+    // after v[6] moves it to the first sample after the write.
+    int count_start [0:1] = '{STARTUP_SAMPLES, STARTUP_SAMPLES};
+
     // Runs
     // +cases=DIR reads the cases from another folder. tests/cases/bench_tampered
     // holds the short case with the h of one update raised by one, and the
@@ -84,6 +93,7 @@
             "live_reads": procedures::run_live_reads();
             "clear_restart": procedures::run_clear_restart();
             "overrun": procedures::run_overrun();
+            "restart_settle": procedures::run_restart_settle();
             default: host_procedures::fail($sformatf("unknown test %s", test_name));
         endcase
         host_procedures::finish_run();
@@ -106,7 +116,7 @@
         // Decimated sample after which SETTLED is 1, from the SETTLE value
         // programmed for the channel's band
         static function automatic int settled_sample(input int channel);
-            return settle_programmed[channel] - 1;
+            return count_start[channel] + settle_programmed[channel] - 1;
         endfunction
 
         static function automatic int config_word(input int channel, input int index);
@@ -202,7 +212,7 @@
             reg_write(channel, SETTLE_0 + band, config_word(channel, 6));
             reg_write(channel, BAND, band);
             settle_programmed[channel] = config_word(channel, 6);
-            if ((channel == 0 ? lane0.settled_sample : lane1.settled_sample) != settle_programmed[channel] - 1) begin
+            if ((channel == 0 ? lane0.settled_sample : lane1.settled_sample) != settled_sample(channel)) begin
                 fail($sformatf("case %s channel %0d settles at sample %0d, but SETTLE is %0d", channel == 0 ? lane0.case_name
                                : lane1.case_name, channel, channel == 0 ? lane0.settled_sample : lane1.settled_sample,
                                settle_programmed[channel]));
@@ -1398,6 +1408,218 @@
                 check_counters(channel, dropped[channel]);
             end
         endtask
+
+        // restart_settle: a pass for each case below, each from a receive
+        // reset of both channels, channel 0 at 74.25 MHz and channel 1 at one
+        // beat per core cycle. Each channel holds a constant phase offset
+        // under its jitter. After the release the host programs the case's
+        // short SETTLE and its band and arms line averages, and frame and
+        // Welch averages in the first three passes. SETTLED must still be 0
+        // after the sample before the settle point and be 1 after it. Every
+        // average is checked bin by bin against the model, and its first
+        // line, frame and block against the settle point.
+        //
+        // restart_band0, restart_band4: the count starts at v[6], so SETTLED
+        // rises after sample 5 + SETTLE.
+        // restart_band_event, restart_write_112: the stream stands still for a
+        // band write, and the averages are armed after it, since a band event
+        // aborts them. A write before v[6] (positions 88 and 40, and 112 on
+        // channel 0) leaves the count starting at v[6]. At position 113 on
+        // channel 1, v[6] has been taken and the count starts at v[7].
+        // restart_early_line: SETTLE_4 = 1, and the first line start to
+        // reach the averager after SETTLED is beat 26. The beats up to 59 are
+        // paired with w[3] to w[5], which the start-up transient loaded, so
+        // the line average holds them.
+        // short: SETTLE_4 is written while the count runs, with averages
+        // armed. SETTLED follows the count against SETTLE_4 in every cycle.
+        static task automatic stand_at(input int last [0:1], inout int position [0:1]);
+            fork
+                play(0, position[0], last[0]);
+                play(1, position[1], last[1]);
+            join
+            repeat (300) @(negedge clk);
+            for (int channel = 0; channel < 2; channel++) begin
+                check_standing(channel, last[channel] - 1);
+                position[channel] = last[channel];
+            end
+        endtask
+
+        static task automatic check_settled(input int channel, input logic expected, input int sample);
+            logic [31:0] status;
+            reg_read(channel, STATUS, status);
+            if (status[SETTLED_BIT] !== expected) begin
+                fail($sformatf("channel %0d SETTLED is %0b after sample %0d with SETTLE %0d, STATUS %08h", channel,
+                               status[SETTLED_BIT], sample, settle_programmed[channel], status));
+            end
+        endtask
+
+        // With the stream standing while SETTLED rises, an armed line average
+        // begins at the first start at or after the beat then leaving the
+        // delay line. The cases keep every start several beats away from
+        // that beat.
+        static task automatic check_first_line(input int channel, input int from_beat);
+            logic [31:0] first;
+            reg_read(channel, LINE_FIRST, first);
+            if (first != start_after(channel, LINE, from_beat)) begin
+                fail($sformatf("channel %0d line average began at start %0d (beat %0d), expected the first start from beat %0d",
+                               channel, first, start_beat(channel, LINE, first), from_beat));
+            end
+        endtask
+
+        // SETTLE_4 written while the count runs. Before v[6] the count is 0,
+        // so a SETTLE_4 of 1 leaves SETTLED at 0. After v[8] the count is 3:
+        // a SETTLE_4 of 4 leaves SETTLED at 0, and one of 2 sets it with no
+        // new sample. Writing the case's value back leaves SETTLED at 1.
+        // SETTLED then stands after sample 8, as a SETTLE_4 of 3 would have
+        // set it.
+        static task automatic write_settle_while_counting(inout int position [0:1]);
+            int last [0:1];
+            int address;
+            int settle;
+            for (int channel = 0; channel < 2; channel++) last[channel] = 16 * 3 + 17;
+            stand_at(last, position);
+            for (int channel = 0; channel < 2; channel++) begin
+                address = SETTLE_0 + config_word(channel, 0);
+                settle = settle_programmed[channel];
+                settle_programmed[channel] = 1;
+                reg_write(channel, address, 1);
+                check_settled(channel, 1'b0, 3);
+                settle_programmed[channel] = settle;
+                reg_write(channel, address, settle);
+            end
+            for (int channel = 0; channel < 2; channel++) last[channel] = 16 * 8 + 17;
+            stand_at(last, position);
+            for (int channel = 0; channel < 2; channel++) begin
+                address = SETTLE_0 + config_word(channel, 0);
+                settle = settle_programmed[channel];
+                check_settled(channel, 1'b0, 8);
+                settle_programmed[channel] = 4;
+                reg_write(channel, address, 4);
+                check_settled(channel, 1'b0, 8);
+                settle_programmed[channel] = 2;
+                reg_write(channel, address, 2);
+                check_settled(channel, 1'b1, 8);
+                check_standing(channel, position[channel] - 1);
+                settle_programmed[channel] = settle;
+                reg_write(channel, address, settle);
+                check_settled(channel, 1'b1, 8);
+                settle_programmed[channel] = 3;
+            end
+        endtask
+
+        static task automatic run_restart_settle();
+            localparam int PASSES = 6;
+            string       names [0:PASSES - 1];
+            real         release_time;
+            bit          band_write;
+            bit          full;
+            bit          settle_writes;
+            bit          early_line;
+            int          position [0:1];
+            int          last [0:1];
+            int          new_band [0:1];
+            int          write_sample;
+            int          settled;
+            int          averaged_from [0:1];
+            names = '{"restart_band0", "restart_band4", "restart_band_event", "restart_write_112", "restart_early_line", "short"};
+            startup();
+            set_rx_clock(1, 10.0, 4.0);
+            for (int index = 0; index < PASSES; index++) begin
+                band_write = names[index] == "restart_band_event" || names[index] == "restart_write_112";
+                full = index < 3;
+                early_line = names[index] == "restart_early_line";
+                settle_writes = names[index] == "short";
+                rx0_rst_n_request = 1'b0;
+                rx1_rst_n_request = 1'b0;
+                -> drive_resets;
+                for (int channel = 0; channel < 2; channel++) begin
+                    load_case(channel, names[index]);
+                    if (band_write) begin
+                        load_events(channel);
+                        if (event_count(channel) != 1 || event_word(channel, 0, 1) != BAND_WRITE
+                            || (event_word(channel, 0, 0) - 1) / 16 > STARTUP_SAMPLES + 1) begin
+                            abandon($sformatf("case %s channel %0d must have one band write, before sample %0d at the latest",
+                                              names[index], channel, STARTUP_SAMPLES + 1));
+                        end
+                    end
+                end
+                #(RESET_NS);
+                @(negedge clk);
+                rx0_rst_n_request = 1'b1;
+                rx1_rst_n_request = 1'b1;
+                -> drive_resets;
+                release_time = $realtime;
+
+                // Short SETTLE and band after the restart
+                for (int channel = 0; channel < 2; channel++) begin
+                    reg_write(channel, LINE_SCALE, config_word(channel, 1));
+                    reg_write(channel, FRAME_SCALE, config_word(channel, 2));
+                    reg_write(channel, SETTLE_0 + config_word(channel, 0), config_word(channel, 6));
+                    reg_write(channel, BAND, config_word(channel, 0));
+                    settle_programmed[channel] = config_word(channel, 6);
+                    count_start[channel] = STARTUP_SAMPLES;
+                    position[channel] = 0;
+                    if (band_write) begin
+                        new_band[channel] = event_word(channel, 0, 2);
+                        reg_write(channel, SETTLE_0 + new_band[channel], event_word(channel, 0, 3));
+                        settle_programmed[channel] = event_word(channel, 0, 3);
+                        write_sample = (event_word(channel, 0, 0) - 1) / 16;
+                        if (write_sample > STARTUP_SAMPLES) count_start[channel] = write_sample;
+                    end else begin
+                        plan_averages(channel, full, full);
+                        arm_averages(channel);
+                    end
+                    settled = channel == 0 ? lane0.settled_sample : lane1.settled_sample;
+                    if (settled != settled_sample(channel)) begin
+                        abandon($sformatf("case %s channel %0d settles after sample %0d, not %0d + SETTLE %0d", names[index],
+                                          channel, settled, count_start[channel] - 1, settle_programmed[channel]));
+                    end
+                end
+                wait_rx_ready(release_time);
+
+                // Band write, then the averages
+                if (band_write) begin
+                    for (int channel = 0; channel < 2; channel++) last[channel] = event_word(channel, 0, 0);
+                    stand_at(last, position);
+                    for (int channel = 0; channel < 2; channel++) begin
+                        reg_write(channel, BAND, new_band[channel]);
+                        check_settled(channel, 1'b0, (position[channel] - 1) / 16 - 1);
+                        plan_averages(channel, full, full);
+                        arm_averages(channel);
+                    end
+                end
+
+                // The sample before the settle point and the settle point,
+                // or SETTLE written while the count runs
+                if (settle_writes) begin
+                    write_settle_while_counting(position);
+                end else begin
+                    for (int channel = 0; channel < 2; channel++) last[channel] = 16 * settled_sample(channel) + 8;
+                    stand_at(last, position);
+                    for (int channel = 0; channel < 2; channel++) check_settled(channel, 1'b0, settled_sample(channel) - 1);
+                    for (int channel = 0; channel < 2; channel++) last[channel] = position[channel] + 16;
+                    stand_at(last, position);
+                    for (int channel = 0; channel < 2; channel++) check_settled(channel, 1'b1, settled_sample(channel));
+                end
+                for (int channel = 0; channel < 2; channel++) averaged_from[channel] = position[channel] - 1 - DELAY_BEATS;
+
+                for (int channel = 0; channel < 2; channel++) last[channel] = beat_count(channel);
+                fork
+                    play(0, position[0], last[0]);
+                    play(1, position[1], last[1]);
+                join
+                for (int channel = 0; channel < 2; channel++) begin
+                    check_averages(channel);
+                    check_counters(channel);
+                    if (early_line || settle_writes) check_first_line(channel, averaged_from[channel]);
+                    if (early_line && start_beat(channel, LINE, start_after(channel, LINE, averaged_from[channel]))
+                                      >= 16 * STARTUP_SAMPLES - 36) begin
+                        abandon($sformatf("case %s channel %0d: the line average begins after beat %0d, the last paired with start-up w",
+                                          names[index], channel, 16 * STARTUP_SAMPLES - 37));
+                    end
+                end
+            end
+        endtask
     endclass
 
 endmodule
