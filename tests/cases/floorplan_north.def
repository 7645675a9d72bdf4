VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpi_partition_north ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 90 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 1080 25380 N DO 2000 BY 90 STEP 54 270 ;
ROW ROW_2 asap7sc7p5t 1080 49680 N DO 2000 BY 90 STEP 54 270 ;
ROW ROW_3 asap7sc7p5t 1080 73980 N DO 2000 BY 90 STEP 54 270 ;

COMPONENTS 12 ;
    - u_bank0 fakeram_256x128 + FIXED ( 5000 6000 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank1 fakeram_256x128 + FIXED ( 30000 6000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_read_register INVx1_ASAP7_75t_R + PLACED ( 25000 40000 ) N ;
    - u_edge_buffer INVx1_ASAP7_75t_R + PLACED ( 80000 95000 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 60000 40000 ) N ;
    - u_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
    - u_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 70000 20000 ) N ;
    - u_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;
    - u_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 70000 40000 ) N ;
END COMPONENTS

PINS 37 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M6 ( -500 -500 ) ( 500 500 )
        + FIXED ( 60000 50000 ) N ;
    - fabric_in0_valid + NET fabric_in0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 50000 100000 ) N ;
    - fabric_in0_ready + NET fabric_in0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 51000 100000 ) N ;
    - fabric_in0_data[0] + NET fabric_in0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 52000 100000 ) N ;
    - fabric_in0_data[1] + NET fabric_in0_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 53000 100000 ) N ;
    - fabric_out_valid + NET fabric_out_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 54000 100000 ) N ;
    - fabric_out_ready + NET fabric_out_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 55000 100000 ) N ;
    - fabric_out_data[0] + NET fabric_out_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 56000 100000 ) N ;
    - fabric_out_data[1] + NET fabric_out_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 57000 100000 ) N ;
    - fabric_in1_valid + NET fabric_in1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 58000 100000 ) N ;
    - fabric_in1_ready + NET fabric_in1_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 59000 100000 ) N ;
    - fabric_in1_data[0] + NET fabric_in1_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 60000 100000 ) N ;
    - fabric_in1_data[1] + NET fabric_in1_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 61000 100000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 0 ) N ;
    - clk_shift + NET clk_shift + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 12000 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 14000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 16000 0 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 18000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 22000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 24000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 26000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 28000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 32000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 34000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 36000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 38000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 40000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 42000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 44000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 46000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 48000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 0 ) N ;
    - feed_valid + NET feed_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 52000 0 ) N ;
    - drain_valid + NET drain_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 54000 0 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 56000 0 ) N ;
END PINS

SCANCHAINS 8 ;
    - chain0
      + START PIN scan_in[0]
      + FLOATING u_flop0 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[0] ;
    - chain1
      + START PIN scan_in[1]
      + FLOATING u_flop1 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[1] ;
    - chain2
      + START PIN scan_in[2]
      + FLOATING u_flop2 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[2] ;
    - chain3
      + START PIN scan_in[3]
      + FLOATING u_flop3 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[3] ;
    - chain4
      + START PIN scan_in[4]
      + FLOATING u_flop4 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[4] ;
    - chain5
      + START PIN scan_in[5]
      + FLOATING u_flop5 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[5] ;
    - chain6
      + START PIN scan_in[6]
      + FLOATING u_flop6 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[6] ;
    - chain7
      + START PIN scan_in[7]
      + FLOATING u_flop7 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[7] ;
END SCANCHAINS

END DESIGN
