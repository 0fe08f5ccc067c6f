# Hand-written layout that breaks the stack, Vt and utilization targets: a wire
# on M8, a via to M8, three SLVT cells of four, and cells that overfill the core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 6000 ) ;
COMPONENTS 5 ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) FS ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 2430 2160 ) FS ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 2700 2160 ) FS ;
    - slow_0 BUFx2_ASAP7_75t_R + PLACED ( 2970 2160 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
END COMPONENTS
NETS 2 ;
    - high_net ( fast_0 Y ) ( fast_1 A )
      + ROUTED M2 ( 2300 2300 ) ( 2600 * ) VIA12
      NEW M8 ( 2300 2300 ) ( 2300 5000 ) VIA78 ;
    - low_net ( fast_2 Y ) ( slow_0 A )
      + ROUTED M2 ( 2800 2300 ) ( 3100 * ) ;
END NETS
END DESIGN
