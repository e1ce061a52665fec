// Testbench of jse at CHANNELS = 1: channel 1 answers ABSENT, channel 0 against the model

`timescale 1ns/1ps

module jse_size1_tb;

    `include "jse_tb_host.svh"

    // Averages of the workload
    localparam int LINES = 32;
    localparam int FRAMES = 2;
    localparam int SEGMENTS = 1;

    // A READ of channel 0's STATUS. It fills the payload of rejected packets,
    // so that a payload word taken as a header gives a response too many.
    localparam logic [31:0] HEADER_LIKE = {4'd2, 1'b0, 3'd0, 12'h010, 12'd1};

    typedef class procedures;

    // Design
    // Channel 1's ports stay connected, with filler beats on its receive side.
    jse #(
        .CHANNELS (1)
    ) dut (
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (16'h0000),
        .*
    );

    // Run selection
    string case_root = "tests/cases/size1";
    string case_name = "workload";

    initial begin
        $timeformat(-9, 1, " ns", 0);
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("case=%s", case_name));
        void'($urandom(seed));
        $display("size-1 bench, case %s/%s, seed %0d, clk period %0.3f ns", case_root, case_name, seed, clk_period);
        procedures::run();
        host_procedures::finish_run();
    end

    // Watchdog
    initial begin
        #(2_000_000.0);
        host_procedures::abandon("watchdog: the run did not finish within 2 ms of simulated time");
    end

    // Bench procedures
    class procedures extends host_procedures;

        static task automatic run();
            lane1.set_clock(RX_PERIOD_NS, 3.1);
            startup();
            check_reset_values(1);
            absent_requests();
            status_order();
            check_reset_values(1);
            workload();
        endtask

        // A request to channel 1, answered with status and no data words.
        // Its payload is taken and dropped, so the packet after it must work.
        static task automatic rejected(input int opcode, input int target, input int address, input int count,
                                       input int payload_words, input int status);
            logic [31:0] payload [$];
            logic [31:0] data [$];
            for (int i = 0; i < payload_words; i++) payload.push_back(HEADER_LIKE);
            transact(header(opcode, 1, target, address, count), payload, status, 0, data);
        endtask

        static task automatic absent(input int opcode, input int target, input int address, input int count,
                                     input int payload_words);
            rejected(opcode, target, address, count, payload_words, ABSENT);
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

        // Headers to channel 1 with more than one fault answer the first of
        // OPCODE, ABSENT, TARGET and RANGE. After each, a register read of
        // channel 0 must work.
        static task automatic faulty(input int opcode, input int target, input int address, input int count,
                                     input int payload_words, input int status);
            logic [31:0] value;
            rejected(opcode, target, address, count, payload_words, status);
            reg_read(0, BAND, value);
            if (value !== 32'd4) fail($sformatf("channel 0 BAND reads %08h after a rejected request to channel 1", value));
        endtask

        static task automatic status_order();
            in_gap_percent = 30;
            out_stall_percent = 30;

            // OPCODE before ABSENT, with every payload consumed
            faulty(0, LINE, 0, 3, 3, OPCODE_ERROR);
            for (int opcode = 6; opcode < 16; opcode++) begin
                faulty(opcode, opcode % 8, 2 * opcode, opcode - 6, opcode - 6, OPCODE_ERROR);
            end

            // ABSENT before TARGET
            for (int target = 4; target < 8; target++) faulty(READ, target, 0, 1, 0, ABSENT);
            faulty(CLEAR, REGISTERS, 0, 0, 0, ABSENT);
            faulty(CLEAR, 4, 0, 0, 0, ABSENT);
            faulty(CLEAR, 7, 0, 0, 0, ABSENT);

            // ABSENT before RANGE
            faulty(READ, REGISTERS, 0, 0, 0, ABSENT);
            faulty(READ, REGISTERS, 30, 3, 0, ABSENT);
            faulty(READ, LINE, 500, 13, 0, ABSENT);
            faulty(READ, FRAME, 1023, 2, 0, ABSENT);
            faulty(READ, SPECTRUM, 0, 257, 0, ABSENT);
            faulty(CLEAR, LINE, 0, 1, 1, ABSENT);
            faulty(CLEAR, SPECTRUM, 0, 3, 3, ABSENT);

            // ABSENT before both
            faulty(READ, 5, 4000, 200, 0, ABSENT);
            faulty(CLEAR, REGISTERS, 0, 2, 2, ABSENT);
            faulty(CLEAR, 6, 0, 1, 1, ABSENT);

            in_gap_percent = 0;
            out_stall_percent = 0;
            $display("[%0t] requests to channel 1 with several faults answered", $time);
        endtask

        // Commands to channel 1 while channel 0 averages. Channel 1 maps onto
        // channel 0's index inside the host unit, so a leak would stop or
        // clear channel 0.
        static task automatic absent_in_traffic();
            logic [31:0] payload [$];
            logic [31:0] data [$];
            logic [31:0] status;
            wait_presented(0, 1800);
            for (int target = LINE; target <= SPECTRUM; target++) begin
                absent(STOP, target, 0, 0, 0);
                absent(CLEAR, target, 0, 0, 0);
                absent(START, target, 0, 0, 0);
            end
            payload = '{32'd2};
            transact(header(WRITE, 1, REGISTERS, BAND, 1), payload, ABSENT, 0, data);
            payload = '{32'd0};
            transact(header(WRITE, 1, REGISTERS, CONTROL, 1), payload, ABSENT, 0, data);
            reg_read(0, STATUS, status);
            if (status[ABORTED_BIT]) fail($sformatf("channel 0 STATUS %08h shows ABORTED after commands to channel 1", status));
            if (!status[LINE_RUN_BIT] || !status[FRAME_RUN_BIT] || !(status[WELCH_ARMED_BIT] || status[WELCH_RUN_BIT])) begin
                fail($sformatf("channel 0 STATUS %08h: the averages were not all under way during the commands to channel 1", status));
            end
            $display("[%0t] commands to channel 1 during the averages, STATUS %08h", $time, status);
        endtask

        // Channel 0 plays the case at 74.25 MHz with line, frame and Welch
        // averages armed before its first beat, while channel 1's receive
        // ports carry filler beats. Each average must begin at the first start
        // that reaches the averager after SETTLED and match the model.
        static task automatic workload();
            logic [31:0] value;
            logic [31:0] status;
            int          band;
            int          first;
            lane0.load(case_root, case_name, 0);
            if (!lane0.loaded()) abandon($sformatf("case %s/%s is missing or inconsistent", case_root, case_name));
            if (lane0.config_word(6) != lane0.settled_sample + 1) begin
                abandon($sformatf("case %s settles at sample %0d, but its SETTLE is %0d", case_name, lane0.settled_sample,
                                  lane0.config_word(6)));
            end
            band = lane0.config_word(0);
            reg_write(0, LINE_SCALE, lane0.config_word(1));
            reg_write(0, FRAME_SCALE, lane0.config_word(2));
            reg_write(0, SETTLE_0 + band, lane0.config_word(6));
            reg_write(0, BAND, band);
            reg_write(0, LINE_COUNT, LINES);
            reg_write(0, FRAME_COUNT, FRAMES);
            reg_write(0, WELCH_COUNT, SEGMENTS);
            for (int target = LINE; target <= SPECTRUM; target++) begin
                command(CLEAR, 0, target);
                command(START, 0, target);
            end

            lane1.start(0, lane0.beat_count, 1'b1, seed);
            fork
                lane0.play(0, lane0.beat_count);
                absent_in_traffic();
            join
            wait_status(0, 32'h8 | 32'h20 | 32'h80, 40000, status);
            if (status[ABORTED_BIT] || !status[LOCKED_BIT]) fail($sformatf("channel 0 STATUS %08h after the averages", status));

            check_raster(0, LINE, LINES, 1'b0, first);
            check_raster_first(0, LINE, first, lane0.settled_sample, lane0.settled_sample);
            check_raster(0, FRAME, FRAMES, 1'b0, first);
            check_raster_first(0, FRAME, first, lane0.settled_sample, lane0.settled_sample);
            check_welch(0, SEGMENTS, first);
            check_first_block(0, lane0.settled_sample);

            // The front end keeps the last beat until another arrives
            reg_read(0, BEATS, value);
            if (value != lane0.beat_count && value != lane0.beat_count - 1) begin
                fail($sformatf("channel 0 BEATS %0d, expected %0d", value, lane0.beat_count));
            end
            reg_read(0, SAMPLES, status);
            if (status != value / 16) fail($sformatf("channel 0 SAMPLES %0d after %0d beats", status, value));
            reg_read(0, RX_DROPPED, value);
            if (value != 0) fail($sformatf("channel 0 RX_DROPPED %0d", value));

            repeat (100) @(negedge clk);
            if (expected_headers.size() != 0 || responses_done != requests_collected || outgoing.size() != 0) begin
                fail($sformatf("host streams out of step: %0d headers expected, %0d responses for %0d requests",
                               expected_headers.size(), responses_done, requests_collected));
            end
        endtask

    endclass

endmodule
