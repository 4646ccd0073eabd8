# ============================================================================
# ltr_hold_pair.def : hold buffer behind registers of two clocks
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltr_hold_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4212 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 78 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - core_launch DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - rx_launch DFFHQNx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - merge NAND2x1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - core_return INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - fclk_rx + NET fclk_rx + DIRECTION INPUT + USE SIGNAL ;
    - rx_d + NET rx_d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( core_launch CLK ) ( capture CLK ) + USE SIGNAL ;
    - fclk_rx ( PIN fclk_rx ) ( rx_launch CLK ) + USE SIGNAL ;
    - rx_d ( PIN rx_d ) ( rx_launch D ) + USE SIGNAL ;
    - core_q ( core_launch QN ) ( merge A ) + USE SIGNAL ;
    - rx_q ( rx_launch QN ) ( merge B ) + USE SIGNAL ;
    - merged ( merge Y ) ( hold1 A ) + USE SIGNAL ;
    - capture_d ( hold1 Y ) ( capture D ) + USE SIGNAL ;
    - capture_q ( capture QN ) ( core_return A ) + USE SIGNAL ;
    - core_d ( core_return Y ) ( core_launch D ) + USE SIGNAL ;
END NETS
END DESIGN
