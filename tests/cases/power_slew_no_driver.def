VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caracal_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188460 95310 ) ;
COMPONENTS 4 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 16000 10260 ) N ;
    - load_slew1 BUFx4_ASAP7_75t_R + PLACED ( 14000 10530 ) FS ;
    - load_slew2 BUFx4_ASAP7_75t_R + PLACED ( 14648 10530 ) FS ;
END COMPONENTS
NETS 4 ;
    - select ( u_flop QN ) ( load_slew2 A ) ;
    - select_far ( load_slew2 Y ) ( u_and A ) ;
    - floating ( load_slew1 A ) ;
    - floating_far ( load_slew1 Y ) ( u_and B ) ;
END NETS
END DESIGN
