// Cell-list check input: approved cells and one SRAM macro, must pass
module good_netlist (
    input  wire a,
    input  wire b,
    output wire y
);

    wire n1;

    sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(n1));
    sky130_fd_sc_hd__buf_2 \u_out[0]  (.A(n1), .X(y));
    sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (.clk0(a));

endmodule
