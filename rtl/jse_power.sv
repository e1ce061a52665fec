// Squared magnitude (re^2 + im^2) >> 4 of one split output, in three stages
module jse_power (
    input  logic               clk,
    input  logic signed [17:0] real_part,
    input  logic signed [17:0] imag_part,
    output logic        [31:0] power
);

    // Each square is cut at bit 9: x^2 = h^2 << 18 + (h l) << 10 + l^2
    logic signed [8:0]  real_high;
    logic signed [9:0]  real_low;
    logic signed [8:0]  imag_high;
    logic signed [9:0]  imag_low;

    assign real_high = real_part[17:9];
    assign real_low = {1'b0, real_part[8:0]};
    assign imag_high = imag_part[17:9];
    assign imag_low = {1'b0, imag_part[8:0]};

    logic signed [17:0] real_hh_q;
    logic signed [18:0] real_hl_q;
    logic signed [19:0] real_ll_q;
    logic signed [17:0] imag_hh_q;
    logic signed [18:0] imag_hl_q;
    logic signed [19:0] imag_ll_q;

    always_ff @(posedge clk) begin
        real_hh_q <= 18'(real_high * real_high);
        real_hl_q <= 19'(real_high * real_low);
        real_ll_q <= 20'(real_low * real_low);
        imag_hh_q <= 18'(imag_high * imag_high);
        imag_hl_q <= 19'(imag_high * imag_low);
        imag_ll_q <= 20'(imag_low * imag_low);
    end

    // Squares
    logic signed [36:0] real_square_q;
    logic signed [36:0] imag_square_q;

    always_ff @(posedge clk) begin
        real_square_q <= (37'(real_hh_q) <<< 18) + (37'(real_hl_q) <<< 10) + 37'(real_ll_q);
        imag_square_q <= (37'(imag_hh_q) <<< 18) + (37'(imag_hl_q) <<< 10) + 37'(imag_ll_q);
    end

    // Sum
    logic [36:0] magnitude;

    assign magnitude = real_square_q + imag_square_q;

    always_ff @(posedge clk) begin
        power <= magnitude[35:4];
    end

endmodule
