# Bad case for the floorplan check: the capture valid pin stands on the
# north edge, over the revision-B band.
# expect: capture pins on the right edge (1 elsewhere)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiv_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 123984 153360 ) ;
COMPONENTS 8 ;
    - u_way0.u_macro fakeram_256x128 + FIXED ( 1080 17280 ) FN ;
    - u_way1.u_macro fakeram_256x128 + FIXED ( 25812 17280 ) FN ;
    - u_way2.u_macro fakeram_256x128 + FIXED ( 81486 17280 ) N ;
    - u_way3.u_macro fakeram_256x128 + FIXED ( 106164 17280 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 10800 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 40500 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 80460 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 130140 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 61992 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 62472 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 60 ) + PLACED ( 30009 0 ) N ;
    - vdt_valid + NET vdt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 60 ) + PLACED ( 30009 153360 ) S ;
    - cap_valid + NET cap_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 60 ) + PLACED ( 100017 153360 ) S ;
    - mnt_valid + NET mnt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 123984 8028 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 76812 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 70092 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 71052 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 72012 ) E ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 72972 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 80172 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 81132 ) E ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 82092 ) E ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 83052 ) E ;
END PINS
NETS 9 ;
    - scan_en ( PIN scan_en ) ( chain0_flop SE ) ( chain1_flop SE ) ( chain2_flop SE ) ( chain3_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
