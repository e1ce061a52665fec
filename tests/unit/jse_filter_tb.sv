// Receive path unit testbench of release 1.1, with band writes and repeated receive resets
`timescale 1ns / 1ps

module jse_filter_tb;

    localparam int MAX_BEATS = 32768;
    localparam int MAX_SAMPLES = 4096;
    localparam int MAX_EVENTS = 16;
    localparam int MAX_RESETS = 8;
    localparam int FLUSH_BEATS = 160;
    localparam int MAX_REPORTS = 8;
    localparam int STAND_CYCLES = 300;
    localparam int BAND_WRITE = 1;
    localparam int STARTUP_SAMPLES = 6;
    localparam int SCALE_LINES = 6;
    localparam int SCALE_LINE_WORDS = 200;
    localparam int SCALE_WRITES = 4;

    string case_dir;
    string expect_dir;
    string other_dir;
    real   rx_period_ns;
    int    resets [$];
    int    sweep_beat;
    int    sweep_delay;
    bit    sweep;
    bit    scale_writes;

    // Case folder, expected files, receive period and resets
    // +rx_reset_at=K,K,... pulls both receive resets for 60 ns after beat K
    // of the stream, while beats keep coming, and the stream then starts
    // again, once for each K in turn.
    // +expect_other=DIR gives a second set of expected files, and a channel
    // passes if it matches either set.
    // +sweep_beat=B +sweep_delay=D makes the case's band write D core cycles
    // after the front end passes beat B on, with the stream running, in
    // place of the write with the stream standing at its position.
    // +line_scale_writes runs no case. Channel 0 takes a 3G stream and
    // channel 1 an HD stream of short lines, LINE_SCALE is written inside
    // some lines, and the line bin of every tagged beat is checked.
    initial begin
        string list;
        int    value;
        int    next;
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/short";
        end
        if (!$value$plusargs("expect=%s", expect_dir)) begin
            expect_dir = case_dir;
        end
        if (!$value$plusargs("expect_other=%s", other_dir)) begin
            other_dir = "";
        end
        if (!$value$plusargs("rx_period_ns=%f", rx_period_ns)) begin
            rx_period_ns = 13.468;
        end
        if ($value$plusargs("rx_reset_at=%s", list)) begin
            next = 0;
            for (int i = 0; i <= list.len(); i++) begin
                if (i == list.len() || list[i] == ",") begin
                    value = list.substr(next, i - 1).atoi();
                    if (value <= 0 || resets.size() >= MAX_RESETS) $fatal(1, "bad +rx_reset_at=%s", list);
                    resets.push_back(value);
                    next = i + 1;
                end
            end
        end
        sweep = $value$plusargs("sweep_beat=%d", sweep_beat) && $value$plusargs("sweep_delay=%d", sweep_delay);
        if (sweep && resets.size() > 0) $fatal(1, "a sweep runs without receive resets");
        scale_writes = $test$plusargs("line_scale_writes");
        if (scale_writes && (sweep || resets.size() > 0)) $fatal(1, "line scale writes run without a sweep or resets");
    end

    // Core clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    longint cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic core_rst_n;

    jse_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    int errors [2];
    int other_errors [2];
    int done [2];
    int worst_latency [2];

    for (genvar c = 0; c < 2; c++) begin : g_channel

        // Case files
        logic [31:0] config_words [8];
        logic [67:0] stimulus [MAX_BEATS + 1];
        logic [63:0] updates [MAX_BEATS + 1];
        logic [63:0] samples_expected [MAX_SAMPLES + 1];
        logic [63:0] other_updates [MAX_BEATS + 1];
        logic [63:0] other_samples [MAX_SAMPLES + 1];
        logic [31:0] event_words [4 * MAX_EVENTS + 1];
        int          beat_count;
        int          update_count;
        int          sample_count;
        int          event_count;

        initial begin
            #0;
            if (scale_writes) begin
                scale_stream(c == 1);
                configure();
            end else begin
                read_case();
            end
        end

        task automatic read_case();
            int file;
            $readmemh({case_dir, c == 0 ? "/config.hex" : "/config1.hex"}, config_words);
            $readmemh({case_dir, $sformatf("/stimulus%0d.hex", c)}, stimulus);
            $readmemh({expect_dir, $sformatf("/updates%0d.hex", c)}, updates);
            $readmemh({expect_dir, $sformatf("/samples%0d.hex", c)}, samples_expected);
            beat_count   = int'(stimulus[0]);
            update_count = int'(updates[0]);
            sample_count = int'(samples_expected[0]);
            if (beat_count <= 0 || beat_count > MAX_BEATS || update_count <= 0 || sample_count <= 0
                    || sample_count > MAX_SAMPLES || ^config_words[0] === 1'bx) begin
                $fatal(1, "channel %0d: case files in %s are missing or unreadable", c, case_dir);
            end
            if (other_dir != "") begin
                $readmemh({other_dir, $sformatf("/updates%0d.hex", c)}, other_updates);
                $readmemh({other_dir, $sformatf("/samples%0d.hex", c)}, other_samples);
                if (int'(other_updates[0]) != update_count || int'(other_samples[0]) != sample_count) begin
                    $fatal(1, "channel %0d: expected files in %s do not match the case", c, other_dir);
                end
            end

            // Only cases with host writes have an events file.
            event_count = 0;
            file = $fopen({case_dir, $sformatf("/events%0d.hex", c)}, "r");
            if (file != 0) begin
                $fclose(file);
                $readmemh({case_dir, $sformatf("/events%0d.hex", c)}, event_words);
                event_count = int'(event_words[0]);
                if (event_count > MAX_EVENTS) $fatal(1, "channel %0d: too many events in %s", c, case_dir);
                for (int i = 0; i < event_count; i++) begin
                    if (event_words[2 + 4 * i] != BAND_WRITE) begin
                        $fatal(1, "channel %0d: %s has host writes other than BAND", c, case_dir);
                    end
                end
            end
            if (sweep && event_count != 1) $fatal(1, "channel %0d: a sweep needs one band write in %s", c, case_dir);
            configure();
        endtask

        // Stream for the LINE_SCALE writes
        // Every line holds SCALE_LINE_WORDS words, LN0 and LN1 at positions 0
        // and 1 and the EAV that ends it at the last four. Phase 0 of a beat
        // carries the position of its first word and phase 1 its line
        // number, so that the check below can tell every beat apart. A short
        // line leads in, and the line after the last one is begun.
        localparam int SCALE_START = 342393;

        int scale_of_line [SCALE_LINES + 2];
        int write_line [SCALE_WRITES] = '{2, 3, 4, 5};
        int write_position [SCALE_WRITES] = '{74, 40, 120, 60};
        int write_value [SCALE_WRITES] = '{0, 167772, 342393, 100000};

        task automatic scale_stream(input bit is_hd);
            logic [9:0] words [$];
            int         lines [$];
            int         positions [$];
            int         step;

            config_words[0] = 32'd4;
            config_words[1] = SCALE_START;
            config_words[2] = 32'd59652;
            config_words[6] = 32'd1;
            update_count = 0;
            sample_count = 0;
            event_count = 0;

            for (int position = 0; position < 40; position++) begin
                words.push_back(position < 36 ? 10'h040 : position == 36 ? 10'h3ff : position == 39 ? 10'h274 : 10'h000);
                lines.push_back(0);
                positions.push_back(0);
            end
            for (int line = 1; line <= SCALE_LINES + 1; line++) begin
                for (int position = 0; position < (line > SCALE_LINES ? 8 : SCALE_LINE_WORDS); position++) begin
                    case (SCALE_LINE_WORDS - position)
                        4:       words.push_back(10'h3ff);
                        3, 2:    words.push_back(10'h000);
                        1:       words.push_back(10'h274);
                        default: begin
                            if (position == 0) begin
                                words.push_back({~line[6], line[6:0], 2'b00});
                            end else if (position == 1) begin
                                words.push_back({1'b1, 3'b000, line[10:7], 2'b00});
                            end else begin
                                words.push_back(10'h040 + 10'(position));
                            end
                        end
                    endcase
                    lines.push_back(line);
                    positions.push_back(position);
                end
            end

            // One word a beat in HD, two in 3G
            step = is_hd ? 1 : 2;
            beat_count = words.size() / step;
            for (int k = 0; k < beat_count; k++) begin
                logic [9:0] first;
                logic [9:0] second;
                first = words[step * k];
                second = is_hd ? 10'h000 : words[step * k + 1];
                stimulus[k + 1] = {3'b000, is_hd, first, is_hd ? 10'h200 : first, second, is_hd ? 10'h000 : second,
                                   12'(positions[step * k]), 12'(lines[step * k])};
            end

            scale_of_line[0] = 0;
            for (int line = 1; line <= SCALE_LINES + 1; line++) begin
                scale_of_line[line] = SCALE_START;
                for (int i = 0; i < SCALE_WRITES; i++) begin
                    if (write_line[i] < line) scale_of_line[line] = write_value[i];
                end
            end
        endtask

        // Receive clock, offset from the core clock
        logic rx_clk = 1'b0;
        logic rx_rst_n = 1'b0;

        initial begin
            #(1.7 + 2.3 * c);
            forever begin
                #(rx_period_ns / 2.0) rx_clk = ~rx_clk;
            end
        end

        // Configuration
        // The case sets the band and its SETTLE, and the other bands hold 1.
        // A band write sets the band and its SETTLE, and the band event
        // reaches the chain one cycle later, as it does through the host
        // unit's and the channel's registers.
        logic [2:0]       band;
        logic [23:0]      line_scale;
        logic [23:0]      frame_scale;
        logic [4:0][23:0] settle;
        logic             band_write = 1'b0;
        logic             band_event = 1'b0;

        assign line_scale  = config_words[1][23:0];
        assign frame_scale = config_words[2][23:0];

        always @(posedge clk) begin
            band_event <= band_write;
        end

        task automatic configure();
            band <= config_words[0][2:0];
            for (int b = 0; b < 5; b++) begin
                settle[b] <= (b == int'(config_words[0][2:0])) ? config_words[6][23:0] : 24'd1;
            end
        endtask

        task automatic write_band(input int index);
            @(posedge clk);
            band <= event_words[3 + 4 * index][2:0];
            settle[event_words[3 + 4 * index][2:0]] <= event_words[4 + 4 * index][23:0];
            band_write <= 1'b1;
            @(posedge clk);
            band_write <= 1'b0;
        endtask

        // Units under test
        logic        rx_side_rst_n;
        logic        restart;
        logic        rx_valid = 1'b0;
        logic        rx_hd = 1'b0;
        logic [19:0] rx_video0 = '0;
        logic [19:0] rx_video1 = '0;
        logic [11:0] rx_phase0 = '0;
        logic [11:0] rx_phase1 = '0;
        logic        write_valid;
        logic [64:0] write_data;
        logic        fifo_valid;
        logic        fifo_ready;
        logic [65:0] fifo_data;
        logic [31:0] dropped;

        jse_rx_reset u_rx_reset (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .rst_n_async   (rst_n),
            .scan_mode     (scan_mode),
            .rx_clk        (rx_clk),
            .rx_rst_n      (rx_rst_n),
            .rx_side_rst_n (rx_side_rst_n),
            .restart       (restart)
        );

        jse_rx_capture u_capture (
            .rx_clk      (rx_clk),
            .rx_rst_n    (rx_side_rst_n),
            .rx_valid    (rx_valid),
            .rx_hd       (rx_hd),
            .rx_video0   (rx_video0),
            .rx_video1   (rx_video1),
            .rx_phase0   (rx_phase0),
            .rx_phase1   (rx_phase1),
            .write_valid (write_valid),
            .write_data  (write_data)
        );

        jse_async_fifo u_fifo (
            .write_clk   (rx_clk),
            .write_rst_n (rx_side_rst_n),
            .write_valid (write_valid),
            .write_data  (write_data),
            .clk         (clk),
            .rst_n       (core_rst_n),
            .scan_en     (scan_en),
            .restart     (restart),
            .read_valid  (fifo_valid),
            .read_ready  (fifo_ready),
            .read_data   (fifo_data),
            .dropped     (dropped)
        );

        logic        beat_valid;
        logic [11:0] beat_phase0;
        logic [11:0] beat_phase1;
        logic        beat_tagged;
        logic [8:0]  beat_line_bin;
        logic [9:0]  beat_frame_bin;
        logic        beat_line_start;
        logic        beat_frame_start;
        logic        locked;
        logic        hd;
        logic        field;
        logic        vertical;
        logic [31:0] beats;

        jse_frontend u_frontend (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (1'b0),
            .restart          (restart),
            .enable           (1'b1),
            .line_scale       (line_scale),
            .frame_scale      (frame_scale),
            .fifo_valid       (fifo_valid),
            .fifo_ready       (fifo_ready),
            .fifo_data        (fifo_data),
            .beat_valid       (beat_valid),
            .beat_phase0      (beat_phase0),
            .beat_phase1      (beat_phase1),
            .beat_tagged      (beat_tagged),
            .beat_line_bin    (beat_line_bin),
            .beat_frame_bin   (beat_frame_bin),
            .beat_line_start  (beat_line_start),
            .beat_frame_start (beat_frame_start),
            .locked           (locked),
            .hd               (hd),
            .field            (field),
            .vertical         (vertical),
            .beats            (beats)
        );

        logic        update_valid;
        logic [19:0] update_h;
        logic        update_tagged;
        logic [8:0]  update_line_bin;
        logic [9:0]  update_frame_bin;
        logic        update_line_start;
        logic        update_frame_start;
        logic        sample_valid;
        logic [15:0] sample;
        logic        settled;
        logic [31:0] samples;

        jse_filter_chain u_filter (
            .clk                (clk),
            .rst_n              (core_rst_n),
            .scan_en            (scan_en),
            .restart            (restart),
            .band_event         (band_event),
            .band               (band),
            .settle             (settle),
            .beat_valid         (beat_valid),
            .beat_phase0        (beat_phase0),
            .beat_phase1        (beat_phase1),
            .beat_tagged        (beat_tagged),
            .beat_line_bin      (beat_line_bin),
            .beat_frame_bin     (beat_frame_bin),
            .beat_line_start    (beat_line_start),
            .beat_frame_start   (beat_frame_start),
            .update_valid       (update_valid),
            .update_h           (update_h),
            .update_tagged      (update_tagged),
            .update_line_bin    (update_line_bin),
            .update_frame_bin   (update_frame_bin),
            .update_line_start  (update_line_start),
            .update_frame_start (update_frame_start),
            .sample_valid       (sample_valid),
            .sample             (sample),
            .settled            (settled),
            .samples            (samples)
        );

        // Beats, then blank beats
        // A band write at position P waits with the stream standing after
        // beat P - 1 until the front end has passed on beats 0 to P - 2, as
        // the host's write does in the top-level testbench. After a receive
        // reset the case starts again from its first beat and its band.
        int next_event = 0;
        int next_reset = 0;

        initial begin
            #200 rx_rst_n = 1'b1;
            wait (rx_side_rst_n === 1'b1);
            @(negedge rx_clk);
            for (int k = 0; k < beat_count + FLUSH_BEATS; k++) begin
                if (!sweep && next_event < event_count && k == int'(event_words[1 + 4 * next_event])) begin
                    rx_valid = 1'b0;
                    wait (beats == k - 1);
                    repeat (STAND_CYCLES) @(posedge clk);
                    if (samples != (k - 1) / 16) $fatal(1, "channel %0d: %0d samples with beat %0d standing", c, samples, k);
                    write_band(next_event);
                    next_event++;
                    repeat (STAND_CYCLES) @(posedge clk);
                    @(negedge rx_clk);
                end
                rx_valid = 1'b1;
                if (k < beat_count) begin
                    {rx_hd, rx_video0, rx_video1, rx_phase0, rx_phase1} = stimulus[k + 1][64:0];
                end else begin
                    rx_video0 = {10'h040, 10'h200};
                    rx_video1 = rx_hd ? 20'd0 : {10'h040, 10'h200};
                    rx_phase0 = 12'd0;
                    rx_phase1 = 12'd0;
                end
                @(negedge rx_clk);
                if (next_reset < resets.size() && k == resets[next_reset]) begin
                    next_reset++;
                    rx_rst_n = 1'b0;
                    #60 rx_rst_n = 1'b1;
                    configure();
                    next_event = 0;
                    wait (rx_side_rst_n === 1'b1);
                    @(negedge rx_clk);
                    k = -1;
                end
            end
            rx_valid = 1'b0;
            if (scale_writes) begin
                repeat (100) @(posedge clk);
                done[c] = 1;
            end
        end

        // Band write swept across v[6]
        // The offset is counted where the band filter takes the event and
        // the sample: 0 is the cycle in which it takes v[6].
        longint event_cycle = -1;
        longint sample6_cycle = -1;
        int     filter_samples = 0;

        always @(posedge clk) begin
            if (restart) begin
                filter_samples = 0;
                event_cycle = -1;
                sample6_cycle = -1;
            end
            if (u_filter.halfband_valid) begin
                if (filter_samples == STARTUP_SAMPLES) sample6_cycle = cycle;
                filter_samples++;
            end
            if (band_event && event_cycle < 0) event_cycle = cycle;
        end

        initial begin
            wait (rst_n === 1'b1);
            if (sweep) begin
                forever begin
                    @(posedge clk);
                    if (beats == sweep_beat + 1) break;
                end
                repeat (sweep_delay) @(posedge clk);
                write_band(0);
            end
        end

        // Compare
        // Every update and sample is held to the expected files, and to the
        // second set when there is one.
        int updates_seen = 0;
        int samples_seen = 0;
        int reports = 0;

        always @(posedge clk) begin
            if (restart) begin
                updates_seen = 0;
                samples_seen = 0;
            end
            if (update_valid) begin
                if (updates_seen < update_count) begin
                    logic [63:0] got;
                    got = {update_tagged, update_line_start, update_frame_start, update_line_bin, update_frame_bin,
                           update_h, 22'd0};
                    if (got !== updates[updates_seen + 1]) begin
                        errors[c]++;
                        if (reports < MAX_REPORTS && other_dir == "") begin
                            reports++;
                            $display("channel %0d update %0d: got %016x expected %016x", c, updates_seen, got,
                                     updates[updates_seen + 1]);
                        end
                    end
                    if (other_dir != "" && got !== other_updates[updates_seen + 1]) other_errors[c]++;
                end
                updates_seen++;
            end
            if (sample_valid) begin
                if (samples_seen < sample_count) begin
                    logic [63:0] got;
                    got = {sample, u_filter.wander, 23'd0, settled};
                    if (got !== samples_expected[samples_seen + 1]) begin
                        errors[c]++;
                        if (reports < MAX_REPORTS && other_dir == "") begin
                            reports++;
                            $display("channel %0d sample %0d: got %016x expected %016x", c, samples_seen, got,
                                     samples_expected[samples_seen + 1]);
                        end
                    end
                    if (other_dir != "" && got !== other_samples[samples_seen + 1]) other_errors[c]++;
                end
                samples_seen++;
            end
            if (!scale_writes && updates_seen >= update_count && samples_seen >= sample_count) begin
                done[c] = 1;
            end
        end

        // Line bins around LINE_SCALE writes
        // Each write is made as the front end passes on its beat, so it meets
        // the decoder tens of beats before the EAV that ends the line. Every
        // beat of a line must be binned with the scale in force at the EAV
        // that began it.
        int scale_beats [SCALE_LINES + 2];
        int scale_wrong [SCALE_LINES + 2];
        int next_write = 0;

        initial begin
            for (int line = 0; line <= SCALE_LINES + 1; line++) begin
                scale_beats[line] = 0;
                scale_wrong[line] = 0;
            end
        end

        always @(posedge clk) begin
            if (scale_writes && beat_valid && beat_phase1 != 12'd0) begin
                int     line;
                int     position;
                longint product;
                int     expected;
                line = int'(beat_phase1);
                position = int'(beat_phase0);
                product = (longint'(position) * longint'(scale_of_line[line])) >>> 16;
                expected = product > 511 ? 511 : int'(product);
                if (beat_tagged !== 1'b1 || int'(beat_line_bin) != expected) begin
                    errors[c]++;
                    scale_wrong[line]++;
                    if (reports < MAX_REPORTS) begin
                        reports++;
                        $display("channel %0d line %0d position %0d: tagged %b line bin %0d, expected line bin %0d (LINE_SCALE %0d)",
                                 c, line, position, beat_tagged, beat_line_bin, expected, scale_of_line[line]);
                    end
                end
                scale_beats[line]++;
                if (next_write < SCALE_WRITES && line == write_line[next_write] && position == write_position[next_write]) begin
                    config_words[1] <= write_value[next_write];
                    next_write++;
                end
            end
        end

        // Wander path latency: from the cycle the chain takes beat 16 n + 15
        // to the first cycle in which w[n] can be read
        longint take_cycle [MAX_SAMPLES];
        int     chain_beats = 0;
        int     wander_count = 0;

        initial worst_latency[c] = 0;

        always @(posedge clk) begin
            if (restart) begin
                chain_beats = 0;
                wander_count = 0;
            end
            if (beat_valid) begin
                if (chain_beats % 16 == 15 && chain_beats / 16 < MAX_SAMPLES) begin
                    take_cycle[chain_beats / 16] = cycle;
                end
                chain_beats++;
            end
            if (u_filter.wander_valid) begin
                if (wander_count < MAX_SAMPLES && int'(cycle + 1 - take_cycle[wander_count]) > worst_latency[c]) begin
                    worst_latency[c] = int'(cycle + 1 - take_cycle[wander_count]);
                end
                wander_count++;
            end
        end
    end

    // Run and verdict
    // With a second set of expected files, each channel must match one set
    // exactly, and the run names the set.
    initial begin
        bit passed;
        errors[0] = 0;
        errors[1] = 0;
        other_errors[0] = 0;
        other_errors[1] = 0;
        done[0] = 0;
        done[1] = 0;
        #60 rst_n = 1'b1;
        fork
            wait (done[0] == 1 && done[1] == 1);
            begin
                #(real'(MAX_BEATS + FLUSH_BEATS + 400) * 20.0);
                $display("timeout");
            end
        join_any
        #1000;
        if (g_channel[0].dropped != 0 || g_channel[1].dropped != 0) begin
            $display("beats dropped at the FIFO: %0d and %0d", g_channel[0].dropped, g_channel[1].dropped);
            errors[0]++;
            other_errors[0]++;
        end
        for (int c = 0; c < 2; c++) begin
            $display("channel %0d: %0d updates, %0d samples, %0d errors, latency %0d cycles", c,
                     c == 0 ? g_channel[0].updates_seen : g_channel[1].updates_seen,
                     c == 0 ? g_channel[0].samples_seen : g_channel[1].samples_seen, errors[c], worst_latency[c]);
            if (other_dir != "") $display("channel %0d: %0d errors against %s", c, other_errors[c], other_dir);
        end
        $display("FIGURE wander_latency_cycles %0d", worst_latency[0] > worst_latency[1] ? worst_latency[0] : worst_latency[1]);
        passed = done[0] == 1 && done[1] == 1;
        if (scale_writes) begin
            for (int c = 0; c < 2; c++) begin
                int beats_seen;
                int beats_wrong;
                int writes_made;
                writes_made = c == 0 ? g_channel[0].next_write : g_channel[1].next_write;
                for (int line = 1; line <= SCALE_LINES + 1; line++) begin
                    beats_seen = c == 0 ? g_channel[0].scale_beats[line] : g_channel[1].scale_beats[line];
                    beats_wrong = c == 0 ? g_channel[0].scale_wrong[line] : g_channel[1].scale_wrong[line];
                    $display("channel %0d line %0d at LINE_SCALE %0d: %0d beats, %0d with a wrong line bin", c, line,
                             g_channel[0].scale_of_line[line], beats_seen, beats_wrong);
                    if (line > SCALE_LINES) break;
                    if (beats_seen != SCALE_LINE_WORDS / (c == 0 ? 2 : 1)) begin
                        $display("channel %0d line %0d: %0d beats passed on, expected %0d", c, line, beats_seen,
                                 SCALE_LINE_WORDS / (c == 0 ? 2 : 1));
                        errors[c]++;
                    end
                end
                if (writes_made != SCALE_WRITES) begin
                    $display("channel %0d: %0d of %0d LINE_SCALE writes made", c, writes_made, SCALE_WRITES);
                    errors[c]++;
                end
            end
            case_dir = "line scale writes";
        end
        if (other_dir == "") begin
            passed &= errors[0] == 0 && errors[1] == 0;
        end else begin
            $display("channel 0 band event at offset %0d: matches %s", g_channel[0].event_cycle - g_channel[0].sample6_cycle,
                     errors[0] == 0 ? expect_dir : other_errors[0] == 0 ? other_dir : "neither set");
            $display("channel 1 band event at offset %0d: matches %s", g_channel[1].event_cycle - g_channel[1].sample6_cycle,
                     errors[1] == 0 ? expect_dir : other_errors[1] == 0 ? other_dir : "neither set");
            passed &= (errors[0] == 0 || other_errors[0] == 0) && (errors[1] == 0 || other_errors[1] == 0);
        end
        if (passed) begin
            $display("%s at %.3f ns: PASS", case_dir, rx_period_ns);
        end else begin
            $fatal(1, "%s at %.3f ns: FAIL", case_dir, rx_period_ns);
        end
        $finish;
    end

endmodule
