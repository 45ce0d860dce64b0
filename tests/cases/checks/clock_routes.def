# ==========================================================================
# clock_routes.def   Routed clock nets for the wire length sum
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 4 ;
    - clk ( PIN clk ) ( c_top A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal2 TAPER ( 5000 1000 ) RECT ( 105 40 135 320 )
      NEW Metal3 ( 5000 1000 ) ( 15000 * ) Via3_YX
      NEW Metal4 ( 15000 1000 ) ( * 4000 ) ( 12000 * 60 )
      NEW Metal2 MASK 1 ( 12000 4000 ) VIRTUAL ( 30000 4000 ) ( 30000 5000 ) ;
    - c_root ( c_top X ) ( c_left A ) ( c_right A ) + USE CLOCK
      + ROUTED Metal3 ( 20000 20000 ) ( 20000 26000 )
      NEW Metal3 ( 20000 20000 ) ( 26000 20000 )
      + WEIGHT 2 ;
    - d ( PIN d ) ( r0 D )
      + ROUTED Metal2 ( 1000 1000 ) ( 90000 1000 ) ;
    - \c_a[0] ( c_left X ) ( r0 CLK ) + USE CLOCK ;
END NETS

END DESIGN
