# Hand-written placed floorplan of the compact outline that breaks it, for the
# floorplan check. The die is 176 um wide, within its width goal, but 41,010 um2.
# The M7 pairs keep the released offset, so none runs over the east bank
# column. The sequencer box has no rows, and the channel has one row in each of
# its boxes, which 36 buffers fill past the channel's density ceiling. scan_in[2]
# and scan_in[3] trade places against the released order, and core_clk keeps its
# released x, below the even message macro. Rows are
# written only where the check needs them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corsica_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176000 233010 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 1615 BY 1 STEP 54 0 ;
ROW ROW_8_4 asap7sc7p5t 147204 4320 N DO 263 BY 1 STEP 54 0 ;
ROW ROW_846_3 asap7sc7p5t 101790 230580 N DO 1104 BY 1 STEP 54 0 ;
COMPONENTS 69 ;
    - u_core.u_bank_0.u_ram fakeregfile_64x64 + FIXED ( 91381 4176 ) FN ;
    - u_core.u_bank_1.u_ram fakeregfile_64x64 + FIXED ( 91381 32256 ) FN ;
    - u_core.u_bank_2.u_ram fakeregfile_64x64 + FIXED ( 91381 60336 ) FN ;
    - u_core.u_bank_3.u_ram fakeregfile_64x64 + FIXED ( 91381 88416 ) FN ;
    - u_core.u_bank_4.u_ram fakeregfile_64x64 + FIXED ( 91381 116496 ) FN ;
    - u_core.u_bank_5.u_ram fakeregfile_64x64 + FIXED ( 91381 144576 ) FN ;
    - u_core.u_bank_6.u_ram fakeregfile_64x64 + FIXED ( 91381 172656 ) FN ;
    - u_core.u_bank_7.u_ram fakeregfile_64x64 + FIXED ( 91381 200736 ) FN ;
    - u_core.u_bank_8.u_ram fakeregfile_64x64 + FIXED ( 163412 4176 ) N ;
    - u_core.u_bank_9.u_ram fakeregfile_64x64 + FIXED ( 163412 32256 ) N ;
    - u_core.u_bank_10.u_ram fakeregfile_64x64 + FIXED ( 163412 60336 ) N ;
    - u_core.u_bank_11.u_ram fakeregfile_64x64 + FIXED ( 163412 88416 ) N ;
    - u_core.u_bank_12.u_ram fakeregfile_64x64 + FIXED ( 163412 116496 ) N ;
    - u_core.u_bank_13.u_ram fakeregfile_64x64 + FIXED ( 163412 144576 ) N ;
    - u_core.u_bank_14.u_ram fakeregfile_64x64 + FIXED ( 163412 172656 ) N ;
    - u_core.u_bank_15.u_ram fakeregfile_64x64 + FIXED ( 163412 200736 ) N ;
    - u_core.u_map_mem.u_map_0 fakeram7_2048x39 + FIXED ( 4160 62208 ) FN ;
    - u_core.u_map_mem.u_map_1 fakeram7_2048x39 + FIXED ( 28490 62208 ) FN ;
    - u_core.u_map_mem.u_map_2 fakeram7_2048x39 + FIXED ( 52820 62208 ) FN ;
    - u_core.u_msg_mem.u_msg_even fakeram_256x128 + FIXED ( 101741 4176 ) FN ;
    - u_core.u_msg_mem.u_msg_odd fakeram_256x128 + FIXED ( 128461 4176 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12150 2160 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 13500 2160 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 14850 2160 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 17550 2160 ) N ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 18900 2160 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 20250 2160 ) N ;
    - u_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 21600 2160 ) N ;
    - u_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 22950 2160 ) N ;
    - u_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 24300 2160 ) N ;
    - u_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 25650 2160 ) N ;
    - u_channel_buffer_0 BUFx24_ASAP7_75t_R + PLACED ( 101790 230580 ) N ;
    - u_channel_buffer_1 BUFx24_ASAP7_75t_R + PLACED ( 103410 230580 ) N ;
    - u_channel_buffer_2 BUFx24_ASAP7_75t_R + PLACED ( 105030 230580 ) N ;
    - u_channel_buffer_3 BUFx24_ASAP7_75t_R + PLACED ( 106650 230580 ) N ;
    - u_channel_buffer_4 BUFx24_ASAP7_75t_R + PLACED ( 108270 230580 ) N ;
    - u_channel_buffer_5 BUFx24_ASAP7_75t_R + PLACED ( 109890 230580 ) N ;
    - u_channel_buffer_6 BUFx24_ASAP7_75t_R + PLACED ( 111510 230580 ) N ;
    - u_channel_buffer_7 BUFx24_ASAP7_75t_R + PLACED ( 113130 230580 ) N ;
    - u_channel_buffer_8 BUFx24_ASAP7_75t_R + PLACED ( 114750 230580 ) N ;
    - u_channel_buffer_9 BUFx24_ASAP7_75t_R + PLACED ( 116370 230580 ) N ;
    - u_channel_buffer_10 BUFx24_ASAP7_75t_R + PLACED ( 117990 230580 ) N ;
    - u_channel_buffer_11 BUFx24_ASAP7_75t_R + PLACED ( 119610 230580 ) N ;
    - u_channel_buffer_12 BUFx24_ASAP7_75t_R + PLACED ( 121230 230580 ) N ;
    - u_channel_buffer_13 BUFx24_ASAP7_75t_R + PLACED ( 122850 230580 ) N ;
    - u_channel_buffer_14 BUFx24_ASAP7_75t_R + PLACED ( 124470 230580 ) N ;
    - u_channel_buffer_15 BUFx24_ASAP7_75t_R + PLACED ( 126090 230580 ) N ;
    - u_channel_buffer_16 BUFx24_ASAP7_75t_R + PLACED ( 127710 230580 ) N ;
    - u_channel_buffer_17 BUFx24_ASAP7_75t_R + PLACED ( 129330 230580 ) N ;
    - u_channel_buffer_18 BUFx24_ASAP7_75t_R + PLACED ( 130950 230580 ) N ;
    - u_channel_buffer_19 BUFx24_ASAP7_75t_R + PLACED ( 132570 230580 ) N ;
    - u_channel_buffer_20 BUFx24_ASAP7_75t_R + PLACED ( 134190 230580 ) N ;
    - u_channel_buffer_21 BUFx24_ASAP7_75t_R + PLACED ( 135810 230580 ) N ;
    - u_channel_buffer_22 BUFx24_ASAP7_75t_R + PLACED ( 137430 230580 ) N ;
    - u_channel_buffer_23 BUFx24_ASAP7_75t_R + PLACED ( 139050 230580 ) N ;
    - u_channel_buffer_24 BUFx24_ASAP7_75t_R + PLACED ( 140670 230580 ) N ;
    - u_channel_buffer_25 BUFx24_ASAP7_75t_R + PLACED ( 142290 230580 ) N ;
    - u_channel_buffer_26 BUFx24_ASAP7_75t_R + PLACED ( 143910 230580 ) N ;
    - u_channel_buffer_27 BUFx24_ASAP7_75t_R + PLACED ( 145530 230580 ) N ;
    - u_channel_buffer_28 BUFx24_ASAP7_75t_R + PLACED ( 147150 230580 ) N ;
    - u_channel_buffer_29 BUFx24_ASAP7_75t_R + PLACED ( 148770 230580 ) N ;
    - u_channel_buffer_30 BUFx24_ASAP7_75t_R + PLACED ( 150390 230580 ) N ;
    - u_channel_buffer_31 BUFx24_ASAP7_75t_R + PLACED ( 152010 230580 ) N ;
    - u_channel_buffer_32 BUFx24_ASAP7_75t_R + PLACED ( 153630 230580 ) N ;
    - u_channel_buffer_33 BUFx24_ASAP7_75t_R + PLACED ( 155250 230580 ) N ;
    - u_channel_buffer_34 BUFx24_ASAP7_75t_R + PLACED ( 156870 230580 ) N ;
    - u_channel_buffer_35 BUFx24_ASAP7_75t_R + PLACED ( 158490 230580 ) N ;
