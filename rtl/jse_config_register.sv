// Host-written configuration register behind its own clock gate

module jse_config_register #(
    parameter int          WIDTH = 16,
    parameter logic [31:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write_en,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] value
);

    logic gate_enable;
    logic gated_clk;

    // The gate also opens during reset, so that the reset value is loaded on
    // clock edges too. A simulation that starts with the reset already low
    // sees no falling edge, and would otherwise keep the power-up value.
    assign gate_enable = write_en | ~rst_n;

    jse_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= RESET_VALUE[WIDTH-1:0];
        end else begin
            value <= write_data;
        end
    end

endmodule
