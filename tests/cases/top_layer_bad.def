VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - A + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 5000 5000 ) N ;
END PINS
NETS 3 ;
    - a ( PIN A ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 5000 ) ( * 9000 ) Via2_YX ( 9000 * ) ;
    - b ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal5 ( 1000 1000 ) TopVia1EWNS ( * 3000 )
      NEW TopMetal1 ( 1000 3000 ) ( 8000 * ) ;
    - clk ( u1 CLK ) + USE CLOCK
      + ROUTED Metal4 ( 2000 2000 ) ( * 4000 ) ;
END NETS
END DESIGN
