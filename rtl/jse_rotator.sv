// Two-stage complex multiply of the spectrum engine.  It forms
// sum = d0 * coef_a + d1 * coef_b and difference = d1 * coef_c - d0 * coef_b,
// which is the butterfly rotation, the split rotation or, with coef_b at zero,
// the two window multiplies.  Each 17x16 product is cut into two 17x8 halves
// in the first stage and the halves are summed in the second.
module jse_rotator (
    input  logic               clk,
    input  logic signed [16:0] d0,
    input  logic signed [16:0] d1,
    input  logic signed [15:0] coef_a,
    input  logic signed [15:0] coef_b,
    input  logic signed [15:0] coef_c,
    output logic signed [33:0] sum,
    output logic signed [33:0] difference
);

    // Partial products
    logic signed [24:0] a_high_q;
    logic signed [24:0] a_low_q;
    logic signed [24:0] b0_high_q;
    logic signed [24:0] b0_low_q;
    logic signed [24:0] b1_high_q;
    logic signed [24:0] b1_low_q;
    logic signed [24:0] c_high_q;
    logic signed [24:0] c_low_q;

    logic signed [8:0] a_low_operand;
    logic signed [8:0] b_low_operand;
    logic signed [8:0] c_low_operand;

    assign a_low_operand = {1'b0, coef_a[7:0]};
    assign b_low_operand = {1'b0, coef_b[7:0]};
    assign c_low_operand = {1'b0, coef_c[7:0]};

    always_ff @(posedge clk) begin
        a_high_q <= 25'(d0 * $signed(coef_a[15:8]));
        a_low_q <= 25'(d0 * a_low_operand);
        b0_high_q <= 25'(d0 * $signed(coef_b[15:8]));
        b0_low_q <= 25'(d0 * b_low_operand);
        b1_high_q <= 25'(d1 * $signed(coef_b[15:8]));
        b1_low_q <= 25'(d1 * b_low_operand);
        c_high_q <= 25'(d1 * $signed(coef_c[15:8]));
        c_low_q <= 25'(d1 * c_low_operand);
    end

    // Sums
    logic signed [33:0] a_product;
    logic signed [33:0] b0_product;
    logic signed [33:0] b1_product;
    logic signed [33:0] c_product;

    assign a_product = (34'(a_high_q) <<< 8) + 34'(a_low_q);
    assign b0_product = (34'(b0_high_q) <<< 8) + 34'(b0_low_q);
    assign b1_product = (34'(b1_high_q) <<< 8) + 34'(b1_low_q);
    assign c_product = (34'(c_high_q) <<< 8) + 34'(c_low_q);

    always_ff @(posedge clk) begin
        sum <= a_product + b1_product;
        difference <= c_product - b0_product;
    end

endmodule
