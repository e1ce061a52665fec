# Pin order input: good.def cut off inside its PINS section.
# python3 scripts/pin_order.py --def tests/cases/pins/truncated.def exits 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 40000 0 ) ( 40000 50000 ) ( 0 50000 ) ( 0 100000 ) ( 100000 100000 ) ( 100000 0 ) ;
PINS 5 ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 95000 20000 ) N ;
    - rx0_valid + NET rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 20010 51500 ) N ;
    - rx0_clk + NET rx0_clk + DIRECTION INPUT + USE SIGNAL
