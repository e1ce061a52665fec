// First-order low-pass band filter with settle counter
//
// For each decimated sample v the error e = v - w is formed, e * K is built
// over twelve cycles, two bits of K a cycle from the top, and added into the
// 48-bit state S. After a restart, samples v[0] to v[6] load S instead, and
// after a band event the first sample does; a sample that loads S goes
// through the same sequence with e = 0, so every sample takes the same
// number of cycles. Samples are at least 16 cycles apart.
module jse_band_filter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             restart,
    input  logic             band_event,
    input  logic [2:0]       band,
    input  logic [4:0][23:0] settle,
    input  logic             in_valid,
    input  logic [22:0]      in_v,
    output logic             out_valid,
    output logic [23:0]      out_w,
    output logic [15:0]      out_j,
    output logic             settled
);

    // Corner coefficients, round(2 pi f 2^24 / 4640625)
    logic [23:0] coefficient;

    always_comb begin
        case (band)
            3'd0:    coefficient = 24'd227;
            3'd1:    coefficient = 24'd2272;
            3'd2:    coefficient = 24'd22716;
            3'd3:    coefficient = 24'd227156;
            default: coefficient = 24'd2271555;
        endcase
    end

    // Sequence
    // step[0] is set as the error is registered and forms 3e, step[1] to
    // [12] are the twelve multiply steps and step[13] adds the product into S.
    logic [13:0] step;
    logic        load_pending;
    logic [2:0]  startup_count;
    logic        chain_steady;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 14'd0;
        end else if (restart) begin
            step <= 14'd0;
        end else begin
            step <= {step[12:0], in_valid};
        end
    end

    // Start-up count
    // v[0] to v[5] after a restart hold the start-up transient of the CIC and
    // halfband; v[6] is the first sample formed from received beats alone.
    logic count_enable;
    logic count_clk;

    assign chain_steady = (startup_count == 3'd6);
    assign count_enable = in_valid | restart | band_event;

    jse_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_enable),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            startup_count <= 3'd0;
        end else if (restart) begin
            startup_count <= 3'd0;
        end else if (in_valid && !chain_steady) begin
            startup_count <= startup_count + 3'd1;
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b1;
        end else if (restart || band_event) begin
            load_pending <= 1'b1;
        end else if (in_valid && chain_steady) begin
            load_pending <= 1'b0;
        end
    end

    // Datapath clock
    logic datapath_enable;
    logic datapath_clk;

    assign datapath_enable = in_valid | (|step) | restart;

    jse_clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (datapath_enable),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // Error
    logic [47:0] state;
    logic [23:0] error;
    logic [23:0] error_next;
    logic [25:0] error_triple;
    logic [23:0] digits;

    assign error_next = {in_v[22], in_v} - state[47:24];

    // Product, two bits of K a cycle from the top
    logic [47:0] product;
    logic [25:0] addend;

    always_comb begin
        case (digits[23:22])
            2'd1:    addend = {{2{error[23]}}, error};
            2'd2:    addend = {error[23], error, 1'b0};
            2'd3:    addend = error_triple;
            default: addend = 26'd0;
        endcase
    end

    always_ff @(posedge datapath_clk) begin
        if (in_valid) begin
            error  <= load_pending ? 24'd0 : error_next;
            digits <= coefficient;
        end
        if (step[0]) begin
            error_triple <= {{2{error[23]}}, error} + {error[23], error, 1'b0};
            product      <= 48'd0;
        end
        if (|step[12:1]) begin
            product <= {product[45:0], 2'b00} + {{22{addend[25]}}, addend};
            digits  <= {digits[21:0], 2'b00};
        end
    end

    // State
    // A sample that loads S sets S = v << 24.
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 48'd0;
        end else if (restart) begin
            state <= 48'd0;
        end else if (in_valid && load_pending) begin
            state <= {in_v[22], in_v, 24'd0};
        end else if (step[13]) begin
            state <= state + product;
        end
    end

    // Outputs
    // j = sat16(e >>> 5): e >>> 5 has 19 bits, so it saturates when its top
    // four bits are not all equal to its sign.
    logic [15:0] jitter;

    always_comb begin
        if (error[23] && (error[22:20] != 3'b111)) begin
            jitter = 16'h8000;
        end else if (!error[23] && (error[22:20] != 3'b000)) begin
            jitter = 16'h7fff;
        end else begin
            jitter = error[20:5];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (restart) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= step[13];
        end
    end

    logic output_clk;

    jse_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (step[13]),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_j <= jitter;
    end

    assign out_w = state[47:24];

    // Settle count
    // Samples before v[6] after a restart are not counted; the sample that
    // loads S counts as the first.
    logic [23:0] settle_count;
    logic [23:0] settle_limit;

    assign settle_limit = settle[band > 3'd4 ? 3'd4 : band];

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 24'd0;
        end else if (restart || band_event) begin
            settle_count <= 24'd0;
        end else if (in_valid && chain_steady && settle_count != 24'hffffff) begin
            settle_count <= settle_count + 24'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
        end else if (restart || band_event) begin
            settled <= 1'b0;
        end else if (settle_count >= settle_limit) begin
            settled <= 1'b1;
        end
    end

endmodule
