# A small technology for the tests of scripts/eco_scratch.py (tests/test_eco_scratch.py):
# five metals and the four vias between them, with the widths of the seven-layer stack's first five.
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2
LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M3
LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
END V3
LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
END M4
LAYER V4
  TYPE CUT ;
  WIDTH 0.024 ;
END V4
LAYER M5
  TYPE ROUTING ;
  WIDTH 0.024 ;
END M5
VIA VIA12 Default
  LAYER M1 ;
 RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
 RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
VIA VIA23 Default
  LAYER M2 ;
 RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M3 ;
 RECT -0.009 -0.014 0.009 0.014 ;
  LAYER V2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA23
VIA VIA34 Default
  LAYER M3 ;
 RECT -0.009 -0.017 0.009 0.017 ;
  LAYER M4 ;
 RECT -0.02 -0.012 0.02 0.012 ;
  LAYER V3 ;
 RECT -0.009 -0.012 0.009 0.012 ;
END VIA34
VIA VIA45 Default
  LAYER M4 ;
 RECT -0.023 -0.012 0.023 0.012 ;
  LAYER M5 ;
 RECT -0.012 -0.023 0.012 0.023 ;
  LAYER V4 ;
 RECT -0.012 -0.012 0.012 0.012 ;
END VIA45
END LIBRARY
