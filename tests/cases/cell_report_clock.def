# ============================================================================
# cell_report_clock.def : placed cells, SLVT inverter in the clock tree
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_report_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
- clkinv_0 INVx4_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- clkinv_1 CKINVDCx5p33_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
- reg_b DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
- gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 3240 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
- core_clk ( PIN core_clk ) ( clkinv_0 A ) + USE SIGNAL ;
- clk_mid ( clkinv_0 Y ) ( clkinv_1 A ) + USE CLOCK ;
- clk_leaf ( clkinv_1 Y ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK ;
- q1 ( reg_a QN ) ( gate_0 A ) ( reg_b D ) + USE SIGNAL ;
- y ( PIN y ) ( gate_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
