# Hand-written placed design for the clock check: one register straight on
# the clock port and one behind a string of twelve buffers, far beyond the
# skew budget.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - near DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) FS ;
    - far DFFHQNx1_ASAP7_75t_R + PLACED ( 36000 2160 ) FS ;
    - delay_0 BUFx2_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 6480 2430 ) N ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 9180 2430 ) N ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 11880 2430 ) N ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 14580 2430 ) N ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 17280 2430 ) N ;
    - delay_6 BUFx2_ASAP7_75t_R + PLACED ( 19980 2430 ) N ;
    - delay_7 BUFx2_ASAP7_75t_R + PLACED ( 22680 2430 ) N ;
    - delay_8 BUFx2_ASAP7_75t_R + PLACED ( 25380 2430 ) N ;
    - delay_9 BUFx2_ASAP7_75t_R + PLACED ( 28080 2430 ) N ;
    - delay_10 BUFx2_ASAP7_75t_R + PLACED ( 30780 2430 ) N ;
    - delay_11 BUFx2_ASAP7_75t_R + PLACED ( 33480 2430 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 2400 ) N ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( near CLK ) ( delay_0 A ) + USE SIGNAL ;
    - delay_net_0 ( delay_0 Y ) ( delay_1 A ) + USE SIGNAL ;
    - delay_net_1 ( delay_1 Y ) ( delay_2 A ) + USE SIGNAL ;
    - delay_net_2 ( delay_2 Y ) ( delay_3 A ) + USE SIGNAL ;
    - delay_net_3 ( delay_3 Y ) ( delay_4 A ) + USE SIGNAL ;
    - delay_net_4 ( delay_4 Y ) ( delay_5 A ) + USE SIGNAL ;
    - delay_net_5 ( delay_5 Y ) ( delay_6 A ) + USE SIGNAL ;
    - delay_net_6 ( delay_6 Y ) ( delay_7 A ) + USE SIGNAL ;
    - delay_net_7 ( delay_7 Y ) ( delay_8 A ) + USE SIGNAL ;
    - delay_net_8 ( delay_8 Y ) ( delay_9 A ) + USE SIGNAL ;
    - delay_net_9 ( delay_9 Y ) ( delay_10 A ) + USE SIGNAL ;
    - delay_net_10 ( delay_10 Y ) ( delay_11 A ) + USE SIGNAL ;
    - late_clock ( delay_11 Y ) ( far CLK ) + USE SIGNAL ;
END NETS
END DESIGN
