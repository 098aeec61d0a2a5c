VERSION 5.8 ;
DESIGN rrb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 7 ;
    - u_ram fakeram7_256x32 + FIXED ( 20000 20000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 5400 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 6480 ) FS ;
    - g0 AND2x2_ASAP7_75t_R + PLACED ( 9000 5400 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 2160 5400 ) ( 38000 5400 )
      NEW M5 96 + SHAPE STRIPE ( 6000 2160 ) ( 6000 38000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 2160 6480 ) ( 38000 6480 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( u_ram clk ) + USE CLOCK
      + ROUTED M3 ( 5000 5400 ) ( * 6480 ) ;
    - n0 ( f0 QN ) ( g0 A ) ;
    - n1 ( f1 QN ) ( g0 B ) ;
    - n2 ( g0 Y ) ( f0 D ) ( f1 D ) ;
END NETS
END DESIGN
