# A placed slice that breaks its floorplan and scan targets. Lane pin lane_valid[0]
# lies on the north edge, u_sram[3] is not mirrored, one flop was not swapped for a
# scan flop, one buffer sits in the halo of u_sram[4], and the grid has no straps.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194000 72000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3572 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 3572 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 540 71010 FS DO 3572 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_sram\[0\].u_macro fakeram_256x64 + FIXED ( 13668 29280 ) FN ;
    - u_sram\[1\].u_macro fakeram_256x64 + FIXED ( 59108 29280 ) FN ;
    - u_sram\[2\].u_macro fakeram_256x64 + FIXED ( 104548 29280 ) FN ;
    - u_sram\[3\].u_macro fakeram_256x64 + FIXED ( 149988 29280 ) N ;
    - u_sram\[4\].u_macro fakeram_256x64 + FIXED ( 40388 29280 ) N ;
    - u_sram\[5\].u_macro fakeram_256x64 + FIXED ( 85828 29280 ) N ;
    - u_sram\[6\].u_macro fakeram_256x64 + FIXED ( 131268 29280 ) N ;
    - u_sram\[7\].u_macro fakeram_256x64 + FIXED ( 176708 29280 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - u_rec_skid.main_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 97200 1080 ) N ;
    - u_rec_skid.spare_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 98280 1080 ) N ;
    - scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 96120 1080 ) N ;
    - hold_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 71958 ) N ;
    - lane_valid[1] + NET lane_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62364 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 97020 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150516 42 ) N ;
END PINS
NETS 2 ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( scan_enable_buffer Y ) ( u_rec_skid.main_valid$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
