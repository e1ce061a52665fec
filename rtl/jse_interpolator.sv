// Beat-rate high-pass: h = (x << 9) - W, W linearly interpolated from w
//
// Wander values are kept in an 8-entry buffer by decimated index n mod 8.
// Beat k takes w[n] and w[n + 1] with n = (k + 36) / 16 and the offset
// k - b[n] = (k + 36) mod 16, counted as beats leave the delay line.
module jse_interpolator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,

    input  logic        wander_valid,
    input  logic [23:0] wander,

    input  logic        in_valid,
    input  logic [12:0] in_x,
    input  logic [21:0] in_tag,

    output logic        out_valid,
    output logic [19:0] out_h,
    output logic [21:0] out_tag
);

    // Wander buffer
    logic [2:0]  write_index;
    logic [23:0] buffer [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 3'd0;
        end else if (restart) begin
            write_index <= 3'd0;
        end else if (wander_valid) begin
            write_index <= write_index + 3'd1;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_buffer
        logic        entry_clk;
        logic [23:0] entry_q;

        jse_clock_gate u_gate (
            .clk       (clk),
            .enable    (wander_valid & (write_index == i[2:0])),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= wander;
        end

        assign buffer[i] = entry_q;
    end

    // Position of the leaving beat
    // After a restart beat 0 has n = 2 and offset 4.
    logic [2:0] read_index;
    logic [3:0] offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 3'd2;
            offset     <= 4'd4;
        end else if (restart) begin
            read_index <= 3'd2;
            offset     <= 4'd4;
        end else if (in_valid) begin
            offset <= offset + 4'd1;
            if (offset == 4'd15) begin
                read_index <= read_index + 3'd1;
            end
        end
    end

    // w[n + 1] must exist and w[n] must not yet be overwritten
    logic signed [5:0] wander_ahead;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wander_ahead <= -6'sd2;
        end else if (restart) begin
            wander_ahead <= -6'sd2;
        end else begin
            wander_ahead <= wander_ahead + (wander_valid ? 6'sd1 : 6'sd0) - ((in_valid && offset == 4'd15) ? 6'sd1 : 6'sd0);
        end
    end

    wander_pair_ready : assert property (@(posedge clk) disable iff (!rst_n || restart)
        in_valid |-> (wander_ahead >= 6'sd2) && (wander_ahead <= 6'sd8));

    // Stage 1: read the pair
    logic        valid1;
    logic [12:0] x1;
    logic [21:0] tag1;
    logic [3:0]  offset1;
    logic [23:0] wander_low1;
    logic [23:0] wander_high1;

    always_ff @(posedge clk) begin
        x1           <= in_x;
        tag1         <= in_tag;
        offset1      <= offset;
        wander_low1  <= buffer[read_index];
        wander_high1 <= buffer[read_index + 3'd1];
    end

    // Stage 2: slope and (x << 9) - w[n]
    logic               valid2;
    logic [21:0]        tag2;
    logic [3:0]         offset2;
    logic signed [24:0] slope2;
    logic [26:0]        base2;

    always_ff @(posedge clk) begin
        tag2    <= tag1;
        offset2 <= offset1;
        slope2  <= {wander_high1[23], wander_high1} - {wander_low1[23], wander_low1};
        base2   <= {{5{x1[12]}}, x1, 9'd0} - {{3{wander_low1[23]}}, wander_low1};
    end

    // Stage 3: slope times offset
    logic               valid3;
    logic [21:0]        tag3;
    logic [26:0]        base3;
    logic signed [28:0] ramp3;
    logic signed [4:0]  offset_signed;

    assign offset_signed = {1'b0, offset2};

    always_ff @(posedge clk) begin
        tag3  <= tag2;
        base3 <= base2;
        ramp3 <= slope2 * offset_signed;
    end

    // Stage 4: h = (base - (ramp >>> 4)) >>> 5, wrapped to 20 bits
    logic [26:0] total;

    assign total = base3 - {{2{ramp3[28]}}, ramp3[28:4]};

    always_ff @(posedge clk) begin
        out_h   <= total[24:5];
        out_tag <= tag3;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1    <= 1'b0;
            valid2    <= 1'b0;
            valid3    <= 1'b0;
            out_valid <= 1'b0;
        end else if (restart) begin
            valid1    <= 1'b0;
            valid2    <= 1'b0;
            valid3    <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid1    <= in_valid;
            valid2    <= valid1;
            valid3    <= valid2;
            out_valid <= valid3;
        end
    end

endmodule
