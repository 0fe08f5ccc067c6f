# Hand-written placed floorplan that breaks the plan, for the floorplan check.
# It has a map macro facing away from the sequencer, a bank turned by 90 degrees,
# a buffer inside a macro halo, a status pin on the west edge, a chain that
# crosses clock domains, eleven missing chains and a strap on M8.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corsica_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201852 251370 ) ;
COMPONENTS 24 ;
    - u_map_mem.u_map0 fakeram7_2048x39 + FIXED ( 4160 80592 ) FN ;
    - u_map_mem.u_map1 fakeram7_2048x39 + FIXED ( 28490 80592 ) FN ;
    - u_map_mem.u_map2 fakeram7_2048x39 + FIXED ( 52820 80592 ) N ;
    - u_llr_bank_0/u_ram fakeregfile_64x64 + FIXED ( 113798 4176 ) FN ;
    - u_llr_bank_8/u_ram fakeregfile_64x64 + FIXED ( 169598 4176 ) N ;
    - u_llr_bank_1/u_ram fakeregfile_64x64 + FIXED ( 113798 32176 ) FN ;
    - u_llr_bank_9/u_ram fakeregfile_64x64 + FIXED ( 169598 32176 ) N ;
    - u_llr_bank_2/u_ram fakeregfile_64x64 + FIXED ( 113798 60176 ) FN ;
    - u_llr_bank_10/u_ram fakeregfile_64x64 + FIXED ( 169598 60176 ) N ;
    - u_llr_bank_3/u_ram fakeregfile_64x64 + FIXED ( 113798 88176 ) FN ;
    - u_llr_bank_11/u_ram fakeregfile_64x64 + FIXED ( 169598 88176 ) N ;
    - u_llr_bank_4/u_ram fakeregfile_64x64 + FIXED ( 113798 116176 ) FN ;
    - u_llr_bank_12/u_ram fakeregfile_64x64 + FIXED ( 169598 116176 ) N ;
    - u_llr_bank_5/u_ram fakeregfile_64x64 + FIXED ( 113798 144176 ) W ;
    - u_llr_bank_13/u_ram fakeregfile_64x64 + FIXED ( 169598 144176 ) N ;
    - u_llr_bank_6/u_ram fakeregfile_64x64 + FIXED ( 113798 172176 ) FN ;
    - u_llr_bank_14/u_ram fakeregfile_64x64 + FIXED ( 169598 172176 ) N ;
    - u_llr_bank_7/u_ram fakeregfile_64x64 + FIXED ( 113798 200176 ) FN ;
    - u_llr_bank_15/u_ram fakeregfile_64x64 + FIXED ( 169598 200176 ) N ;
    - u_msg_mem/u_msg_even fakeram_256x128 + FIXED ( 124158 4176 ) FN ;
    - u_msg_mem/u_msg_odd fakeram_256x128 + FIXED ( 150878 4176 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 81000 20000 ) N ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 74000 150000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
    - det_clk + NET det_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - status_valid + NET status_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 62000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 2160 ) ( 10000 249210 )
      NEW M8 800 + SHAPE STRIPE ( 2160 20000 ) ( 199692 20000 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_flop_a CLK ) + USE SIGNAL ;
    - det_clk ( PIN det_clk ) ( u_flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) + USE SIGNAL ;
    - chain_link ( u_flop_a QN ) ( u_flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( u_flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
