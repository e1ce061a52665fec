// Receive pin registers and FIFO write request
module jse_rx_capture (
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic        rx_valid,
    input  logic        rx_hd,
    input  logic [19:0] rx_video0,
    input  logic [19:0] rx_video1,
    input  logic [11:0] rx_phase0,
    input  logic [11:0] rx_phase1,
    output logic        write_valid,
    output logic [64:0] write_data
);

    // Pin registers
    // The inputs go straight to these flops because 4.7 ns of the receive
    // period is spent outside the block.
    logic        valid_q;
    logic        hd_q;
    logic [19:0] video0_q;
    logic [19:0] video1_q;
    logic [11:0] phase0_q;
    logic [11:0] phase1_q;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= rx_valid;
        end
    end

    always_ff @(posedge rx_clk) begin
        hd_q     <= rx_hd;
        video0_q <= rx_video0;
        video1_q <= rx_video1;
        phase0_q <= rx_phase0;
        phase1_q <= rx_phase1;
    end

    // FIFO word: hd, video0, video1, phase0, phase1
    assign write_valid = valid_q;
    assign write_data  = {hd_q, video0_q, video1_q, phase0_q, phase1_q};

endmodule
