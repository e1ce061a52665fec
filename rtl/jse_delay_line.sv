// Beat delay line, 112 beats of x and raster tag
//
// A shift register that moves once per beat. A beat leaves as the beat 112
// places behind it enters, so its wander pair has had the time the
// specification allows. Each half of a group of 16 stages (280 flops) has
// its own clock gate.
module jse_delay_line #(
    parameter int DEPTH = 112,
    parameter int WIDTH = 35
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             restart,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    localparam int GROUP = 16;
    localparam int GROUPS = DEPTH / GROUP;

    // Stages
    logic [WIDTH-1:0] stage [DEPTH];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic first_half_clk;
        logic second_half_clk;

        jse_clock_gate u_first_half_gate (
            .clk       (clk),
            .enable    (in_valid),
            .scan_en   (scan_en),
            .gated_clk (first_half_clk)
        );

        jse_clock_gate u_second_half_gate (
            .clk       (clk),
            .enable    (in_valid),
            .scan_en   (scan_en),
            .gated_clk (second_half_clk)
        );

        for (genvar i = g * GROUP; i < (g + 1) * GROUP; i++) begin : g_stage
            logic [WIDTH-1:0] stage_q;
            logic             stage_clk;

            assign stage_clk = (i < g * GROUP + GROUP / 2) ? first_half_clk : second_half_clk;

            if (i == 0) begin : g_first
                always_ff @(posedge stage_clk) begin
                    stage_q <= in_data;
                end
            end else begin : g_next
                always_ff @(posedge stage_clk) begin
                    stage_q <= stage[i - 1];
                end
            end

            assign stage[i] = stage_q;
        end
    end

    // Fill count
    logic [6:0] fill;
    logic       full;

    assign full = (fill == DEPTH[6:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 7'd0;
        end else if (restart) begin
            fill <= 7'd0;
        end else if (in_valid && !full) begin
            fill <= fill + 7'd1;
        end
    end

    // Leaving beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (restart) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid & full;
        end
    end

    logic output_clk;

    jse_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_data <= stage[DEPTH - 1];
    end

endmodule
