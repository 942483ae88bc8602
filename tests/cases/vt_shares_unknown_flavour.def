VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_shares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;

COMPONENTS 7 ;
- u_lvt BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_rvt BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- u_slvt INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- u_sram BUFx2_ASAP7_75t_SRAM + PLACED ( 1620 0 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- u_decap DECAPx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
- u_fill FILLER_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS

END DESIGN
