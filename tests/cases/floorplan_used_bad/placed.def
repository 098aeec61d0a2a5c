VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 101790 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 27540 101790 ) FS ;
    - spare_north_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 29160 101790 ) FS ;
    - spare_north_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 29376 101790 ) FS ;
    - spare_north_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 30888 101790 ) FS ;
    - spare_north_inv_0 INVx1_ASAP7_75t_R + PLACED ( 32400 101790 ) FS ;
    - spare_north_inv_1 INVx1_ASAP7_75t_R + PLACED ( 32562 101790 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 52176 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 34000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( spare_north_flop_0 CLK ) ( spare_north_flop_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop SE ) ( spare_north_flop_0 SE ) ( spare_north_flop_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - u_flop_qn ( u_flop QN ) ( spare_north_flop_0 SI ) + USE SIGNAL ;
    - used_qn ( spare_north_flop_0 QN ) ( spare_north_flop_1 SI ) ( spare_north_inv_0 A ) + USE SIGNAL ;
    - scan_out[0] ( spare_north_flop_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - used_d ( spare_north_inv_0 Y ) ( spare_north_flop_0 D ) + USE SIGNAL ;
    - unlisted_d ( spare_north_inv_1 Y ) ( u_flop D ) ( spare_north_flop_1 D ) + USE SIGNAL ;
    - spare_north_tie_0_net ( spare_north_tie_0 L ) ( spare_north_inv_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
