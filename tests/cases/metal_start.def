VERSION 5.8 ;
DESIGN caracal_frm ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_csr.irq_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 1 ;
    - irq_next ( spare_g01_nand2_0 Y ) ( u_csr.irq_reg D ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 4100 * )
      NEW M1 ( 1200 1200 ) VIA12
      NEW M1 ( 4100 1200 ) VIA12 ;
END NETS
END DESIGN
