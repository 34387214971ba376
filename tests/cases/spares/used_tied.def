# ============================================================================
# used_tied.def : a joined spare keeps one input on its tie net
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN used_tied ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 22 ;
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
- spare_g000_tie TIELOx1_ASAP7_75t_R + PLACED ( 9072 9990 ) N ;
- spare_g000_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9234 9990 ) N ;
- spare_g000_nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 9072 10260 ) FS ;
- spare_g000_nand1 NAND2xp5_ASAP7_75t_R + PLACED ( 9288 10260 ) FS ;
- spare_g000_inv0 INVx1_ASAP7_75t_R + PLACED ( 9504 10260 ) FS ;
- spare_g000_inv1 INVx1_ASAP7_75t_R + PLACED ( 9666 10260 ) FS ;
- spare_g001_tie TIELOx1_ASAP7_75t_R + PLACED ( 19872 9990 ) N ;
- spare_g001_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 9990 ) N ;
- spare_g001_nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 19872 10260 ) FS ;
- spare_g001_nand1 NAND2xp5_ASAP7_75t_R + PLACED ( 20088 10260 ) FS ;
- spare_g001_inv0 INVx1_ASAP7_75t_R + PLACED ( 20304 10260 ) FS ;
- spare_g001_inv1 INVx1_ASAP7_75t_R + PLACED ( 20466 10260 ) FS ;
END COMPONENTS
NETS 6 ;
- spare_g000_low ( spare_g000_tie L ) ( spare_g000_nand0 B ) ( spare_g000_nand1 A ) ( spare_g000_nand1 B ) ( spare_g000_inv0 A ) ( spare_g000_inv1 A ) + USE SIGNAL ;
- spare_g001_low ( spare_g001_tie L ) ( spare_g001_flop0 D ) ( spare_g001_nand0 A ) ( spare_g001_nand0 B ) ( spare_g001_nand1 A ) ( spare_g001_nand1 B ) ( spare_g001_inv0 A ) ( spare_g001_inv1 A ) + USE SIGNAL ;
- eco_net_0 ( u_core/and_0 Y ) ( spare_g000_nand0 A ) + USE SIGNAL ;
- eco_net_1 ( u_core/inv_3 Y ) + USE SIGNAL ;
- eco_net_2 ( spare_g000_nand0 Y ) ( spare_g000_flop0 D ) + USE SIGNAL ;
- spare_g000_flop0_scan_q ( spare_g000_flop0 QN ) ( u_core/count_reg\[0\] SI ) + USE SIGNAL ;
END NETS
END DESIGN
