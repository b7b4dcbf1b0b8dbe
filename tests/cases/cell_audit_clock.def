VERSION 5.8 ;
DESIGN audit_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clkbuf_1_0__f_clk BUFx4_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - clock_delay_0 BUFx4_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u3 SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
