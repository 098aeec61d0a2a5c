VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 101790 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank_a fakeram_256x128 ;
    - u_bank_b fakeram_256x128 ;
    - u_flop SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
