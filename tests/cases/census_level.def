VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census_level ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 17 ;
    - _01_ INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _06_ TIELOx1_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - u_a.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_b.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_bank.u_ram fakeram_16x8 + FIXED ( 8000 3000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 200 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1350 ) N ;
    - load_slew3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1620 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3500 1620 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1200 1350 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1080 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3300 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 1080 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5100 1080 ) N ;
    - TAP_TAPCELL_ROW_0_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 100 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1080 ) N ;
    - PHY_EDGE_ROW_0_Right_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 19892 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0_clk Y ) ( u_a.q$_DFF_P_ CLK ) ( u_b.q$_DFF_P_ CLK ) ( u_bank.u_ram clk ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold5 A ) + USE SIGNAL ;
    - net5 ( hold5 Y ) ( u_a.q$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_a.q$_DFF_P_ SI ) + USE SIGNAL ;
    - _03_ ( u_a.q$_DFF_P_ QN ) ( _01_ A ) ( hold6 A ) + USE SIGNAL ;
    - net6 ( hold6 Y ) ( hold7 A ) + USE SIGNAL ;
    - net7 ( hold7 Y ) ( u_b.q$_DFF_P_ SI ) + USE SIGNAL ;
    - _04_ ( _01_ Y ) ( rebuffer4 A ) ( load_slew3 A ) + USE SIGNAL ;
    - _05_ ( rebuffer4 Y ) ( u_b.q$_DFF_P_ D ) ( load_slew3 Y ) ( u_bank.u_ram addr_in ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_b.q$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
