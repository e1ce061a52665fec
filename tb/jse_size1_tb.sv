// Testbench of jse at CHANNELS = 1: ABSENT answers and channel 0 against the model

`timescale 1ns/1ps

module jse_size1_tb;

    // Host packet fields
    localparam int WRITE = 1;
    localparam int READ = 2;
    localparam int CLEAR = 3;
    localparam int START = 4;
    localparam int STOP = 5;

    localparam int REGISTERS = 0;
    localparam int LINE = 1;
    localparam int FRAME = 2;
    localparam int SPECTRUM = 3;

    localparam int OK = 0;
    localparam int ABSENT = 5;

    // Register addresses
    localparam int CONTROL = 'h00;
    localparam int BAND = 'h01;
    localparam int LINE_COUNT = 'h02;
    localparam int FRAME_COUNT = 'h03;
    localparam int WELCH_COUNT = 'h04;
    localparam int LINE_SCALE = 'h05;
    localparam int FRAME_SCALE = 'h06;
    localparam int SETTLE_0 = 'h08;
    localparam int STATUS = 'h10;
    localparam int LINES_DONE = 'h11;
    localparam int FRAMES_DONE = 'h12;
    localparam int SEGMENTS_DONE = 'h13;
    localparam int LINE_FIRST = 'h14;
    localparam int FRAME_FIRST = 'h15;
    localparam int WELCH_FIRST = 'h16;
    localparam int RX_DROPPED = 'h18;
    localparam int BEATS = 'h19;
    localparam int SAMPLES = 'h1A;

    // STATUS bits
    localparam int LOCKED_BIT = 0;
    localparam int LINE_RUN_BIT = 2;
    localparam int FRAME_RUN_BIT = 4;
    localparam int WELCH_RUN_BIT = 6;
    localparam int WELCH_ARMED_BIT = 10;
    localparam int ABORTED_BIT = 14;

    // Averages of the workload
    localparam int LINES = 32;
    localparam int FRAMES = 2;
    localparam int SEGMENTS = 1;

    // The delay line of the filter chain, in beats
    localparam int DELAY_BEATS = 112;

    localparam real RX_PERIOD_NS = 13.468;

    // A READ of channel 0's STATUS. It fills the payload of rejected packets,
    // so that a payload word taken as a header gives a response too many.
    localparam logic [31:0] HEADER_LIKE = {4'd2, 1'b0, 3'd0, 12'h010, 12'd1};

    // Clocks and resets
    real  clk_period = 10.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    logic rst_n_request = 1'b0;
    event drive_resets;

    always @(drive_resets) begin
        rst_n = rst_n_request;
        rx_rst_n = rst_n_request;
    end

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    typedef class procedures;

    // Design
    logic        rx0_clk;
    logic        rx0_valid;
    logic        rx0_hd;
    logic [19:0] rx0_video0;
    logic [19:0] rx0_video1;
    logic [11:0] rx0_phase0;
    logic [11:0] rx0_phase1;
    logic        rx1_clk;
    logic        rx1_valid;
    logic        rx1_hd;
    logic [19:0] rx1_video0;
    logic [19:0] rx1_video1;
    logic [11:0] rx1_phase0;
    logic [11:0] rx1_phase1;
    logic        host_in_valid = 1'b0;
    logic        host_in_ready;
    logic [31:0] host_in_data = '0;
    logic        host_out_valid;
    logic        host_out_ready = 1'b0;
    logic [31:0] host_out_data;
    logic [15:0] scan_out;

    jse #(
        .CHANNELS (1)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_clk        (rx0_clk),
        .rx0_rst_n      (rx_rst_n),
        .rx0_valid      (rx0_valid),
        .rx0_hd         (rx0_hd),
        .rx0_video0     (rx0_video0),
        .rx0_video1     (rx0_video1),
        .rx0_phase0     (rx0_phase0),
        .rx0_phase1     (rx0_phase1),
        .rx1_clk        (rx1_clk),
        .rx1_rst_n      (rx_rst_n),
        .rx1_valid      (rx1_valid),
        .rx1_hd         (rx1_hd),
        .rx1_video0     (rx1_video0),
        .rx1_video1     (rx1_video1),
        .rx1_phase0     (rx1_phase0),
        .rx1_phase1     (rx1_phase1),
        .host_in_valid  (host_in_valid),
        .host_in_ready  (host_in_ready),
        .host_in_data   (host_in_data),
        .host_out_valid (host_out_valid),
        .host_out_ready (host_out_ready),
        .host_out_data  (host_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    jse_tb_lane lane0 (
        .rx_clk    (rx0_clk),
        .rx_valid  (rx0_valid),
        .rx_hd     (rx0_hd),
        .rx_video0 (rx0_video0),
        .rx_video1 (rx0_video1),
        .rx_phase0 (rx0_phase0),
        .rx_phase1 (rx0_phase1)
    );

    // Filler beats on the unread receive ports of channel 1
    jse_tb_lane lane1 (
        .rx_clk    (rx1_clk),
        .rx_valid  (rx1_valid),
        .rx_hd     (rx1_hd),
        .rx_video0 (rx1_video0),
        .rx_video1 (rx1_video1),
        .rx_phase0 (rx1_phase0),
        .rx_phase1 (rx1_phase1)
    );

    // Run selection and results
    string case_root = "tests/cases/size1";
    string case_name = "workload";
    int    seed = 1;
    int    errors = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Host command stream
    // Words wait in a queue and are presented at the falling edge. A word
    // seen with ready high at a falling edge is taken at the next rising edge.
    int          in_gap_percent = 0;
    logic [31:0] outgoing [$];
    bit          in_taken = 1'b0;

    always @(negedge clk) begin
        if (in_taken) host_in_valid = 1'b0;
        if (!host_in_valid && outgoing.size() > 0 && !(in_gap_percent > 0 && ($urandom % 100) < in_gap_percent)) begin
            host_in_data = outgoing.pop_front();
            host_in_valid = 1'b1;
        end
        in_taken = host_in_valid && host_in_ready === 1'b1;
    end

    // Host response stream
    int          out_stall_percent = 0;
    logic [31:0] expected_headers [$];
    logic [31:0] response_data [$];
    int          response_lengths [$];
    int          words_left = 0;
    int          length = 0;
    int          responses_done = 0;
    int          requests_collected = 0;

    always @(negedge clk) begin
        host_out_ready = !(out_stall_percent > 0 && ($urandom % 100) < out_stall_percent);
        if (host_out_valid === 1'b1 && host_out_ready) procedures::response_word(host_out_data);
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("case=%s", case_name));
        void'($urandom(seed));
        $display("size-1 bench, case %s/%s, seed %0d, clk period %0.3f ns", case_root, case_name, seed, clk_period);
        procedures::startup();
        procedures::check_reset_values();
        procedures::absent_requests();
        procedures::check_reset_values();
        procedures::workload();
        procedures::finish_run();
    end

    // Watchdog
    initial begin
        #(2_000_000.0);
        procedures::abandon("watchdog: the run did not finish within 2 ms of simulated time");
    end

    // Bench procedures
    // Static class tasks are compiled once, not inlined at every call.
    class procedures;

        static function automatic void fail(input string message);
            errors++;
            if (errors <= 30) $display("[%0t] ERROR %s", $time, message);
        endfunction

        static task automatic finish_run();
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("%0d errors", errors);
                $display("BENCH FAIL");
            end
            $finish;
        endtask

        static task automatic abandon(input string message);
            fail(message);
            finish_run();
        endtask

        // Each response header is compared with the one expected for the
        // oldest open request. Data words are taken as the header counts them.
        static function automatic void response_word(input logic [31:0] word);
            logic [31:0] expected;
            if (words_left == 0) begin
                if (expected_headers.size() == 0) begin
                    fail($sformatf("response %08h without a request", word));
                    expected = word;
                end else begin
                    expected = expected_headers.pop_front();
                end
                if (word !== expected) fail($sformatf("response header %08h, expected %08h", word, expected));
                words_left = int'(word[11:0]);
                length = words_left;
            end else begin
                response_data.push_back(word);
                words_left--;
            end
            if (words_left == 0) begin
                response_lengths.push_back(length);
                responses_done++;
            end
        endfunction

        static function automatic logic [31:0] header(input int opcode, input int channel, input int target, input int address,
                                                      input int count);
            return {opcode[3:0], channel[0], target[2:0], address[11:0], count[11:0]};
        endfunction

        static function automatic void post(input logic [31:0] head, input logic [31:0] payload [$], input int status,
                                            input int count);
            int words;
            outgoing.push_back(head);
            foreach (payload[i]) outgoing.push_back(payload[i]);
            words = status == OK ? count : 0;
            expected_headers.push_back({head[31:24], status[3:0], 8'h00, words[11:0]});
        endfunction

        static task automatic collect(output logic [31:0] data [$]);
            int waited;
            int words;
            requests_collected++;
            waited = 0;
            while (responses_done < requests_collected) begin
                @(negedge clk);
                waited++;
                if (waited > 100000) abandon("no response on host_out within 100000 cycles");
            end
            data.delete();
            words = response_lengths.pop_front();
            repeat (words) data.push_back(response_data.pop_front());
        endtask

        static task automatic transact(input logic [31:0] head, input logic [31:0] payload [$], input int status, input int count,
                                       output logic [31:0] data [$]);
            post(head, payload, status, count);
            collect(data);
        endtask

        static task automatic command(input int opcode, input int target);
            logic [31:0] none [$];
            logic [31:0] data [$];
            transact(header(opcode, 0, target, 0, 0), none, OK, 0, data);
        endtask

        static task automatic reg_write(input int address, input logic [31:0] value);
            logic [31:0] payload [$];
            logic [31:0] data [$];
            payload.push_back(value);
            transact(header(WRITE, 0, REGISTERS, address, 1), payload, OK, 0, data);
        endtask

        static task automatic reg_read(input int address, output logic [31:0] value);
            logic [31:0] none [$];
            logic [31:0] data [$];
            transact(header(READ, 0, REGISTERS, address, 1), none, OK, 1, data);
            value = data.size() > 0 ? data[0] : 'x;
        endtask

        // Reset and start-up
        static task automatic startup();
            int waited;
            lane1.set_clock(RX_PERIOD_NS, 3.1);
            rst_n_request = 1'b0;
            -> drive_resets;
            #(100.0);
            @(negedge clk);
            rst_n_request = 1'b1;
            -> drive_resets;
            waited = 0;
            @(negedge clk);
            while (host_in_ready !== 1'b1) begin
                @(negedge clk);
                waited++;
                if (waited > 1100) abandon("host_in_ready did not rise within 1100 cycles after rst_n");
            end
            $display("[%0t] host_in_ready rose %0d cycles after rst_n", $time, waited);
        endtask

        // Every register of channel 0 at its reset value
        static task automatic check_reset_values();
            logic [31:0] none [$];
            logic [31:0] data [$];
            logic [31:0] expected [0:31];
            int          mismatches;
            for (int i = 0; i < 32; i++) expected[i] = '0;
            expected[CONTROL] = 1;
            expected[BAND] = 4;
            expected[LINE_COUNT] = 1;
            expected[FRAME_COUNT] = 1;
            expected[WELCH_COUNT] = 1;
            expected[LINE_SCALE] = 15251;
            expected[FRAME_SCALE] = 59652;
            expected[SETTLE_0 + 0] = 812993;
            expected[SETTLE_0 + 1] = 81228;
            expected[SETTLE_0 + 2] = 8125;
            expected[SETTLE_0 + 3] = 813;
            expected[SETTLE_0 + 4] = 82;
            transact(header(READ, 0, REGISTERS, 0, 32), none, OK, 32, data);
            mismatches = 0;
            foreach (data[i]) begin
                if (data[i] !== expected[i]) begin
                    mismatches++;
                    fail($sformatf("channel 0 register %02h reads %08h, expected its reset value %08h", i, data[i], expected[i]));
                end
            end
            if (mismatches == 0) $display("[%0t] channel 0 registers hold their reset values", $time);
        endtask

        // A request to channel 1, answered ABSENT with no data words. Its
        // payload is taken and dropped, so the packet after it must work.
        static task automatic absent(input int opcode, input int target, input int address, input int count,
                                     input int payload_words);
            logic [31:0] payload [$];
            logic [31:0] data [$];
            for (int i = 0; i < payload_words; i++) payload.push_back(HEADER_LIKE);
            transact(header(opcode, 1, target, address, count), payload, ABSENT, 0, data);
        endtask

        // Every opcode of the interface aimed at channel 1, with payloads
        // spread over idle cycles and host_out stalled at random. A WRITE
        // carries values that channel 0 would accept, so that one written to
        // it shows in its registers.
        static task automatic absent_requests();
            logic [31:0] payload [$];
            logic [31:0] data [$];
            int          requests;
            in_gap_percent = 30;
            out_stall_percent = 30;
            requests = 0;

            payload = '{32'd0};
            transact(header(WRITE, 1, REGISTERS, CONTROL, 1), payload, ABSENT, 0, data);
            payload = '{32'd0, 32'd2, 32'd7, 32'd5, 32'd3, 32'd1234, 32'd4321, 32'd0,
                        32'd11, 32'd12, 32'd13, 32'd14, 32'd15};
            for (int i = payload.size(); i < 32; i++) payload.push_back(32'd0);
            transact(header(WRITE, 1, REGISTERS, 0, 32), payload, ABSENT, 0, data);
            payload = '{HEADER_LIKE, 32'd3};
            transact(header(WRITE, 1, REGISTERS, BAND, 2), payload, ABSENT, 0, data);
            requests += 3;

            absent(READ, REGISTERS, STATUS, 1, 0);
            absent(READ, REGISTERS, 0, 32, 0);
            absent(READ, LINE, 0, 512, 0);
            absent(READ, FRAME, 0, 1024, 0);
            absent(READ, SPECTRUM, 255, 1, 0);
            requests += 5;

            // Commands take no payload, but an ABSENT one still consumes the
            // words that its count announces.
            for (int opcode = CLEAR; opcode <= STOP; opcode++) begin
                for (int target = LINE; target <= SPECTRUM; target++) begin
                    absent(opcode, target, 0, 0, 0);
                    absent(opcode, target, 0, 2, 2);
                    requests += 2;
                end
            end

            in_gap_percent = 0;
            out_stall_percent = 0;
            $display("[%0t] %0d requests to channel 1 answered", $time, requests);
        endtask

        // Polls STATUS until all bits of mask are set.
        static task automatic wait_status(input logic [31:0] mask, input int limit_cycles, output logic [31:0] status);
            longint begin_cycle;
            begin_cycle = cycle;
            forever begin
                reg_read(STATUS, status);
                if ((status & mask) == mask) return;
                if (cycle - begin_cycle > limit_cycles) begin
                    abandon($sformatf("channel 0 STATUS %08h never showed %08h within %0d cycles", status, mask, limit_cycles));
                end
                repeat (200) @(negedge clk);
            end
        endtask

        static function automatic int table_size(input int target);
            case (target)
                LINE: return 512;
                FRAME: return 1024;
                default: return 256;
            endcase
        endfunction

        static function automatic string target_name(input int target);
            case (target)
                LINE: return "line";
                FRAME: return "frame";
                default: return "spectrum";
            endcase
        endfunction

        // Reads a whole array and compares it with the lane's expected contents.
        static task automatic compare_array(input int target, input string what);
            logic [31:0] none [$];
            logic [31:0] data [$];
            int          mismatches;
            transact(header(READ, 0, target, 0, table_size(target)), none, OK, table_size(target), data);
            mismatches = 0;
            foreach (data[bin]) begin
                if (data[bin] !== lane0.expected[bin]) begin
                    mismatches++;
                    if (mismatches <= 4) fail($sformatf("channel 0 %s bin %0d: read %08h, model %08h", what, bin, data[bin],
                                                        lane0.expected[bin]));
                end
            end
            if (mismatches > 0) fail($sformatf("channel 0 %s: %0d of %0d bins differ", what, mismatches, data.size()));
            else $display("[%0t] channel 0 %s: %0d bins match the model", $time, what, data.size());
        endtask

        // A raster average must begin at the first start beat that reaches
        // the averager after SETTLED, within the margins of the delay line and
        // the wander path.
        static task automatic check_raster(input int target, input int count);
            logic [31:0] value;
            int          first;
            int          settle_beat;
            int          k_first;
            int          k_before;
            reg_read(target == LINE ? LINE_FIRST : FRAME_FIRST, value);
            first = int'(value);
            reg_read(target == LINE ? LINES_DONE : FRAMES_DONE, value);
            if (value != count) fail($sformatf("channel 0 %s count done %0d, expected %0d", target_name(target), value, count));
            if (first + count >= lane0.start_count(target)) begin
                abandon($sformatf("channel 0 %s average %0d + %0d is beyond the case", target_name(target), first, count));
            end
            settle_beat = 16 * lane0.settled_sample + 15 - DELAY_BEATS;
            k_first = lane0.start_beat(target, first);
            k_before = first > 0 ? lane0.start_beat(target, first - 1) : -1;
            if (k_first < settle_beat - 64 || k_before > settle_beat + 64) begin
                fail($sformatf("channel 0 %s average began at beat %0d, SETTLED at sample %0d", target_name(target), k_first,
                               lane0.settled_sample));
            end
            lane0.expect_zero();
            lane0.expect_raster(target, first, count, 1'b0);
            compare_array(target, $sformatf("%s average of %0d from %0d", target_name(target), count, first));
        endtask

        static task automatic check_welch(input int count);
            logic [31:0] value;
            int          first;
            reg_read(WELCH_FIRST, value);
            first = int'(value);
            reg_read(SEGMENTS_DONE, value);
            if (value != count) fail($sformatf("channel 0 segments done %0d, expected %0d", value, count));
            if (first + count > lane0.segment_blocks) abandon($sformatf("channel 0 Welch average from block %0d is beyond the case", first));
            if (first * 256 < lane0.settled_sample || (first - 1) * 256 > lane0.settled_sample) begin
                fail($sformatf("channel 0 Welch average began at block %0d, SETTLED at sample %0d", first, lane0.settled_sample));
            end
            lane0.expect_zero();
            lane0.expect_welch(first, count);
            compare_array(SPECTRUM, $sformatf("Welch average of %0d from block %0d", count, first));
        endtask

        // Commands to channel 1 while channel 0 averages. Channel 1 maps onto
        // channel 0's index inside the host unit, so a leak would stop or
        // clear channel 0.
        static task automatic absent_in_traffic();
            logic [31:0] payload [$];
            logic [31:0] data [$];
            logic [31:0] status;
            while (lane0.driven < 1800) @(negedge clk);
            for (int target = LINE; target <= SPECTRUM; target++) begin
                absent(STOP, target, 0, 0, 0);
                absent(CLEAR, target, 0, 0, 0);
                absent(START, target, 0, 0, 0);
            end
            payload = '{32'd2};
            transact(header(WRITE, 1, REGISTERS, BAND, 1), payload, ABSENT, 0, data);
            payload = '{32'd0};
            transact(header(WRITE, 1, REGISTERS, CONTROL, 1), payload, ABSENT, 0, data);
            reg_read(STATUS, status);
            if (status[ABORTED_BIT]) fail($sformatf("channel 0 STATUS %08h shows ABORTED after commands to channel 1", status));
            if (!status[LINE_RUN_BIT] || !status[FRAME_RUN_BIT] || !(status[WELCH_ARMED_BIT] || status[WELCH_RUN_BIT])) begin
                fail($sformatf("channel 0 STATUS %08h: the averages were not all under way during the commands to channel 1", status));
            end
            $display("[%0t] commands to channel 1 during the averages, STATUS %08h", $time, status);
        endtask

        // Channel 0 plays the case at 74.25 MHz with line, frame and Welch
        // averages armed before its first beat, while channel 1's receive
        // ports carry filler beats.
        static task automatic workload();
            logic [31:0] value;
            logic [31:0] status;
            int          band;
            lane0.load(case_root, case_name, 0);
            if (!lane0.loaded()) abandon($sformatf("case %s/%s is missing or inconsistent", case_root, case_name));
            if (lane0.config_word(6) != lane0.settled_sample + 1) begin
                abandon($sformatf("case %s settles at sample %0d, but its SETTLE is %0d", case_name, lane0.settled_sample,
                                  lane0.config_word(6)));
            end
            band = lane0.config_word(0);
            reg_write(LINE_SCALE, lane0.config_word(1));
            reg_write(FRAME_SCALE, lane0.config_word(2));
            reg_write(SETTLE_0 + band, lane0.config_word(6));
            reg_write(BAND, band);
            reg_write(LINE_COUNT, LINES);
            reg_write(FRAME_COUNT, FRAMES);
            reg_write(WELCH_COUNT, SEGMENTS);
            for (int target = LINE; target <= SPECTRUM; target++) begin
                command(CLEAR, target);
                command(START, target);
            end

            lane1.start(0, lane0.beat_count, 1'b1, seed);
            fork
                lane0.play(0, lane0.beat_count);
                absent_in_traffic();
            join
            wait_status(32'h8 | 32'h20 | 32'h80, 40000, status);
            if (status[ABORTED_BIT] || !status[LOCKED_BIT]) fail($sformatf("channel 0 STATUS %08h after the averages", status));

            check_raster(LINE, LINES);
            check_raster(FRAME, FRAMES);
            check_welch(SEGMENTS);

            // The front end keeps the last beat until another arrives
            reg_read(BEATS, value);
            if (value != lane0.beat_count && value != lane0.beat_count - 1) begin
                fail($sformatf("channel 0 BEATS %0d, expected %0d", value, lane0.beat_count));
            end
            reg_read(SAMPLES, status);
            if (status != value / 16) fail($sformatf("channel 0 SAMPLES %0d after %0d beats", status, value));
            reg_read(RX_DROPPED, value);
            if (value != 0) fail($sformatf("channel 0 RX_DROPPED %0d", value));

            repeat (100) @(negedge clk);
            if (expected_headers.size() != 0 || responses_done != requests_collected || outgoing.size() != 0) begin
                fail($sformatf("host streams out of step: %0d headers expected, %0d responses for %0d requests",
                               expected_headers.size(), responses_done, requests_collected));
            end
        endtask

    endclass

endmodule
