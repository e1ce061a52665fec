// 256x32 memory, port 0 writes with byte mask, port 1 reads
module jse_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_en,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,
    input  logic        read_en,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);

    // Launch registers beside the macro
    logic        write_en_q;
    logic        write_en_d;
    logic        read_en_q;

    always_ff @(posedge clk) begin
        write_en_q <= write_en;
        write_en_d <= write_en_q;
        read_en_q <= read_en;
    end

    // Write request, held between writes
    logic        write_launch_clk;
    logic [7:0]  write_addr_q;
    logic [31:0] write_data_q;
    logic [3:0]  write_mask_q;

    jse_clock_gate u_write_launch_gate (
        .clk       (clk),
        .enable    (write_en),
        .scan_en   (scan_en),
        .gated_clk (write_launch_clk)
    );

    always_ff @(posedge write_launch_clk) begin
        write_addr_q <= write_addr;
        write_data_q <= write_data;
        write_mask_q <= write_mask;
    end

    // Read request, held between reads
    logic        read_launch_clk;
    logic [7:0]  read_addr_q;

    jse_clock_gate u_read_launch_gate (
        .clk       (clk),
        .enable    (read_en),
        .scan_en   (scan_en),
        .gated_clk (read_launch_clk)
    );

    always_ff @(posedge read_launch_clk) begin
        read_addr_q <= read_addr;
    end

    // Macro clock gates
    logic        write_clock_enable;
    logic        write_clk;
    logic        read_clk;

    // Port 0 takes one more edge after every run of writes, at which the
    // macro samples an inactive chip select. Without it the macro keeps the
    // last write's select and address, and a later read of that word is a
    // read-write collision.
    assign write_clock_enable = write_en_q | write_en_d;

    jse_clock_gate u_write_clock_gate (
        .clk       (clk),
        .enable    (write_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    jse_clock_gate u_read_clock_gate (
        .clk       (clk),
        .enable    (read_en_q),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // Macro
    logic        write_csb;
    logic        read_csb;
    logic [31:0] macro_dout1;

    assign write_csb = ~write_en_q | scan_en;
    assign read_csb = ~read_en_q | scan_en;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (write_clk),
        .csb0   (write_csb),
        .web0   (1'b0),
        .wmask0 (write_mask_q),
        .addr0  (write_addr_q),
        .din0   (write_data_q),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (read_csb),
        .addr1  (read_addr_q),
        .dout1  (macro_dout1)
    );

    // Same-address bypass, one cycle behind the launch registers
    logic        bypass_enable;
    logic        bypass_clk;
    logic        bypass_hit_d;
    logic [31:0] bypass_data_d;

    assign bypass_enable = read_en_q & write_en_q & (write_addr_q == read_addr_q);

    jse_clock_gate u_bypass_gate (
        .clk       (clk),
        .enable    (bypass_enable),
        .scan_en   (scan_en),
        .gated_clk (bypass_clk)
    );

    always_ff @(posedge clk) begin
        bypass_hit_d <= bypass_enable;
    end

    always_ff @(posedge bypass_clk) begin
        bypass_data_d <= write_data_q;
    end

    // Capture registers
    // The enable sits in the clock gate so that dout1 reaches the flops with
    // no logic in front, which keeps the falling-edge read path short.
    logic        capture_enable;
    logic        capture_clk;
    logic [31:0] capture_q;
    logic        bypass_hit_q;
    logic [31:0] bypass_data_q;

    always_ff @(posedge clk) begin
        capture_enable <= read_en_q;
    end

    jse_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_q <= macro_dout1;
        bypass_hit_q <= bypass_hit_d;
        bypass_data_q <= bypass_data_d;
    end

    assign read_data = bypass_hit_q ? bypass_data_q : capture_q;

endmodule
