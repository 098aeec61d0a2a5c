VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 101790 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 50220 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank_a fakeram_256x128 + FIXED ( 10368 10800 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_b fakeram_256x128 + FIXED ( 40176 10800 ) N ;
    - u_steer fakeram7_256x32 + FIXED ( 70416 10800 ) FN + HALO 500 500 500 500 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 27540 50220 ) N ;
    - spare_north_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 29160 101790 ) FS ;
    - spare_north_inv_0 INVx1_ASAP7_75t_R + PLACED ( 29376 101790 ) FS ;
    - spare_north_inv_1 INVx1_ASAP7_75t_R + PLACED ( 29592 101790 ) FS ;
END COMPONENTS
PINS 4 ;
    - ing_meta_valid + NET ing_meta_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52176 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 52176 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -800 -50000 ) ( 800 50000 )
        + PLACED ( 52000 52160 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 2160 ) ( 5000 101790 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_en ( u_flop SI ) ( u_flop SE ) + USE SIGNAL ;
    - spare_north_tie_0 ( spare_north_tie_0 L ) ( spare_north_inv_0 A ) + USE SIGNAL ;
    - spare_load ( spare_north_inv_0 Y ) ( u_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
