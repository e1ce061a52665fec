// Scan shift through all 16 chains of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 16384;
    localparam realtime HALF_PERIOD = 20.0;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire               host_in_ready;
    wire               host_out_valid;
    wire  [31:0]       host_out_data;

    // Shift mode, with every clock at 40 ns and every reset released.
    // The resets reach the flops directly while scan_mode is 1.
    // JSE_SINGLE selects the single-channel derivative, which has no rx1 ports.
`ifdef JSE_SINGLE
    jse_single dut (
`else
    jse dut (
`endif
        .clk            (clk),
        .rst_n          (1'b1),
        .rx0_clk        (clk),
        .rx0_rst_n      (1'b1),
        .rx0_valid      (1'b0),
        .rx0_hd         (1'b0),
        .rx0_video0     (20'd0),
        .rx0_video1     (20'd0),
        .rx0_phase0     (12'd0),
        .rx0_phase1     (12'd0),
`ifndef JSE_SINGLE
        .rx1_clk        (clk),
        .rx1_rst_n      (1'b1),
        .rx1_valid      (1'b0),
        .rx1_hd         (1'b0),
        .rx1_video0     (20'd0),
        .rx1_video1     (20'd0),
        .rx1_phase0     (12'd0),
        .rx1_phase1     (12'd0),
`endif
        .host_in_valid  (1'b0),
        .host_in_ready  (host_in_ready),
        .host_in_data   (32'd0),
        .host_out_valid (host_out_valid),
        .host_out_ready (1'b0),
        .host_out_data  (host_out_data),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int length [CHAINS];
    int longest;
    int pattern_length;
    int cycles;
    logic stream [CHAINS][MAX_CYCLES];

    // Pattern of chain c: a lone one at bit 4 + c in a field of zeros,
    // then alternating bits. The lone one fixes the chain's length to the
    // cycle, and its chain-dependent place shows a swap or short of chains.
    function automatic logic pattern_bit(int chain, int bit_index);
        if (bit_index < 24) begin
            return bit_index == 4 + chain;
        end
        return bit_index[0];
    endfunction

    function automatic logic returned_at(int chain, int offset);
        for (int t = 0; t < pattern_length; t++) begin
            if (stream[chain][offset + t] !== pattern_bit(chain, t)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    int errors = 0;
    int value;
    string name;

    initial begin
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            name = $sformatf("length%0d=%%d", c);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL no length given for chain %0d", c);
                $fatal(1);
            end
            length[c] = value;
            if (value > longest) begin
                longest = value;
            end
        end
        pattern_length = longest + 32;
        cycles = longest + pattern_length;
        if (cycles >= MAX_CYCLES) begin
            $display("SCAN FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
            $fatal(1);
        end

        // Shift: new scan-in bits at the falling edge, outputs read just before it
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = cycle < pattern_length ? pattern_bit(c, cycle) : 1'b0;
            end
            #(HALF_PERIOD) clk = 1'b1;
            #(HALF_PERIOD - 1.0);
            for (int c = 0; c < CHAINS; c++) begin
                stream[c][cycle + 1] = scan_out[c];
            end
            #(1.0) clk = 1'b0;
        end

        // Each chain gives the pattern back after exactly its length
        for (int c = 0; c < CHAINS; c++) begin
            if (returned_at(c, length[c])) begin
                $display("chain %2d: %5d flops, pattern returned", c, length[c]);
            end else begin
                errors++;
                value = -1;
                for (int offset = 0; offset + pattern_length <= cycles && value < 0; offset++) begin
                    if (returned_at(c, offset)) begin
                        value = offset;
                    end
                end
                if (value < 0) begin
                    $display("chain %2d: %5d flops expected, pattern never returned (chain broken)", c, length[c]);
                end else begin
                    $display("chain %2d: %5d flops expected, pattern returned after %0d cycles", c, length[c], value);
                end
            end
        end

        if (errors == 0) begin
            $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
            $finish;
        end
        $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
        $fatal(1);
    end

endmodule
