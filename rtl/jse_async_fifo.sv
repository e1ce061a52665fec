// Receive FIFO, 8 words, receive clock to clk
//
// Beats are written in the receive clock and read in clk, with Gray-coded pointers
// crossing through two-stage synchronizers. The receive side cannot be
// stalled, so a beat that finds the FIFO full is dropped and counted, and
// the next word written carries a flag in bit 65 so the front end can drop
// its raster lock. The drop count crosses into clk as a Gray code.
module jse_async_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_valid,
    input  logic [64:0] write_data,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    output logic        read_valid,
    input  logic        read_ready,
    output logic [65:0] read_data,
    output logic [31:0] dropped
);

    localparam int DEPTH = 8;

    logic [3:0] read_gray;

    // Write pointer
    logic [3:0] write_bin;
    logic [3:0] write_bin_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_write;
    logic       full;
    logic       write_accept;
    logic       write_drop;

    assign full           = (write_gray == {~read_gray_write[3:2], read_gray_write[1:0]});
    assign write_accept   = write_valid & ~full;
    assign write_drop     = write_valid & full;
    assign write_bin_next = write_bin + 4'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_accept) begin
            write_bin  <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    jse_sync #(.WIDTH(4)) u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_write)
    );

    // Drop flag and count
    logic        drop_pending;
    logic [31:0] drop_count;
    logic [31:0] drop_count_next;
    logic [31:0] drop_gray;

    assign drop_count_next = drop_count + 32'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            drop_pending <= 1'b0;
        end else if (write_drop) begin
            drop_pending <= 1'b1;
        end else if (write_accept) begin
            drop_pending <= 1'b0;
        end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            drop_count <= 32'd0;
            drop_gray  <= 32'd0;
        end else if (write_drop) begin
            drop_count <= drop_count_next;
            drop_gray  <= drop_count_next ^ (drop_count_next >> 1);
        end
    end

    // Storage
    logic [65:0] entry [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [65:0] entry_q;

        assign entry_enable = write_accept & (write_bin[2:0] == i[2:0]);

        jse_clock_gate u_gate (
            .clk       (write_clk),
            .enable    (entry_enable),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= {drop_pending, write_data};
        end

        assign entry[i] = entry_q;
    end

    // Read pointer
    logic [3:0] read_bin;
    logic [3:0] read_bin_next;
    logic [3:0] write_gray_core;
    logic       empty;

    jse_sync #(.WIDTH(4)) u_write_gray_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    assign empty         = (read_gray == write_gray_core);
    assign read_valid     = ~empty & ~restart;
    assign read_bin_next = read_bin + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
        end else if (restart) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_ready && read_valid) begin
            read_bin  <= read_bin_next;
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
        end
    end

    assign read_data = entry[read_bin[2:0]];

    // Drop count in clk
    logic [31:0] drop_gray_core;

    jse_sync #(.WIDTH(32)) u_drop_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (drop_gray),
        .q     (drop_gray_core)
    );

    // Gray to binary as a prefix XOR, five levels deep
    logic [31:0] prefix [6];

    assign prefix[0] = drop_gray_core;

    for (genvar level = 0; level < 5; level++) begin : g_prefix
        assign prefix[level + 1] = prefix[level] ^ (prefix[level] >> (1 << level));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= 32'd0;
        end else begin
            dropped <= prefix[5];
        end
    end

endmodule