END COMPONENTS
PINS 25 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 112044 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4236 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4524 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4716 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4620 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4812 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4908 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5100 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109548 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109644 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4332 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4428 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110412 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110220 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110124 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110604 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110700 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110796 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110892 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110988 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 111084 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 111180 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110508 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110316 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 4960 2151 ) ( 4960 230859 )
        NEW M7 544 + SHAPE STRIPE ( 17920 2151 ) ( 17920 230859 )
        NEW M7 544 + SHAPE STRIPE ( 30880 2151 ) ( 30880 230859 )
        NEW M7 544 + SHAPE STRIPE ( 43840 2151 ) ( 43840 230859 )
        NEW M7 544 + SHAPE STRIPE ( 56800 2151 ) ( 56800 230859 )
        NEW M7 544 + SHAPE STRIPE ( 69760 2151 ) ( 69760 230859 )
        NEW M7 544 + SHAPE STRIPE ( 82720 2151 ) ( 82720 230859 )
        NEW M7 544 + SHAPE STRIPE ( 95680 2151 ) ( 95680 230859 )
        NEW M7 544 + SHAPE STRIPE ( 108640 2151 ) ( 108640 230859 )
        NEW M7 544 + SHAPE STRIPE ( 121600 2151 ) ( 121600 230859 )
        NEW M7 544 + SHAPE STRIPE ( 134560 2151 ) ( 134560 230859 )
        NEW M7 544 + SHAPE STRIPE ( 147520 2151 ) ( 147520 230859 )
        NEW M7 544 + SHAPE STRIPE ( 160480 2151 ) ( 160480 230859 )
        NEW M7 544 + SHAPE STRIPE ( 173440 2151 ) ( 173440 230859 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 4320 2151 ) ( 4320 230859 )
        NEW M7 544 + SHAPE STRIPE ( 17280 2151 ) ( 17280 230859 )
        NEW M7 544 + SHAPE STRIPE ( 30240 2151 ) ( 30240 230859 )
        NEW M7 544 + SHAPE STRIPE ( 43200 2151 ) ( 43200 230859 )
        NEW M7 544 + SHAPE STRIPE ( 56160 2151 ) ( 56160 230859 )
        NEW M7 544 + SHAPE STRIPE ( 69120 2151 ) ( 69120 230859 )
        NEW M7 544 + SHAPE STRIPE ( 82080 2151 ) ( 82080 230859 )
        NEW M7 544 + SHAPE STRIPE ( 95040 2151 ) ( 95040 230859 )
        NEW M7 544 + SHAPE STRIPE ( 108000 2151 ) ( 108000 230859 )
        NEW M7 544 + SHAPE STRIPE ( 120960 2151 ) ( 120960 230859 )
        NEW M7 544 + SHAPE STRIPE ( 133920 2151 ) ( 133920 230859 )
        NEW M7 544 + SHAPE STRIPE ( 146880 2151 ) ( 146880 230859 )
        NEW M7 544 + SHAPE STRIPE ( 159840 2151 ) ( 159840 230859 )
        NEW M7 544 + SHAPE STRIPE ( 172800 2151 ) ( 172800 230859 ) ;
END SPECIALNETS
NETS 25 ;
    - core_clk ( PIN core_clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( u_flop_4 CLK ) ( u_flop_5 CLK ) ( u_flop_6 CLK ) ( u_flop_7 CLK ) ( u_flop_8 CLK ) ( u_flop_9 CLK ) ( u_flop_10 CLK ) ( u_flop_11 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_flop_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_flop_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_flop_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( u_flop_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_flop_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( u_flop_9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_flop_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( u_flop_10 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_flop_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( u_flop_11 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
END NETS
END DESIGN
