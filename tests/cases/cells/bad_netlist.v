// Cell-list check input: a nand4_1 and an inv_0 must be reported
// python3 scripts/check_cells.py tests/cases/cells/bad_netlist.v exits 1
module bad_netlist (
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    output wire y
);

    wire n1;
    wire n2;

    sky130_fd_sc_hd__nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
    sky130_fd_sc_hd__inv_0 u_inv (.A(n1), .Y(n2));
    sky130_fd_sc_hd__buf_2 u_buf (.A(n2), .X(y));

endmodule
