// Unit testbench of the host unit, run on the whole top with idle receive inputs

`timescale 1ns/1ps

module jse_host_tb;

    logic        clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rx_rst_n = 1'b0;
    logic        host_in_valid = 1'b0;
    logic        host_in_ready;
    logic [31:0] host_in_data = '0;
    logic        host_out_valid;
    logic        host_out_ready = 1'b0;
    logic [31:0] host_out_data;
    logic [15:0] scan_out;

    jse dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_clk        (rx_clk),
        .rx0_rst_n      (rx_rst_n),
        .rx0_valid      (1'b0),
        .rx0_hd         (1'b0),
        .rx0_video0     (20'd0),
        .rx0_video1     (20'd0),
        .rx0_phase0     (12'd0),
        .rx0_phase1     (12'd0),
        .rx1_clk        (rx_clk),
        .rx1_rst_n      (rx_rst_n),
        .rx1_valid      (1'b0),
        .rx1_hd         (1'b0),
        .rx1_video0     (20'd0),
        .rx1_video1     (20'd0),
        .rx1_phase0     (12'd0),
        .rx1_phase1     (12'd0),
        .host_in_valid  (host_in_valid),
        .host_in_ready  (host_in_ready),
        .host_in_data   (host_in_data),
        .host_out_valid (host_out_valid),
        .host_out_ready (host_out_ready),
        .host_out_data  (host_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    always #5 clk = ~clk;
    always #6.734 rx_clk = ~rx_clk;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        #2_000_000;
        $display("BENCH FAIL watchdog");
        $fatal(1);
    end

    // Words to send and responses expected, in order
    logic [31:0] send_queue [$];
    logic [31:0] expect_queue [$];
    bit          expect_any [$];

    function automatic logic [31:0] header(input int opcode, input int channel, input int target, input int address,
                                           input int count);
        return {opcode[3:0], channel[0], target[2:0], address[11:0], count[11:0]};
    endfunction

    function automatic logic [31:0] response(input int opcode, input int channel, input int target, input int status,
                                             input int count);
        return {opcode[3:0], channel[0], target[2:0], status[3:0], 8'd0, count[11:0]};
    endfunction

    function automatic void expect_word(input logic [31:0] word);
        expect_queue.push_back(word);
        expect_any.push_back(1'b0);
    endfunction

    function automatic void expect_some_word();
        expect_queue.push_back('0);
        expect_any.push_back(1'b1);
    endfunction

    // Sender with random gaps
    initial begin
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            if (host_in_valid && host_in_ready_sampled) begin
                host_in_valid = 1'b0;
            end
            if (!host_in_valid && send_queue.size() != 0 && $urandom_range(3) != 0) begin
                host_in_data = send_queue.pop_front();
                host_in_valid = 1'b1;
            end
        end
    end

    logic host_in_ready_sampled;
    logic ready_seen_in_reset = 1'b0;

    always @(posedge clk) begin
        host_in_ready_sampled <= 1'b0;
        if (host_in_valid && host_in_ready) begin
            host_in_ready_sampled <= 1'b1;
        end
        if (!rst_n && host_in_ready) begin
            ready_seen_in_reset <= 1'b1;
        end
    end

    // Receiver with random back-pressure
    int received = 0;

    always @(negedge clk) begin
        host_out_ready <= ($urandom_range(2) != 0);
    end

    always @(posedge clk) begin
        if (host_out_valid && host_out_ready) begin
            if (expect_queue.size() == 0) begin
                errors++;
                $display("ERROR unexpected response word %h", host_out_data);
            end else begin
                if (!expect_any[0] && host_out_data !== expect_queue[0]) begin
                    errors++;
                    $display("ERROR response word %0d is %h, expected %h", received, host_out_data, expect_queue[0]);
                end
                void'(expect_queue.pop_front());
                void'(expect_any.pop_front());
            end
            received <= received + 1;
        end
    end

    task automatic drain();
        int waited;
        waited = 0;
        while (expect_queue.size() != 0 || send_queue.size() != 0) begin
            @(negedge clk);
            waited++;
            if (waited > 100000) begin
                $display("BENCH FAIL responses stalled with %0d words expected", expect_queue.size());
                $fatal(1);
            end
        end
    endtask

    localparam int WRITE = 1;
    localparam int READ = 2;
    localparam int CLEAR = 3;
    localparam int START = 4;
    localparam int STOP = 5;

    initial begin
        int ready_cycle;

        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        rx_rst_n = 1'b1;
        while (!host_in_ready) begin
            @(negedge clk);
        end
        ready_cycle = cycle;
        $display("host_in_ready rose %0d cycles after reset", ready_cycle - 6);
        if (ready_cycle - 6 > 1100 || ready_seen_in_reset) begin
            errors++;
            $display("ERROR host_in_ready timing");
        end

        // Reset values of both channels' configuration registers
        for (int channel = 0; channel < 2; channel++) begin
            send_queue.push_back(header(READ, channel, 0, 0, 13));
            expect_word(response(READ, channel, 0, 0, 13));
            expect_word(32'd1);
            expect_word(32'd4);
            expect_word(32'd1);
            expect_word(32'd1);
            expect_word(32'd1);
            expect_word(32'd15251);
            expect_word(32'd59652);
            expect_word(32'd0);
            expect_word(32'd812993);
            expect_word(32'd81228);
            expect_word(32'd8125);
            expect_word(32'd813);
            expect_word(32'd82);
        end
        drain();

        // Writes, one value error among them, and read back
        send_queue.push_back(header(WRITE, 1, 0, 2, 3));
        send_queue.push_back(32'd5);
        send_queue.push_back(32'd0);
        send_queue.push_back(32'd7);
        expect_word(response(WRITE, 1, 0, 4, 0));
        send_queue.push_back(header(READ, 1, 0, 2, 3));
        expect_word(response(READ, 1, 0, 0, 3));
        expect_word(32'd5);
        expect_word(32'd1);
        expect_word(32'd7);
        send_queue.push_back(header(WRITE, 0, 0, 1, 1));
        send_queue.push_back(32'd2);
        expect_word(response(WRITE, 0, 0, 0, 0));
        send_queue.push_back(header(READ, 0, 0, 1, 1));
        expect_word(response(READ, 0, 0, 0, 1));
        expect_word(32'd2);
        drain();

        // Malformed packets are consumed to their stated length
        send_queue.push_back(header(0, 0, 0, 0, 2));
        send_queue.push_back(32'hdead_0001);
        send_queue.push_back(32'hdead_0002);
        expect_word(response(0, 0, 0, 1, 0));
        send_queue.push_back(header(WRITE, 0, 1, 0, 1));
        send_queue.push_back(32'hdead_0003);
        expect_word(response(WRITE, 0, 1, 2, 0));
        send_queue.push_back(header(READ, 0, 2, 1020, 5));
        expect_word(response(READ, 0, 2, 3, 0));
        send_queue.push_back(header(CLEAR, 0, 1, 0, 1));
        send_queue.push_back(32'hdead_0004);
        expect_word(response(CLEAR, 0, 1, 3, 0));
        send_queue.push_back(header(READ, 0, 5, 0, 1));
        expect_word(response(READ, 0, 5, 2, 0));
        send_queue.push_back(header(READ, 0, 0, 0, 1));
        expect_word(response(READ, 0, 0, 0, 1));
        expect_word(32'd1);
        drain();

        // Array reads after reset return zero
        send_queue.push_back(header(READ, 0, 1, 508, 4));
        expect_word(response(READ, 0, 1, 0, 4));
        repeat (4) expect_word(32'd0);
        send_queue.push_back(header(READ, 1, 2, 510, 4));
        expect_word(response(READ, 1, 2, 0, 4));
        repeat (4) expect_word(32'd0);
        drain();

        // Clear, start and stop with the status in between
        send_queue.push_back(header(CLEAR, 0, 1, 0, 0));
        expect_word(response(CLEAR, 0, 1, 0, 0));
        send_queue.push_back(header(START, 0, 2, 0, 0));
        expect_word(response(START, 0, 2, 0, 0));
        send_queue.push_back(header(READ, 0, 0, 16, 1));
        expect_word(response(READ, 0, 0, 0, 1));
        expect_word(32'h0000_0200);
        send_queue.push_back(header(STOP, 0, 2, 0, 0));
        expect_word(response(STOP, 0, 2, 0, 0));
        send_queue.push_back(header(READ, 0, 0, 16, 1));
        expect_word(response(READ, 0, 0, 0, 1));
        expect_word(32'h0000_4000);
        drain();

        // A long read under back-pressure
        send_queue.push_back(header(READ, 0, 2, 0, 40));
        expect_word(response(READ, 0, 2, 0, 40));
        repeat (40) expect_word(32'd0);
        send_queue.push_back(header(READ, 0, 0, 25, 2));
        expect_word(response(READ, 0, 0, 0, 2));
        expect_some_word();
        expect_some_word();
        drain();

        repeat (20) @(negedge clk);
        if (errors == 0) begin
            $display("%0d response words checked", received);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
