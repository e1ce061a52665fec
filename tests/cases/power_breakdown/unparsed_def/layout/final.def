VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 10 ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 10000 10000 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 20000 10000 ) N ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_8 + SOURCE TIMING + PLACED ( 500000 500000 ) N ;
    - hold1 sky130_fd_sc_hd__clkdlybuf4s50_1 + SOURCE TIMING + PLACED ( 300000 300000 ) N ;
    - u_channel0/u_averager/u_line_ram/u_macro case_sram_large + FIXED ( 40000 600000 ) FS ;
    - u_channel0/u_filter/data_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150000 250000 ) N ;
    - u_channel0/u_filter/u_gate/u_cell sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 100000 200000 ) N ;
    - u_channel0/u_spectrum/u_ring_ram/u_macro case_sram_small + FIXED ( 40000 40000 ) N ;
    - u_host/_001_ sky130_fd_sc_hd__nand2_1 + PLACED ( 800000 810000 ) N
    - u_host/g_registers\[0\].state_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 800000 800000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -400 ) ( 400 400 )
        + PLACED ( 999600 900000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_channel0/u_filter/u_gate/u_cell CLK ) ( u_host/g_registers\[0\].state_q CLK )
      ( u_channel0/u_averager/u_line_ram/u_macro clk0 ) ( u_channel0/u_averager/u_line_ram/u_macro clk1 )
      ( u_channel0/u_spectrum/u_ring_ram/u_macro clk0 ) ( u_channel0/u_spectrum/u_ring_ram/u_macro clk1 ) + USE CLOCK
      + ROUTED met3 ( 500000 500000 ) ( 100000 * )
      NEW met3 ( 100000 500000 ) ( * 200000 ) ;
    - gated_clk ( u_channel0/u_filter/u_gate/u_cell GCLK ) ( u_channel0/u_filter/data_q CLK ) + USE CLOCK ;
    - state ( u_host/g_registers\[0\].state_q Q ) ( u_host/_001_ A ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
