VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59940 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 47 ;
    - FILLER_1_38 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2052 270 ) FS ;
    - FILLER_1_79 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4266 270 ) FS ;
    - FILLER_2_85 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 4590 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 810 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1350 ) FS ;
    - _101_ NAND2xp5_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 5400 270 ) FS ;
    - _103_ AO21x1_ASAP7_75t_L + PLACED ( 8100 540 ) N ;
    - _104_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - _105_ BUFx2_ASAP7_75t_L + PLACED ( 13500 810 ) FS ;
    - _106_ NAND2xp5_ASAP7_75t_L + PLACED ( 20250 270 ) FS ;
    - _107_ INVx1_ASAP7_75t_L + PLACED ( 24300 1080 ) N ;
    - _108_ AO21x1_ASAP7_75t_L + PLACED ( 27000 1350 ) FS ;
    - _109_ SDFHx1_ASAP7_75t_L + PLACED ( 29700 540 ) N ;
    - _110_ BUFx2_ASAP7_75t_L + PLACED ( 33480 0 ) N ;
    - _111_ INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - _112_ NAND2xp5_ASAP7_75t_L + PLACED ( 16200 1350 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 24300 0 ) N ;
    - clock_gate_0 ICGx1_ASAP7_75t_L + PLACED ( 21600 810 ) FS ;
    - hold20 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6480 1350 ) FS ;
    - output_buffer_0 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 34560 1350 ) FS ;
    - scan_en_buffer BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8100 1080 ) N ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - spare_g000_and2 AND2x2_ASAP7_75t_L + FIXED ( 2160 540 ) N ;
    - spare_g000_ao221 AO221x1_ASAP7_75t_L + FIXED ( 2916 540 ) N ;
    - spare_g000_ao32 AO32x1_ASAP7_75t_L + FIXED ( 2484 540 ) N ;
    - spare_g000_buf BUFx2_ASAP7_75t_L + FIXED ( 3996 270 ) FS ;
    - spare_g000_flop SDFHx1_ASAP7_75t_L + FIXED ( 2160 270 ) FS ;
    - spare_g000_inv0 INVx1_ASAP7_75t_L + FIXED ( 3510 270 ) FS ;
    - spare_g000_inv1 INVx1_ASAP7_75t_L + FIXED ( 3672 270 ) FS ;
    - spare_g000_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 4050 540 ) N ;
    - spare_g000_tie TIELOx1_ASAP7_75t_L + FIXED ( 3834 270 ) FS ;
    - spare_g000_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 3456 540 ) N ;
    - spare_g001_and2 AND2x2_ASAP7_75t_L + FIXED ( 16200 1080 ) N ;
    - spare_g001_ao221 AO221x1_ASAP7_75t_L + FIXED ( 16956 1080 ) N ;
    - spare_g001_ao32 AO32x1_ASAP7_75t_L + FIXED ( 16524 1080 ) N ;
    - spare_g001_buf BUFx2_ASAP7_75t_L + FIXED ( 18036 810 ) FS ;
    - spare_g001_flop SDFHx1_ASAP7_75t_L + FIXED ( 16200 810 ) FS ;
    - spare_g001_inv0 INVx1_ASAP7_75t_L + FIXED ( 17550 810 ) FS ;
    - spare_g001_inv1 INVx1_ASAP7_75t_L + FIXED ( 17712 810 ) FS ;
    - spare_g001_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 18090 1080 ) N ;
    - spare_g001_tie TIELOx1_ASAP7_75t_L + FIXED ( 17874 810 ) FS ;
    - spare_g001_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 17496 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 30012 1596 ) N ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 144 ) N ;
    - out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 0 12 )
        + PLACED ( 59940 144 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 1296 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 1512 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SCAN
      + PORT
        + LAYER M4 ( -24 -12 ) ( 0 12 )
        + PLACED ( 59940 1512 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 25 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( _104_ CLK ) ( _109_ CLK ) ( spare_g000_flop CLK ) ( clock_gate_0 CLK ) + USE CLOCK ;
    - clock_gated_0 ( clock_gate_0 GCLK ) ( spare_g001_flop CLK ) + USE CLOCK ;
    - in0 ( PIN in0 ) ( _101_ A ) ( _101_ B ) ( clock_gate_0 ENA ) + USE SIGNAL ;
    - n1 ( _101_ Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 648 135 ) ( 5481 * ) VIA12
      NEW M1 ( 5481 135 ) ( * 405 ) ;
    - n2 ( _102_ Y ) ( _103_ A1 ) ( _103_ A2 ) ( _103_ B ) + USE SIGNAL ;
    - n3 ( _103_ Y ) ( _104_ D ) + USE SIGNAL ;
    - n4 ( _104_ QN ) ( _105_ A ) + USE SIGNAL ;
    - n5 ( _105_ Y ) ( _106_ A ) ( _106_ B ) ( _111_ A ) ( _112_ A ) ( _112_ B ) + USE SIGNAL ;
    - n6 ( _106_ Y ) ( spare_g000_inv0 A ) ( spare_g000_flop D ) + USE SIGNAL ;
    - n6_patched ( spare_g000_inv0 Y ) ( _107_ A ) + USE SIGNAL ;
    - n7 ( _107_ Y ) ( _108_ A1 ) ( _108_ A2 ) ( _108_ B ) + USE SIGNAL ;
    - n8 ( _108_ Y ) ( _109_ D ) + USE SIGNAL ;
    - n9 ( _109_ QN ) ( _110_ A ) ( spare_g001_flop SI ) + USE SIGNAL ;
    - net20 ( hold20 Y ) ( _109_ SI ) + USE SIGNAL ;
    - out0 ( _110_ Y ) ( PIN out0 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_buffer Y ) ( _109_ SE ) ( spare_g000_flop SE ) ( spare_g001_flop SE ) ( clock_gate_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_buffered_0 ( scan_in_buffer_0 Y ) ( spare_g000_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( output_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_g000_flop_scan_qn ( spare_g000_flop QN ) ( hold20 A ) + USE SIGNAL ;
    - spare_g001_flop_scan_qn ( spare_g001_flop QN ) ( output_buffer_0 A ) + USE SIGNAL ;
    - spare_g000_low ( spare_g000_inv1 A )
      ( spare_g000_tie L ) ( spare_g000_buf A ) ( spare_g000_and2 A ) ( spare_g000_and2 B ) ( spare_g000_ao32 A1 ) ( spare_g000_ao32 A2 )
      ( spare_g000_ao32 A3 ) ( spare_g000_ao32 B1 ) ( spare_g000_ao32 B2 ) ( spare_g000_ao221 A1 ) ( spare_g000_ao221 A2 ) ( spare_g000_ao221 B1 )
      ( spare_g000_ao221 B2 ) ( spare_g000_ao221 C ) ( spare_g000_xor2 A ) ( spare_g000_xor2 B ) ( spare_g000_oai22 A1 ) ( spare_g000_oai22 A2 )
      ( spare_g000_oai22 B1 ) ( spare_g000_oai22 B2 ) + USE SIGNAL ;
    - spare_g001_low ( spare_g001_flop D ) ( spare_g001_inv0 A ) ( spare_g001_inv1 A )
      ( spare_g001_tie L ) ( spare_g001_buf A ) ( spare_g001_and2 A ) ( spare_g001_and2 B ) ( spare_g001_ao32 A1 ) ( spare_g001_ao32 A2 )
      ( spare_g001_ao32 A3 ) ( spare_g001_ao32 B1 ) ( spare_g001_ao32 B2 ) ( spare_g001_ao221 A1 ) ( spare_g001_ao221 A2 ) ( spare_g001_ao221 B1 )
      ( spare_g001_ao221 B2 ) ( spare_g001_ao221 C ) ( spare_g001_xor2 A ) ( spare_g001_xor2 B ) ( spare_g001_oai22 A1 ) ( spare_g001_oai22 A2 )
      ( spare_g001_oai22 B1 ) ( spare_g001_oai22 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
