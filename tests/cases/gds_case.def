VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 42 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - inverter sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - buffer sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - middle ( inverter Y ) ( buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 5970 5670 ) ( 9980 * ) ( * 5880 )
      NEW Metal1 ( 5970 5670 ) Via1_XY
      NEW Metal1 ( 9980 5880 ) Via1_XY ;
END NETS
END DESIGN
