# Pin order input: the L of good.def with one more pin, host_out_valid, in
# the middle of the block and on no edge of the outline.
# python3 scripts/pin_order.py --def tests/cases/pins/off_edge.def exits 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 40000 0 ) ( 40000 50000 ) ( 0 50000 ) ( 0 100000 ) ( 100000 100000 ) ( 100000 0 ) ;
PINS 6 ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 95000 20000 ) N ;
    - rx0_valid + NET rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 20010 51500 ) N ;
    - rx0_clk + NET rx0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 10810 51500 ) N ;
    - rx1_valid + NET rx1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 41500 25160 ) N ;
    - host_in_valid + NET host_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 99000 75140 ) N ;
    - host_out_valid + NET host_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 70000 70000 ) N ;
END PINS
END DESIGN
