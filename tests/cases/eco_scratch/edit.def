VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS
NETS 2 ;
    - held ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M2 ( 1000 1000 ) RECT ( -41 -9 -5 9 )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 3000 1000 ) VIA12 ;
    - changed ( u3 Y ) ( u4 A ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 6000 * )
      NEW M3 ( 6000 5000 ) ( * 6000 )
      NEW M4 ( 6000 6000 ) ( 7000 * )
      NEW M5 ( 7000 6000 ) ( * 12000 )
      NEW M4 ( 7000 12000 ) ( 8000 * )
      NEW M3 ( 8000 12000 ) ( * 13000 )
      NEW M2 ( 8000 13000 ) ( 9000 * )
      NEW M2 ( 6000 5000 ) ( 6000 4000 )
      NEW M1 ( 5000 5000 ) VIA12
      NEW M1 ( 6000 4000 ) VIA12
      NEW M2 ( 6000 5000 ) VIA23
      NEW M3 ( 6000 6000 ) VIA34
      NEW M4 ( 7000 6000 ) VIA45
      NEW M4 ( 7000 12000 ) VIA45
      NEW M3 ( 8000 12000 ) VIA34
      NEW M2 ( 8000 13000 ) VIA23
      NEW M1 ( 9000 13000 ) VIA12 ;
END NETS
END DESIGN
