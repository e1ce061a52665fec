// Third-order CIC decimator by 8
//
// The three integrators run as a skewed pipeline, one 22-bit add a stage, so
// a beat can enter every cycle. Each integrator still adds the newest value
// of the one before it, as the wrapping arithmetic requires. The comb section
// runs once every eight beats, also one subtraction a stage.
module jse_cic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        in_valid,
    input  logic [12:0] in_x,
    output logic        out_valid,
    output logic [21:0] out_c
);

    // Integrators
    logic [21:0] integrator1;
    logic [21:0] integrator2;
    logic [21:0] integrator3;
    logic        valid1;
    logic        valid2;
    logic [2:0]  beat_count;
    logic        last1;
    logic        last2;
    logic        last3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            last1  <= 1'b0;
            last2  <= 1'b0;
            last3  <= 1'b0;
        end else if (restart) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            last1  <= 1'b0;
            last2  <= 1'b0;
            last3  <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
            last1  <= in_valid & (beat_count == 3'd7);
            last2  <= valid1 & last1;
            last3  <= valid2 & last2;
        end
    end

    // Integrator clocks, one a stage
    logic integrator1_clk;
    logic integrator2_clk;
    logic integrator3_clk;

    jse_clock_gate u_integrator1_gate (
        .clk       (clk),
        .enable    (in_valid | restart),
        .scan_en   (scan_en),
        .gated_clk (integrator1_clk)
    );

    jse_clock_gate u_integrator2_gate (
        .clk       (clk),
        .enable    (valid1 | restart),
        .scan_en   (scan_en),
        .gated_clk (integrator2_clk)
    );

    jse_clock_gate u_integrator3_gate (
        .clk       (clk),
        .enable    (valid2 | restart),
        .scan_en   (scan_en),
        .gated_clk (integrator3_clk)
    );

    always_ff @(posedge integrator1_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator1 <= 22'd0;
            beat_count  <= 3'd0;
        end else if (restart) begin
            integrator1 <= 22'd0;
            beat_count  <= 3'd0;
        end else begin
            integrator1 <= integrator1 + {{9{in_x[12]}}, in_x};
            beat_count  <= beat_count + 3'd1;
        end
    end

    always_ff @(posedge integrator2_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator2 <= 22'd0;
        end else if (restart) begin
            integrator2 <= 22'd0;
        end else begin
            integrator2 <= integrator2 + integrator1;
        end
    end

    always_ff @(posedge integrator3_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator3 <= 22'd0;
        end else if (restart) begin
            integrator3 <= 22'd0;
        end else begin
            integrator3 <= integrator3 + integrator2;
        end
    end

    // Combs
    logic [21:0] integrator3_last;
    logic [21:0] comb1;
    logic [21:0] comb1_last;
    logic [21:0] comb2;
    logic [21:0] comb2_last;
    logic        comb1_valid;
    logic        comb2_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb1_valid <= 1'b0;
            comb2_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else if (restart) begin
            comb1_valid <= 1'b0;
            comb2_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            comb1_valid <= last3;
            comb2_valid <= comb1_valid;
            out_valid   <= comb2_valid;
        end
    end

    // Comb clocks, one a stage
    logic comb1_clk;
    logic comb2_clk;
    logic output_clk;

    jse_clock_gate u_comb1_gate (
        .clk       (clk),
        .enable    (last3 | restart),
        .scan_en   (scan_en),
        .gated_clk (comb1_clk)
    );

    jse_clock_gate u_comb2_gate (
        .clk       (clk),
        .enable    (comb1_valid | restart),
        .scan_en   (scan_en),
        .gated_clk (comb2_clk)
    );

    jse_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (comb2_valid | restart),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge comb1_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator3_last <= 22'd0;
            comb1            <= 22'd0;
        end else if (restart) begin
            integrator3_last <= 22'd0;
            comb1            <= 22'd0;
        end else begin
            comb1            <= integrator3 - integrator3_last;
            integrator3_last <= integrator3;
        end
    end

    always_ff @(posedge comb2_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb1_last <= 22'd0;
            comb2      <= 22'd0;
        end else if (restart) begin
            comb1_last <= 22'd0;
            comb2      <= 22'd0;
        end else begin
            comb2      <= comb1 - comb1_last;
            comb1_last <= comb1;
        end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb2_last <= 22'd0;
            out_c      <= 22'd0;
        end else if (restart) begin
            comb2_last <= 22'd0;
            out_c      <= 22'd0;
        end else begin
            out_c      <= comb2 - comb2_last;
            comb2_last <= comb2;
        end
    end

endmodule
