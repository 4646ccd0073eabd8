# ============================================================================
# ltr_spare_clocked.def : spare flop on the clock, spare gate driving logic
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltr_spare_clocked ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4212 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 78 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 78 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - launch DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - spare_00_1 NAND2x1_ASAP7_75t_L + FIXED ( 162 270 ) FS ;
    - spare_00_2 SDFHx1_ASAP7_75t_L + FIXED ( 486 270 ) FS ;
    - spare_00_3 INVx2_ASAP7_75t_L + PLACED ( 1836 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( launch CLK ) ( capture CLK ) ( spare_00_2 CLK ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_1 A ) ( spare_00_1 B ) ( spare_00_2 D ) ( spare_00_2 SE ) ( spare_00_2 SI ) ( spare_00_3 A ) + USE SIGNAL ;
    - launch_q ( launch QN ) ( spare_00_3 Y ) ( capture D ) + USE SIGNAL ;
    - capture_q ( capture QN ) ( launch D ) + USE SIGNAL ;
END NETS
END DESIGN
