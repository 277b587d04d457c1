VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vis_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - FILLER_0_30 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 0 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - _100_ XOR2xp5_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - _101_ AND2x2_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - gen_lane\[0\].alu.sum\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - issue.slot_vd\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 2160 0 ) N ;
    - spare_g0_ao22 AO22x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 6426 1080 ) N ;
    - spare_g0_buf BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 6156 1080 ) N ;
    - spare_g0_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 6912 1080 ) N ;
    - spare_g0_inv INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5994 1080 ) N ;
    - spare_g0_nand2 NAND2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5562 1080 ) N ;
    - spare_g0_nor2 NOR2xp33_ASAP7_75t_R + SOURCE DIST + PLACED ( 5778 1080 ) N ;
    - spare_g0_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
    - wire_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1404 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 864 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1836 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 540 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10800 540 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10800 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10800 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 10800 540 ) ;
END SPECIALNETS
NETS 14 ;
    - _000_ ( issue.slot_vd\[0\]$_DFF_P_ QN ) ( _100_ A ) ( gen_lane\[0\].alu.sum\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 3429 135 ) ( 4509 * )
      NEW M2 ( 1233 405 ) ( 3429 * )
      NEW M1 ( 3429 135 ) VIA12
      NEW M1 ( 1233 405 ) VIA12 ;
    - _001_ ( _100_ Y ) ( _101_ A ) ( spare_g0_nand2 A ) + USE SIGNAL ;
    - _002_ ( _101_ Y ) + USE SIGNAL ;
    - _003_ ( wire_1 Y ) ( gen_lane\[0\].alu.sum\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _004_ ( gen_lane\[0\].alu.sum\[0\]$_DFF_P_ QN ) ( _100_ B ) ( spare_g0_flop SI ) + USE SIGNAL
      + ROUTED M3 ( 5661 135 ) ( * 1215 ) NEW M2 ( 5661 1215 ) ( 7047 * ) ;
    - clk ( PIN clk ) ( issue.slot_vd\[0\]$_DFF_P_ CLK ) ( gen_lane\[0\].alu.sum\[0\]$_DFF_P_ CLK )
      ( spare_g0_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 0 1404 ) ( 7020 * )
      NEW M3 ( 2268 135 ) ( * 1404 )
      NEW M3 ( 4428 135 ) ( * 1404 )
      NEW M3 ( 7020 1404 ) ( * 1215 ) ;
    - eco_valid ( spare_g0_inv Y ) ( wire_1 A ) + USE SIGNAL ;
    - eco_valid_n ( spare_g0_nand2 Y ) ( spare_g0_inv A ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( _101_ B ) ( issue.slot_vd\[0\]$_DFF_P_ D ) ( spare_g0_nand2 B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( issue.slot_vd\[0\]$_DFF_P_ SE ) ( gen_lane\[0\].alu.sum\[0\]$_DFF_P_ SE ) ( spare_g0_flop SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( issue.slot_vd\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out\[0\] ) ( spare_g0_flop QN ) + USE SIGNAL ;
    - spare_g0_nor2_y ( spare_g0_nor2 Y ) + USE SIGNAL ;
    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_nor2 A ) ( spare_g0_nor2 B )
      ( spare_g0_buf A ) ( spare_g0_ao22 A1 ) ( spare_g0_ao22 A2 ) ( spare_g0_ao22 B1 ) ( spare_g0_ao22 B2 )
      ( spare_g0_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
