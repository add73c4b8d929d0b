# ============================================================================
# slvt_heavy.def  Placement with half of its cells in SLVT
# ============================================================================

VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 4 ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
