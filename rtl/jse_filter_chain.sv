// Channel filter chain
//
// The pair sum x of every beat goes two ways: through the CIC, halfband and
// band filter to the wander estimate w and the decimated jitter j, and with
// its raster tag through a 112-beat delay line, after which w is
// interpolated to the beat and subtracted to give h for the averager.
module jse_filter_chain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        band_event,
    input  logic [2:0]  band,
    input  logic [4:0][23:0] settle,

    input  logic        beat_valid,
    input  logic [11:0] beat_phase0,
    input  logic [11:0] beat_phase1,
    input  logic        beat_tagged,
    input  logic [8:0]  beat_line_bin,
    input  logic [9:0]  beat_frame_bin,
    input  logic        beat_line_start,
    input  logic        beat_frame_start,

    output logic        update_valid,
    output logic [19:0] update_h,
    output logic        update_tagged,
    output logic [8:0]  update_line_bin,
    output logic [9:0]  update_frame_bin,
    output logic        update_line_start,
    output logic        update_frame_start,

    output logic        sample_valid,
    output logic [15:0] sample,
    output logic        settled,
    output logic [31:0] samples
);

    // Pair sum
    logic        beat_in_valid;
    logic [12:0] pair_sum;
    logic [21:0] beat_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_in_valid <= 1'b0;
        end else if (restart) begin
            beat_in_valid <= 1'b0;
        end else begin
            beat_in_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        pair_sum <= {beat_phase0[11], beat_phase0} + {beat_phase1[11], beat_phase1};
        beat_tag <= {beat_tagged, beat_line_start, beat_frame_start, beat_line_bin, beat_frame_bin};
    end

    // Decimation
    logic        cic_valid;
    logic [21:0] cic_sample;
    logic        halfband_valid;
    logic [22:0] halfband_sample;

    jse_cic u_cic (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .restart   (restart),
        .in_valid  (beat_in_valid),
        .in_x      (pair_sum),
        .out_valid (cic_valid),
        .out_c     (cic_sample)
    );

    jse_halfband u_halfband (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .restart   (restart),
        .in_valid  (cic_valid),
        .in_c      (cic_sample),
        .out_valid (halfband_valid),
        .out_v     (halfband_sample)
    );

    // Band filter
    logic        wander_valid;
    logic [23:0] wander;

    jse_band_filter u_band (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .restart    (restart),
        .band_event (band_event),
        .band       (band),
        .settle     (settle),
        .in_valid   (halfband_valid),
        .in_v       (halfband_sample),
        .out_valid  (wander_valid),
        .out_w      (wander),
        .out_j      (sample),
        .settled    (settled)
    );

    // Nothing leaves while restart is seen, not even the last result
    // registered before it
    assign sample_valid = wander_valid & ~restart;

    // Sample count
    logic count_clk;

    jse_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (wander_valid | restart),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            samples <= 32'd0;
        end else if (restart) begin
            samples <= 32'd0;
        end else begin
            samples <= samples + 32'd1;
        end
    end

    // Delay line
    logic        delayed_valid;
    logic [34:0] delayed;

    jse_delay_line u_delay (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .restart   (restart),
        .in_valid  (beat_in_valid),
        .in_data   ({pair_sum, beat_tag}),
        .out_valid (delayed_valid),
        .out_data  (delayed)
    );

    // Beat-rate high-pass
    logic [21:0] update_tag;
    logic        interpolated_valid;

    jse_interpolator u_interpolator (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .restart      (restart),
        .wander_valid (wander_valid),
        .wander       (wander),
        .in_valid     (delayed_valid),
        .in_x         (delayed[34:22]),
        .in_tag       (delayed[21:0]),
        .out_valid    (interpolated_valid),
        .out_h        (update_h),
        .out_tag      (update_tag)
    );

    assign update_valid       = interpolated_valid & ~restart;
    assign update_tagged      = update_tag[21];
    assign update_line_start  = update_tag[20];
    assign update_frame_start = update_tag[19];
    assign update_line_bin    = update_tag[18:10];
    assign update_frame_bin   = update_tag[9:0];

endmodule
