// Control outputs known after reset, from an all-X start
`timescale 1ns/1ps

module xcheck_tb;

    localparam realtime CLK_PERIOD = 10.0;
    localparam realtime RX_PERIOD = 13.468;
    localparam realtime RESET_LOW = 54.0;
    localparam int READY_CYCLES = 1100;
    localparam int RUN_CYCLES = 1500;

    logic clk = 1'b0;
    logic rx0_clk = 1'b0;
    logic rx1_clk = 1'b0;
    logic rst_n = 1'b1;
    logic rx0_rst_n = 1'b1;
    logic rx1_rst_n = 1'b1;
    logic host_in_valid = 1'b0;
    logic [31:0] host_in_data = '0;
    wire host_in_ready;
    wire host_out_valid;
    wire [31:0] host_out_data;
    wire [15:0] scan_out;

    always #(CLK_PERIOD / 2) clk = !clk;
    initial begin
        #(2.1) forever #(RX_PERIOD / 2) rx0_clk = !rx0_clk;
    end
    initial begin
        #(5.3) forever #(RX_PERIOD / 2) rx1_clk = !rx1_clk;
    end

    // JSE_SINGLE selects the single-channel derivative, which holds
    // channel 1's inputs inactive itself and has no rx1 ports.
`ifdef JSE_SINGLE
    jse_single dut (
`else
    jse dut (
`endif
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_clk        (rx0_clk),
        .rx0_rst_n      (rx0_rst_n),
        .rx0_valid      (1'b0),
        .rx0_hd         (1'b0),
        .rx0_video0     (20'd0),
        .rx0_video1     (20'd0),
        .rx0_phase0     (12'd0),
        .rx0_phase1     (12'd0),
`ifndef JSE_SINGLE
        .rx1_clk        (rx1_clk),
        .rx1_rst_n      (rx1_rst_n),
        .rx1_valid      (1'b0),
        .rx1_hd         (1'b0),
        .rx1_video0     (20'd0),
        .rx1_video1     (20'd0),
        .rx1_phase0     (12'd0),
        .rx1_phase1     (12'd0),
`endif
        .host_in_valid  (host_in_valid),
        .host_in_ready  (host_in_ready),
        .host_in_data   (host_in_data),
        .host_out_valid (host_out_valid),
        .host_out_ready (1'b1),
        .host_out_data  (host_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // Every reset low for its minimum time, released between clock edges.
    // With +no_reset the resets are never asserted and the run must fail.
    logic checking = 1'b0;
    initial begin
        #(3.0);
        if (!$test$plusargs("no_reset")) begin
            rst_n = 1'b0;
            rx0_rst_n = 1'b0;
            rx1_rst_n = 1'b0;
        end
        #(RESET_LOW);
        checking = 1'b1;
        #(0.7);
        rst_n = 1'b1;
        rx0_rst_n = 1'b1;
        rx1_rst_n = 1'b1;
    end

    // Checks at every clk edge from the end of the minimum low time
    int errors = 0;
    int cycle = 0;
    int ready_cycle = -1;
    int responses = 0;

    always @(posedge clk) begin
        if (checking) begin
            if ($isunknown(host_in_ready)) begin
                errors++;
                if (errors <= 10) $display("cycle %0d: host_in_ready is %b", cycle, host_in_ready);
            end
            if ($isunknown(host_out_valid)) begin
                errors++;
                if (errors <= 10) $display("cycle %0d: host_out_valid is %b", cycle, host_out_valid);
            end
            if ($isunknown(scan_out)) begin
                errors++;
                if (errors <= 10) $display("cycle %0d: scan_out is %b", cycle, scan_out);
            end
            if (host_in_ready === 1'b1 && ready_cycle < 0) begin
                ready_cycle = cycle;
            end
            if (host_out_valid === 1'b1) begin
                responses++;
            end
            cycle++;
        end
    end

    // One register read once the host port is ready, so that host_out_valid
    // also rises and falls under the check. The header asks channel 0 for
    // its STATUS register (opcode READ, target 0, address 0x10, count 1).
    initial begin
        wait (ready_cycle >= 0);
        @(negedge clk);
        host_in_valid = 1'b1;
        host_in_data = {4'd2, 1'b0, 3'd0, 12'h010, 12'd1};
        @(posedge clk);
        while (host_in_ready !== 1'b1) @(posedge clk);
        @(negedge clk);
        host_in_valid = 1'b0;
        host_in_data = '0;
    end

    initial begin
        wait (checking);
        repeat (RUN_CYCLES) @(posedge clk);
        #(1.0);
        if (ready_cycle < 0 || ready_cycle > READY_CYCLES) begin
            errors++;
            $display("host_in_ready rose at cycle %0d, allowed %0d", ready_cycle, READY_CYCLES);
        end
        if (responses != 2) begin
            errors++;
            $display("%0d response words, expected 2 (header and STATUS)", responses);
        end
        if (errors == 0) begin
            $display("XCHECK PASS %0d cycles, host_in_ready at cycle %0d", cycle, ready_cycle);
            $finish;
        end
        $display("XCHECK FAIL %0d errors", errors);
        $fatal(1);
    end

endmodule
