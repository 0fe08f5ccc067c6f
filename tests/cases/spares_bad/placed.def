# Written by write_def.py. u_far is 40.014 um from the nearest spare flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 70000 ) ;
COMPONENTS 62 ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + FIXED ( 10044 9990 ) FS ;
    - spare_g00_flop SDFHx1_ASAP7_75t_R + PLACED ( 10260 9990 ) FS ;
    - spare_g00_inv0 INVx1_ASAP7_75t_R + FIXED ( 11664 9990 ) FS ;
    - spare_g00_inv1 INVx1_ASAP7_75t_R + FIXED ( 11880 9990 ) FS ;
    - spare_g00_buf BUFx2_ASAP7_75t_R + FIXED ( 12096 9990 ) FS ;
    - spare_g00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 12420 9990 ) FS ;
    - spare_g00_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 12798 9990 ) FS ;
    - spare_g00_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 13176 9990 ) FS ;
    - spare_g00_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 13554 9990 ) FS ;
    - spare_g00_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 13932 9990 ) FS ;
    - spare_g00_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 14418 9990 ) FS ;
    - spare_g00_xor XOR2x1_ASAP7_75t_R + FIXED ( 14904 9990 ) FS ;
    - spare_g00_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 15606 9990 ) FS ;
    - spare_g00_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 16200 9990 ) FS ;
    - spare_g01_tie TIELOx1_ASAP7_75t_R + FIXED ( 10044 29970 ) FS ;
    - spare_g01_flop SDFHx1_ASAP7_75t_R + PLACED ( 10260 29970 ) FS ;
    - spare_g01_inv0 INVx1_ASAP7_75t_R + FIXED ( 11664 29970 ) FS ;
    - spare_g01_inv1 INVx1_ASAP7_75t_R + FIXED ( 11880 29970 ) FS ;
    - spare_g01_buf BUFx2_ASAP7_75t_R + FIXED ( 12096 29970 ) FS ;
    - spare_g01_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 12420 29970 ) FS ;
    - spare_g01_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 12798 29970 ) FS ;
    - spare_g01_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 13176 29970 ) FS ;
    - spare_g01_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 13554 29970 ) FS ;
    - spare_g01_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 14040 29970 ) FS ;
    - spare_g01_xor XOR2x1_ASAP7_75t_R + FIXED ( 14526 29970 ) FS ;
    - spare_g01_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 15228 29970 ) FS ;
    - spare_g01_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 15822 29970 ) FS ;
    - spare_g02_tie TIELOx1_ASAP7_75t_R + FIXED ( 10044 49950 ) FS ;
    - spare_g02_flop SDFHx1_ASAP7_75t_R + PLACED ( 10260 49950 ) FS ;
    - spare_g02_inv0 INVx1_ASAP7_75t_R + FIXED ( 11664 49950 ) FS ;
    - spare_g02_inv1 INVx1_ASAP7_75t_R + FIXED ( 11880 49950 ) FS ;
    - spare_g02_buf BUFx2_ASAP7_75t_R + FIXED ( 12096 49950 ) FS ;
    - spare_g02_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 12420 49950 ) FS ;
    - spare_g02_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 12798 49950 ) FS ;
    - spare_g02_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 13176 49950 ) FS ;
    - spare_g02_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 13554 49950 ) FS ;
    - spare_g02_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 13932 49950 ) FS ;
    - spare_g02_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 14418 49950 ) FS ;
    - spare_g02_xor XOR2x1_ASAP7_75t_R + FIXED ( 14904 49950 ) FS ;
    - spare_g02_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 15606 49950 ) FS ;
    - spare_g02_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 16200 49950 ) FS ;
    - u_core_reset.release_stages\[1\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 10044 41040 ) N ;
    - spare_gate0 ICGx2_ASAP7_75t_R + PLACED ( 10260 39960 ) N ;
    - u_logic_0 BUFx2_ASAP7_75t_R + PLACED ( 11664 5400 ) N ;
    - u_logic_0_inv INVx1_ASAP7_75t_R + PLACED ( 16524 5400 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 5400 ) N ;
    - u_logic_1 BUFx2_ASAP7_75t_R + PLACED ( 11664 16200 ) N ;
    - u_logic_1_inv INVx1_ASAP7_75t_R + PLACED ( 16524 16200 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 16200 ) N ;
    - u_logic_2 BUFx2_ASAP7_75t_R + PLACED ( 11664 27000 ) N ;
    - u_logic_2_inv INVx1_ASAP7_75t_R + PLACED ( 16524 27000 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 27000 ) N ;
    - u_logic_3 BUFx2_ASAP7_75t_R + PLACED ( 11664 37800 ) N ;
    - u_logic_3_inv INVx1_ASAP7_75t_R + PLACED ( 16524 37800 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 2160 37800 ) N ;
    - u_logic_4 BUFx2_ASAP7_75t_R + PLACED ( 11664 48600 ) N ;
    - u_logic_4_inv INVx1_ASAP7_75t_R + PLACED ( 16524 48600 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_R + FIXED ( 2160 48600 ) N ;
    - u_logic_5 BUFx2_ASAP7_75t_R + PLACED ( 11664 59400 ) N ;
    - u_logic_5_inv INVx1_ASAP7_75t_R + PLACED ( 16524 59400 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_R + FIXED ( 2160 59400 ) N ;
    - u_far BUFx2_ASAP7_75t_R + PLACED ( 50814 29970 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 32000 0 ) N ;
END PINS
NETS 7 ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_flop D ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf A ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_aoi21 A1 ) ( spare_g00_aoi21 A2 ) ( spare_g00_aoi21 B ) ( spare_g00_oai21 A1 ) ( spare_g00_oai21 A2 ) ( spare_g00_oai21 B ) ( spare_g00_xor A ) ( spare_g00_xor B ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 ) ( spare_g00_aoi22 B1 ) ( spare_g00_aoi22 B2 ) ( spare_g00_oai22 A1 ) ( spare_g00_oai22 A2 ) ( spare_g00_oai22 B1 ) ( spare_g00_oai22 B2 ) + USE SIGNAL ;
    - spare_gate0_clock ( spare_g00_flop CLK ) ( spare_g01_flop CLK ) ( spare_g02_flop CLK ) ( spare_gate0 GCLK ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tie L ) ( spare_g01_flop D ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_buf A ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_aoi21 A1 ) ( spare_g01_aoi21 A2 ) ( spare_g01_aoi21 B ) ( spare_g01_oai21 A1 ) ( spare_g01_oai21 A2 ) ( spare_g01_oai21 B ) ( spare_g01_xor A ) ( spare_g01_xor B ) ( spare_g01_aoi22 A1 ) ( spare_g01_aoi22 A2 ) ( spare_g01_aoi22 B1 ) ( spare_g01_aoi22 B2 ) ( spare_g01_oai22 A1 ) ( spare_g01_oai22 A2 ) ( spare_g01_oai22 B1 ) ( spare_g01_oai22 B2 ) + USE SIGNAL ;
    - spare_g02_low ( spare_g02_tie L ) ( spare_g02_flop D ) ( spare_g02_inv0 A ) ( spare_g02_inv1 A ) ( spare_g02_buf A ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( spare_g02_nand1 A ) ( spare_g02_nand1 B ) ( spare_g02_nor0 A ) ( spare_g02_nor0 B ) ( spare_g02_nor1 A ) ( spare_g02_nor1 B ) ( spare_g02_aoi21 A1 ) ( spare_g02_aoi21 A2 ) ( spare_g02_aoi21 B ) ( spare_g02_oai21 A1 ) ( spare_g02_oai21 A2 ) ( spare_g02_oai21 B ) ( spare_g02_xor A ) ( spare_g02_xor B ) ( spare_g02_aoi22 A1 ) ( spare_g02_aoi22 A2 ) ( spare_g02_aoi22 B1 ) ( spare_g02_oai22 A1 ) ( spare_g02_oai22 A2 ) ( spare_g02_oai22 B1 ) ( spare_g02_oai22 B2 ) + USE SIGNAL ;
    - core_rst ( u_core_reset.release_stages\[1\]$_DFF_PN0_ QN ) ( spare_gate0 ENA ) + USE SIGNAL ;
    - core_clk ( spare_gate0 CLK ) ( PIN core_clk ) + USE SIGNAL ;
    - scan_en ( spare_gate0 SE ) ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
