# ============================================================================
# ltr_top_bare_channel.def : channel without rows, clock pin unbuffered
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27216 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 464 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 15660 N DO 464 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_cluster0 ltr_cluster + FIXED ( 0 4320 ) N + HALO 1080 1080 1080 1080 ;
    - u_cluster1 ltr_cluster + FIXED ( 16200 4320 ) N + HALO 1080 1080 1080 1080 ;
    - u_core_clock_mux.u_ao AO22x2_ASAP7_75t_R + PLACED ( 12960 15660 ) N ;
    - control_buffer BUFx3_ASAP7_75t_SL + PLACED ( 11880 1080 ) N ;
    - reset_buffer BUFx3_ASAP7_75t_SL + FIXED ( 13500 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 5000 10000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 22000 10000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 13044 192 ) N ;
    - phy_ctl_req + NET phy_ctl_req + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 12084 192 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 13644 192 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_core_clock_mux.u_ao A1 ) + USE SIGNAL ;
    - phy_ctl_req ( PIN phy_ctl_req ) ( control_buffer Y ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( reset_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
