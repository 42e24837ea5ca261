# ==============================================================================
# placed.def
# Placed excerpt with a halo intruder, unmirrored pair, misplaced pin
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orizaba_vmf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1770 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_main_zoom.g_line\[0\].g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - u_main_zoom.g_line\[0\].g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 30024 2160 ) N ;
    - u_blender.u_inv INVx1_ASAP7_75t_R + PLACED ( 19980 10260 ) N ;
    - u_ring_node.state_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 60012 100170 ) N ;
    - u_frame_control.state_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 70038 100170 ) N ;
END COMPONENTS
PINS 5 ;
    - m_axi_arid[0] + NET m_axi_arid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 60012 ) W ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70020 ) E ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40020 119958 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50100 42 ) N ;
END PINS
NETS 5 ;
    - clk_ring ( PIN clk_ring ) ( u_ring_node.state_q_reg CLK ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_frame_control.state_q_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring_node.state_q_reg SI ) + USE SIGNAL ;
    - n1 ( u_ring_node.state_q_reg QN ) ( u_frame_control.state_q_reg SI ) ( u_blender.u_inv A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_frame_control.state_q_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
