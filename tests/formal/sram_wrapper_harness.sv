// SRAM wrapper against an earlier release's, with both macros cut out at
// their pins. Both copies see the same requests and read word, and start
// with equal values in the registers that they share. The current macro must
// take every active edge of the earlier one with the same pins and no other,
// and read_data and the chip select that port 0 holds between edges must
// match.
module sram_wrapper_harness (
    input  logic                   scan_en,
    input  logic                   write_en,
    input  logic [`ADDR_BITS-1:0]  write_addr,
    input  logic [31:0]            write_data,
    input  logic [3:0]             write_mask,
    input  logic                   read_en,
    input  logic [`ADDR_BITS-1:0]  read_addr,
    input  logic [31:0]            macro_read_word
);

    logic clk;

    sram_wrapper_clock u_clock (
        .clk (clk)
    );

    // Both copies
    logic [31:0] base_read_data;
    logic [31:0] current_read_data;

    `SRAM_WRAPPER_BASE u_base (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data),
`ifdef WRITE_MASK
        .write_mask (write_mask),
`endif
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (base_read_data)
    );

    `SRAM_WRAPPER u_current (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data),
`ifdef WRITE_MASK
        .write_mask (write_mask),
`endif
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (current_read_data)
    );

    assign u_base.u_macro.read_word = macro_read_word;
    assign u_current.u_macro.read_word = macro_read_word;

    // Macro pins
    localparam int Port0Bits = 1 + 1 + 4 + `ADDR_BITS + 32;
    localparam int Port1Bits = 1 + `ADDR_BITS;

    logic                 base_clk0;
    logic                 base_clk1;
    logic                 current_clk0;
    logic                 current_clk1;
    logic [Port0Bits-1:0] base_pins0;
    logic [Port0Bits-1:0] current_pins0;
    logic [Port1Bits-1:0] base_pins1;
    logic [Port1Bits-1:0] current_pins1;

    assign base_clk0 = u_base.u_macro.clk0;
    assign base_clk1 = u_base.u_macro.clk1;
    assign current_clk0 = u_current.u_macro.clk0;
    assign current_clk1 = u_current.u_macro.clk1;
    assign base_pins0 = {u_base.u_macro.csb0, u_base.u_macro.web0, u_base.u_macro.wmask0,
                         u_base.u_macro.addr0, u_base.u_macro.din0};
    assign current_pins0 = {u_current.u_macro.csb0, u_current.u_macro.web0, u_current.u_macro.wmask0,
                            u_current.u_macro.addr0, u_current.u_macro.din0};
    assign base_pins1 = {u_base.u_macro.csb1, u_base.u_macro.addr1};
    assign current_pins1 = {u_current.u_macro.csb1, u_current.u_macro.addr1};

    // What each port took at its last edge
    logic [Port0Bits-1:0] base_port0;
    logic [Port0Bits-1:0] current_port0;
    logic [Port1Bits-1:0] base_port1;
    logic [Port1Bits-1:0] current_port1;
    logic                 base_toggle0;
    logic                 base_toggle1;
    logic                 current_toggle0;
    logic                 current_toggle1;
    logic                 current_port0_started = 1'b0;

    always_ff @(posedge base_clk0) begin
        base_port0 <= base_pins0;
        base_toggle0 <= ~base_toggle0;
    end

    always_ff @(posedge base_clk1) begin
        base_port1 <= base_pins1;
        base_toggle1 <= ~base_toggle1;
    end

    always_ff @(posedge current_clk0) begin
        current_port0 <= current_pins0;
        current_toggle0 <= ~current_toggle0;
        current_port0_started <= 1'b1;
    end

    always_ff @(posedge current_clk1) begin
        current_port1 <= current_pins1;
        current_toggle1 <= ~current_toggle1;
    end

    // Which ports took the last clk edge
    logic       started = 1'b0;
    logic [3:0] toggles_before;
    logic       base_edge0;
    logic       base_edge1;
    logic       current_edge0;
    logic       current_edge1;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        toggles_before <= {base_toggle0, base_toggle1, current_toggle0, current_toggle1};
    end

    assign base_edge0 = base_toggle0 != toggles_before[3];
    assign base_edge1 = base_toggle1 != toggles_before[2];
    assign current_edge0 = current_toggle0 != toggles_before[1];
    assign current_edge1 = current_toggle1 != toggles_before[0];

    // Equal start in every shared register
    always_comb begin
        if (!started) begin
            assume (u_base.write_en_q == u_current.write_en_q);
            assume (u_base.write_addr_q == u_current.write_addr_q);
            assume (u_base.write_data_q == u_current.write_data_q);
`ifdef WRITE_MASK
            assume (u_base.write_mask_q == u_current.write_mask_q);
`endif
            assume (u_base.read_en_q == u_current.read_en_q);
            assume (u_base.read_addr_q == u_current.read_addr_q);
            assume (u_base.bypass_hit_d == u_current.bypass_hit_d);
            assume (u_base.bypass_data_d == u_current.bypass_data_d);
            assume (u_base.capture_enable == u_current.capture_enable);
            assume (u_base.capture_q == u_current.capture_q);
            assume (u_base.bypass_hit_q == u_current.bypass_hit_q);
            assume (u_base.bypass_data_q == u_current.bypass_data_q);
        end
    end

    // Read data
    always_comb begin
        assert (current_read_data == base_read_data);
    end

    // Port 0
    // The select that port 0 holds between edges decides a read-write
    // collision in the macro, so it must match from the current macro's first
    // port 0 edge on (before that it holds its power-up state).
    always_comb begin
        if (started) begin
            if (base_edge0 && !base_port0[Port0Bits-1]) begin
                assert (current_edge0 && current_port0 == base_port0);
            end
            if (current_edge0 && !current_port0[Port0Bits-1]) begin
                assert (base_edge0 && base_port0 == current_port0);
            end
            if (current_port0_started) begin
                assert (current_port0[Port0Bits-1] == base_port0[Port0Bits-1]);
            end
        end
    end

    // Port 1
    always_comb begin
        if (started) begin
            if (base_edge1 && !base_port1[Port1Bits-1]) begin
                assert (current_edge1 && current_port1 == base_port1);
            end
            if (current_edge1 && !current_port1[Port1Bits-1]) begin
                assert (base_edge1 && base_port1 == current_port1);
            end
        end
    end

    // Cases that the proof must reach
    // They count only from the third clk edge on, so that no trace reaches
    // them through start values alone.
    logic [1:0] edges = 2'd0;

    always_ff @(posedge clk) begin
        if (edges != 2'd3) begin
            edges <= edges + 2'd1;
        end
    end

    always_comb begin
        if (edges == 2'd3) begin
            cover (current_edge0 && current_port0[Port0Bits-1] && !scan_en);
            cover (current_edge1 && !current_port1[Port1Bits-1] && !current_edge0);
            cover (u_current.bypass_hit_q && current_read_data != u_current.capture_q);
        end
    end

endmodule
