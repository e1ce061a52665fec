// Core clock of the wrapper proof, one phase a solver step
module sram_wrapper_clock (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule
