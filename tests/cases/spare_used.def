VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caracal_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - u_csr.rev_sel_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3240 1620 ) N ;
    - u_csr.rev_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4860 1620 ) N ;
    - u_csr.done_inv INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6480 2160 ) N ;
    - u_csr.ack_and AND2x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 7020 2160 ) N ;
    - u_oh.rev_bit_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 44280 1890 ) FS ;
    - u_oh.bei_and AND2x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 45360 1620 ) N ;
    - u_oh.bdi_buf BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 46440 2430 ) FS ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 4320 2430 ) FS ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 4590 2430 ) FS ;
    - spare_g02_inv_0 INVx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 4860 2430 ) FS ;
    - spare_g02_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 5130 2430 ) FS ;
    - spare_g02_nand2_1 NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 5400 2430 ) FS ;
    - spare_g02_dff_0 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 4320 2700 ) N ;
    - spare_g03_tielo TIELOx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 44820 2700 ) N ;
    - spare_g03_tiehi TIEHIx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 45090 2700 ) N ;
    - spare_g03_nor2_0 NOR2xp33_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 45360 2700 ) N ;
    - spare_g03_buf_0 BUFx2_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 45630 2700 ) N ;
    - spare_g03_dffr_0 DFFASRHQNx1_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 44820 2970 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8100 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 47520 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 1200 ) N ;
END PINS
NETS 12 ;
    - reg_clk ( PIN reg_clk ) ( u_csr.rev_sel_reg CLK ) ( u_csr.rev_reg CLK ) ( u_oh.rev_bit_reg CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - u_csr.rev_sel ( u_csr.rev_sel_reg QN ) ( u_csr.ack_and A )
      ( spare_g02_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 3500 1700 ) ( 5200 * ) ;
    - u_csr.rev_next ( spare_g02_nand2_0 Y ) ( u_csr.rev_reg D ) + USE SIGNAL
      + ROUTED M2 ( 5200 2500 ) ( * 1700 ) ;
    - u_csr.done_n ( spare_g02_dff_0 QN ) ( u_csr.done_inv A ) + USE SIGNAL
      + ROUTED M2 ( 4500 2800 ) ( 6500 * ) ;
    - spare_g02_lo ( spare_g02_tielo L ) ( spare_g02_inv_0 A ) ( spare_g02_nand2_0 A ) ( spare_g02_nand2_1 A )
      ( spare_g02_nand2_1 B ) ( spare_g02_dff_0 D ) ( spare_g02_dff_0 CLK ) ( spare_g03_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 4400 2500 ) ( 5500 * ) ;
    - spare_g02_hi ( spare_g02_tiehi H ) + USE SIGNAL ;
    - spare_g02_inv_0_y ( spare_g02_inv_0 Y ) + USE SIGNAL ;
    - spare_g03_lo ( spare_g03_tielo L ) ( spare_g03_nor2_0 A ) ( spare_g03_dffr_0 D ) ( spare_g03_dffr_0 CLK )
      + USE SIGNAL
      + ROUTED M2 ( 44900 2800 ) ( 45500 * ) ;
    - spare_g03_hi ( spare_g03_tiehi H ) ( spare_g03_buf_0 A ) ( spare_g03_dffr_0 RESETN ) ( spare_g03_dffr_0 SETN )
      ( u_oh.rev_bit_reg D ) + USE SIGNAL
      + ROUTED M2 ( 45100 2800 ) ( * 2000 ) ;
    - u_oh.rev_bit ( u_oh.rev_bit_reg QN ) ( u_oh.bei_and A ) + USE SIGNAL ;
    - u_oh.bdi ( u_oh.bei_and Y ) ( u_oh.bdi_buf A ) + USE SIGNAL ;
    - u_csr.done ( u_csr.done_inv Y ) ( u_csr.ack_and B ) + USE SIGNAL ;
END NETS
END DESIGN
