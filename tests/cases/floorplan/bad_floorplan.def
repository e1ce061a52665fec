# Floorplan check input: a square die, a turned macro at the edge, a receive
# pin on the host edge and flops off the chains
# python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_floorplan.def exits 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2970000 2970000 ) ;
ROW ROW_0 unithd 2760 2720 N DO 6000 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_channel0/u_averager/u_line_ram/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10000 10000 ) E ;
    - u_channel0/u_fifo/write_gray_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 2000000 ) N ;
    - u_host/state_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1600000 2000000 ) N ;
END COMPONENTS
PINS 2 ;
    - rx0_valid + NET rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 2969000 2000000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 1000000 1000 ) N ;
END PINS
NETS 2 ;
    - rx0_valid ( PIN rx0_valid ) ( u_channel0/u_fifo/write_gray_q D ) ;
    - clk ( PIN clk ) ( u_channel0/u_fifo/write_gray_q CLK ) ( u_host/state_q CLK ) ;
END NETS
END DESIGN
