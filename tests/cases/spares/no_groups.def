# ============================================================================
# no_groups.def : logic cells with no spare group
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_groups ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
- TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 9990 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 10260 ) FS ;
- FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4482 9990 ) N ;
- u_ram test_ram + FIXED ( 28080 2160 ) N ;
- u_core/and_0 AND2x2_ASAP7_75t_R + PLACED ( 12960 8100 ) N ;
- u_core/count_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 14040 12150 ) FS ;
- u_core/inv_3 INVx1_ASAP7_75t_R + PLACED ( 21600 9450 ) E ;
- u_core/nand_7 NAND2xp5_ASAP7_75t_R
    + SOURCE TIMING + WEIGHT 1
    + PLACED ( 7020 11340 ) N ;
- u_core/spare_bit_reg SDFHx1_ASAP7_75t_R + PLACED ( 16200 9990 ) N ;
- u_core/tie_low TIELOx1_ASAP7_75t_R + PLACED ( 4320 9990 ) N ;
END COMPONENTS
END DESIGN
