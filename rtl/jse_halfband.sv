// Eleven-tap halfband decimator by 2, one shared multiplier
//
// Every CIC sample shifts into an 11-word history. After each odd sample the
// three nonzero symmetric tap pairs are pre-added and sent one a cycle
// through a two-stage multiplier into an accumulator that starts from the
// centre tap (32768, a shift). The next CIC sample is at least eight cycles
// away, so the history holds still while the pairs are read.
module jse_halfband (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        in_valid,
    input  logic [21:0] in_c,
    output logic        out_valid,
    output logic [22:0] out_v
);

    // History
    logic [21:0] history [11];
    logic        history_enable;
    logic        history_clk;
    logic        odd_sample;

    assign history_enable = in_valid | restart;

    jse_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (history_enable),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 11; i++) begin
                history[i] <= 22'd0;
            end
        end else if (restart) begin
            for (int i = 0; i < 11; i++) begin
                history[i] <= 22'd0;
            end
        end else begin
            history[0] <= in_c;
            for (int i = 1; i < 11; i++) begin
                history[i] <= history[i - 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_sample <= 1'b0;
        end else if (restart) begin
            odd_sample <= 1'b0;
        end else if (in_valid) begin
            odd_sample <= ~odd_sample;
        end
    end

    // Tap sequence
    // busy[k] is set k + 1 cycles after an odd CIC sample. busy[0] to [2]
    // select the pairs (0, 10), (2, 8) and (4, 6), whose products reach the
    // accumulator under busy[3] to [5].
    logic       start;
    logic [6:0] busy;

    assign start = in_valid & odd_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 7'd0;
        end else if (restart) begin
            busy <= 7'd0;
        end else begin
            busy <= {busy[5:0], start};
        end
    end

    // Datapath clock
    logic datapath_clk;

    jse_clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (|busy[5:0]),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // Pair sum and coefficient
    logic signed [22:0] pair_sum;
    logic signed [15:0] coefficient;
    logic        [22:0] pair_next;
    logic        [15:0] coefficient_next;

    always_comb begin
        if (busy[0]) begin
            pair_next        = {history[0][21], history[0]} + {history[10][21], history[10]};
            coefficient_next = 16'sd400;
        end else if (busy[1]) begin
            pair_next        = {history[2][21], history[2]} + {history[8][21], history[8]};
            coefficient_next = -16'sd3200;
        end else begin
            pair_next        = {history[4][21], history[4]} + {history[6][21], history[6]};
            coefficient_next = 16'sd19184;
        end
    end

    always_ff @(posedge datapath_clk) begin
        pair_sum    <= pair_next;
        coefficient <= coefficient_next;
    end

    // Multiplier, two stages
    logic signed [8:0]  coefficient_low;
    logic signed [7:0]  coefficient_high;
    logic signed [31:0] partial_low;
    logic signed [30:0] partial_high;
    logic        [38:0] product;

    assign coefficient_low  = {1'b0, coefficient[7:0]};
    assign coefficient_high = coefficient[15:8];

    always_ff @(posedge datapath_clk) begin
        partial_low  <= pair_sum * coefficient_low;
        partial_high <= pair_sum * coefficient_high;
        product      <= {{7{partial_low[31]}}, partial_low} + {partial_high, 8'd0};
    end

    // Accumulator
    // The sum of the absolute taps is below 2^17, so 39 bits hold any total.
    logic [38:0] accumulator;

    always_ff @(posedge datapath_clk) begin
        if (busy[0]) begin
            accumulator <= {{2{history[5][21]}}, history[5], 15'd0};
        end else if (|busy[5:3]) begin
            accumulator <= accumulator + product;
        end
    end

    // Output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (restart) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= busy[6];
        end
    end

    logic output_clk;

    jse_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (busy[6] | restart),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_v <= 23'd0;
        end else if (restart) begin
            out_v <= 23'd0;
        end else begin
            out_v <= accumulator[38:16];
        end
    end

endmodule
