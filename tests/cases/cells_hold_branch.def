VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caracal_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188460 95310 ) ;
COMPONENTS 13 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 10368 10260 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 10584 10260 ) N ;
    - u_align.g_row\[2\].prev_word\[78\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10908 10260 ) N ;
    - u_align.g_row\[3\].prev_word\[78\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 12258 10260 ) N ;
    - u_hunt.offset_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 13608 10260 ) N ;
    - u_hunt.offset_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 14958 10260 ) N ;
    - u_fifo.write_hold\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 16308 10260 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 10044 10530 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 10314 10530 ) FS ;
    - hold_branch1 HB1xp67_ASAP7_75t_R + PLACED ( 10584 10530 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 10260 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 9936 10260 ) N ;
END COMPONENTS
END DESIGN
