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
COMPONENTS 10 ;
    - u_csr.rev_sel_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3240 1620 ) N ;
    - u_csr.rev_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4860 1620 ) N ;
    - u_csr.done_inv INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6480 2160 ) N ;
    - u_csr.ack_and AND2x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 7020 2160 ) N ;
    - u_oh.rev_bit_reg DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 44280 1890 ) FS ;
    - u_oh.bei_and AND2x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 45360 1620 ) N ;
    - u_oh.bdi_buf BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 46440 2430 ) FS ;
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
NETS 5 ;
    - reg_clk ( PIN reg_clk ) ( u_csr.rev_sel_reg CLK ) ( u_csr.rev_reg CLK ) ( u_oh.rev_bit_reg CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M3 ( 2000 1200 ) ( * 2400 ) ;
    - u_csr.rev_sel ( u_csr.rev_sel_reg QN ) ( u_csr.ack_and A ) + USE SIGNAL
      + ROUTED M2 ( 3500 1700 ) ( 5200 * ) ;
    - u_oh.rev_bit ( u_oh.rev_bit_reg QN ) ( u_oh.bei_and A ) + USE SIGNAL ;
    - u_oh.bdi ( u_oh.bei_and Y ) ( u_oh.bdi_buf A ) + USE SIGNAL ;
    - u_csr.done ( u_csr.done_inv Y ) ( u_csr.ack_and B ) + USE SIGNAL ;
END NETS
END DESIGN
