# ============================================================================
# ltr_eco_rerouted.def : the small block with a listed and an unlisted route
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltr_small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4212 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 78 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - launch DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - hold4 BUFx2_ASAP7_75t_SL + PLACED ( 1890 0 ) N ;
    - hold5 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - hold6 BUFx2_ASAP7_75t_SL + PLACED ( 2430 0 ) N ;
    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( launch CLK ) ( capture CLK ) + USE SIGNAL ;
    - launch_q ( launch QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 918 135 ) ( 1134 135 )
      NEW M1 ( 918 135 ) VIA12
      NEW M1 ( 1134 135 ) VIA12 ;
    - delay1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL
      + ROUTED M2 ( 1242 99 ) ( 1404 99 )
      NEW M1 ( 1242 99 ) VIA12
      NEW M1 ( 1404 99 ) VIA12 ;
    - delay2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - delay3 ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - delay4 ( hold4 Y ) ( hold5 A ) + USE SIGNAL ;
    - delay5 ( hold5 Y ) ( hold6 A ) + USE SIGNAL ;
    - capture_d ( hold6 Y ) ( capture D ) + USE SIGNAL ;
    - capture_q ( capture QN ) ( launch D ) + USE SIGNAL ;
END NETS
END DESIGN
