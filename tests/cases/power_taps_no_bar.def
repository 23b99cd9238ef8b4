VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rauma_src ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3890400 2650400 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1925040 -7000 ) ( 1925040 7000 )
        + FIXED ( 1945200 2633200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1925040 -7000 ) ( 1925040 7000 )
        + FIXED ( 1945200 16580 ) N
      + PORT
        + LAYER TopMetal1 ( -1925040 -7000 ) ( 1925040 7000 )
        + FIXED ( 1945200 2617200 ) N ;
END PINS
END DESIGN
