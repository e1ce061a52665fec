// Charmeuse-JSE single-channel derivative: jse at CHANNELS = 1

module jse_single (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rx0_clk,
    input  logic        rx0_rst_n,
    input  logic        rx0_valid,
    input  logic        rx0_hd,
    input  logic [19:0] rx0_video0,
    input  logic [19:0] rx0_video1,
    input  logic [11:0] rx0_phase0,
    input  logic [11:0] rx0_phase1,

    input  logic        host_in_valid,
    output logic        host_in_ready,
    input  logic [31:0] host_in_data,
    output logic        host_out_valid,
    input  logic        host_out_ready,
    output logic [31:0] host_out_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Channel 1 is removed at this size. Its receive inputs are held
    // inactive, reset asserted, so that the chip has nothing of it to tie.
    jse #(
        .CHANNELS (1)
    ) u_jse (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_clk        (rx0_clk),
        .rx0_rst_n      (rx0_rst_n),
        .rx0_valid      (rx0_valid),
        .rx0_hd         (rx0_hd),
        .rx0_video0     (rx0_video0),
        .rx0_video1     (rx0_video1),
        .rx0_phase0     (rx0_phase0),
        .rx0_phase1     (rx0_phase1),
        .rx1_clk        (1'b0),
        .rx1_rst_n      (1'b0),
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
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
