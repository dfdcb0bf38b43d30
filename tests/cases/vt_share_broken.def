VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 13 ;
    - u_ram fakeram_32x46 + FIXED ( 0 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_ctrl.state_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_ctrl.state_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_ctrl.U1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_ctrl.U2 NOR2xp33_ASAP7_75t_SL + PLACED ( 3672 0 ) N ;
    - u_ctrl.U3 INVx2_ASAP7_75t_SL
      + PLACED ( 4104 0 ) N ;
    - u_ctrl.U4 AO22x1_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - u_ctrl.U5 BUFx4_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - u_ctrl.U6 OAI21xp5_ASAP7_75t_L + PLACED ( 6264 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6696 0 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6912 0 ) N ;
    - u_ctrl.U7 XOR2xp5_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
END COMPONENTS
END DESIGN
