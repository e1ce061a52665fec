# Pin order input: an L of 100 by 100 um with a 40 by 50 um notch at the
# lower left, a receive pin on each notch edge (0.5 um inside it), a host pin
# on the right edge and a supply pin at a met5 strap's end.
# python3 scripts/pin_order.py --def tests/cases/pins/good.def passes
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
END PINS
END DESIGN
