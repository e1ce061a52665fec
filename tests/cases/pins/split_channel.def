# Pin order input: the L of good.def with rx0_clk moved to the notch's right
# edge, so that channel 0 stands on both notch edges.
# python3 scripts/phy_blackbox.py --def tests/cases/pins/split_channel.def exits 1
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
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 41500 34360 ) N ;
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
