# ============================================================================
# vt_share_unknown.def : a master of no known flavour
# ============================================================================
VERSION 5.8 ;
DESIGN unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 14 ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u3 BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u4 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u5 INVx1_ASAP7_75t + PLACED ( 4000 0 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u7 INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u8 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u9 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u10\[0\] BUFx2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - u11 fakeram_256x128 + FIXED ( 0 2000 ) N ;
    - fill_1 FILLER_ASAP7_75t_SL + PLACED ( 0 1000 ) N ;
    - fill_2 FILLER_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
END COMPONENTS
END DESIGN
