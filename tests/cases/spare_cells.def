VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caracal_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 6480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1400 BY 1 STEP 54 0 ;
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 30800 1080 ) ( 34800 5400 ) ;
END BLOCKAGES
COMPONENTS 33 ;
    - u_csr.access_addr_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3240 1620 ) N ;
    - u_csr.rdata_mux NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 2160 ) N ;
    - u_csr.ack_inv INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4860 1620 ) N ;
    - u_csr/decode_nor NOR2xp33_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 5940 2700 ) N ;
    - u_oh.bip_xor XOR2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 60480 1890 ) FS ;
    - u_oh.bip_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 61560 2430 ) FS ;
    - u_oh.bei_and AND2x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 62640 1620 ) N ;
    - u_oh.bdi_buf BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 63720 2970 ) FS ;
    - u_hunt.match_nor NOR2xp33_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 29160 4320 ) N ;
    - u_hunt.offset_inv INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 30240 4590 ) FS ;
    - u_hunt.offset_reg\[0\] DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 35640 4860 ) N ;
    - u_hunt.offset_reg\[1\] DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 36180 4860 ) N ;
    - u_hunt.offset_reg\[2\] DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 36720 4860 ) N ;
    - rebuffer12 BUFx4_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 29700 3780 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 3780 1890 ) FS ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 4050 1890 ) FS ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 4320 1890 ) FS ;
    - spare_g00_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 4590 1890 ) FS ;
    - spare_g00_xor2_0 XOR2xp5_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 5130 1890 ) FS ;
    - spare_g00_dff_0 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 3780 2160 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 61020 2160 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 61290 2160 ) N ;
    - spare_g01_nand2_0 NAND2xp5_ASAP7_75t_SL + SOURCE NETLIST + FIXED ( 61560 2160 ) N ;
    - spare_g01_nor2_0 NAND2xp33_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 62100 2160 ) N ;
    - spare_g01_dffr_0 DFFASRHQNx1_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 61020 1890 ) FS ;
    - spare_g12_tielo TIELOx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 29700 4320 ) N ;
    - spare_g12_tiehi TIEHIx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 29970 4320 ) N ;
    - spare_g12_aoi22_0 AOI22xp5_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 30240 4320 ) N ;
    - spare_g12_oai22_0 OAI22xp5_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 30780 4320 ) N ;
    - spare_g12_buf_0 BUFx2_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 29700 4050 ) FS ;
    - spare_g12_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 31320 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 1200 0 ) N ;
END PINS
NETS 11 ;
    - reg_req ( PIN reg_req ) ( u_csr.access_addr_reg D ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - spare_g00_lo ( spare_g00_tielo L ) ( spare_g00_inv_0 A ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B )
      ( spare_g00_xor2_0 B ) ( spare_g00_dff_0 D ) ( spare_g00_dff_0 CLK ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - spare_g00_hi ( spare_g00_tiehi H ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - spare_g00_inv_0_y ( spare_g00_inv_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - u_csr.rdata ( u_csr.rdata_mux Y ) ( spare_g00_xor2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - u_csr.rdata_fixed ( spare_g00_xor2_0 Y ) ( u_csr.ack_inv A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - spare_g01_lo ( spare_g01_tielo L ) ( spare_g01_nand2_0 A ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_dffr_0 D ) ( spare_g01_dffr_0 CLK ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - spare_g01_hi ( spare_g01_tiehi H ) ( spare_g01_nand2_0 B ) ( spare_g01_dffr_0 RESETN ) ( spare_g01_dffr_0 SETN ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - spare_g12_lo ( spare_g12_tielo L ) ( spare_g12_aoi22_0 A1 ) ( spare_g12_aoi22_0 A2 ) ( spare_g12_aoi22_0 B1 ) ( spare_g12_aoi22_0 B2 ) ( spare_g12_oai22_0 A1 ) ( spare_g12_oai22_0 A2 ) ( spare_g12_oai22_0 B1 ) ( spare_g12_oai22_0 B2 ) ( spare_g12_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - spare_g12_hi ( spare_g12_tiehi H ) ( spare_g12_nand2_0 A ) ( spare_g12_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - u_oh.bip ( u_oh.bip_xor Y ) ( u_oh.bip_reg D ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
END NETS
END DESIGN
