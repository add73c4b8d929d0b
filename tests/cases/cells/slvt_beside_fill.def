# ============================================================================
# slvt_beside_fill.def  SLVT logic over the cap once fill is left out
# ============================================================================

VERSION 5.8 ;
DESIGN slvt_beside_fill ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 30 ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_and2 AND2x2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_aoi0 AO222x2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_aoi1 AO222x2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
    - u_tap2 TAPCELL_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - u_tap3 TAPCELL_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - u_tap4 TAPCELL_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
    - u_fill0 FILLER_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u_fill1 FILLER_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - u_fill2 FILLER_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_fill3 FILLER_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_fill4 FILLER_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_fill5 FILLER_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_fill6 FILLER_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_fill7 FILLER_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - u_fill8 FILLER_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_fill9 FILLER_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_fill10 FILLER_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - u_fill11 FILLER_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - u_fill12 FILLER_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_fill13 FILLER_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
    - u_fill14 FILLER_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
END COMPONENTS
END DESIGN
