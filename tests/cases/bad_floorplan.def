# Bad floorplan case for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coosa_brc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 37730 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_snap0 fakeregfile_64x64 + FIXED ( 2000 10000 ) N + HALO 5000 5000 5000 5000 ;
    - u_snap1 fakeregfile_64x64 + FIXED ( 12000 10000 ) FS + HALO 5000 5000 5000 5000 ;
    - u_snap2 fakeregfile_64x64 + FIXED ( 21000 10000 ) FN ;
    - u_noise_ram fakeram7_64x28 + FIXED ( 31000 32000 ) N + HALO 5000 5000 5000 5000 ;
    - u_weight_ram fakeram7_64x21 + FIXED ( 40000 26800 ) FN + HALO 5000 5000 5000 5000 ;
    - u_basis_ram fakeram7_256x32 + FIXED ( 49640 4000 ) N + HALO 5000 5000 5000 5000 ;
    - chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 14000 3000 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_R ;
    - chain0_c SDFHx1_ASAP7_75t_R ;
    - reset_meta SDFHx1_ASAP7_75t_R ;
    - chain2 SDFHx1_ASAP7_75t_R ;
    - chain3 SDFHx1_ASAP7_75t_R ;
    - chain4 SDFHx1_ASAP7_75t_R ;
    - chain5 SDFHx1_ASAP7_75t_R ;
    - chain6 SDFHx1_ASAP7_75t_R ;
    - chain7 SDFHx1_ASAP7_75t_R ;
    - chain8 SDFHx1_ASAP7_75t_R ;
    - chain9 SDFHx1_ASAP7_75t_R ;
    - chain10 SDFHx1_ASAP7_75t_R ;
    - chain11 SDFHx1_ASAP7_75t_R ;
    - chain12 SDFHx1_ASAP7_75t_R ;
    - chain13 SDFHx1_ASAP7_75t_R ;
    - chain14 SDFHx1_ASAP7_75t_R ;
    - chain15 SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 40 ;
    - band0_valid + NET band0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 5000 ) N ;
    - band1_valid + NET band1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 10000 ) N ;
    - band2_valid + NET band2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 15000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 0 ) N ;
    - quiet + NET quiet + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 40000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30500 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40500 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4500 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41500 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5500 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42500 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6500 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43500 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7500 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44500 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8500 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45500 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9500 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46500 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10500 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47500 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -18000 ) ( 800 18000 )
        + FIXED ( 30000 20000 ) N ;
END PINS
NETS 38 ;
    - core_clk ( PIN core_clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain0_c CLK ) ( reset_meta CLK ) ( chain2 CLK ) ( chain3 CLK ) ( chain4 CLK ) ( chain5 CLK ) ( chain6 CLK ) ( chain7 CLK ) ( chain8 CLK ) ( chain9 CLK ) ( chain10 CLK ) ( chain11 CLK ) ( chain12 CLK ) ( chain13 CLK ) ( chain14 CLK ) ( chain15 CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( reset_meta D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) + USE SIGNAL ;
    - link0_a ( chain0_a QN ) ( chain0_b SI ) + USE SIGNAL ;
    - link0_b ( chain0_b QN ) ( chain0_c SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_c QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( reset_meta SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( reset_meta QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain8 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain9 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain10 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain11 QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12 SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain12 QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13 SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain13 QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14 SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain14 QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15 SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain15 QN ) + USE SIGNAL ;
END NETS
END DESIGN
