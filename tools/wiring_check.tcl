# Hook of the metal-only ECO (eco/route_lower.tcl, eco/write_back.tcl):
# laypnr's check of the wiring for opens, dead ends, rings and joints by metal
# alone, which OpenROAD's rule check does not cover. Returns the fault count.
proc wiring_faults {} {
  return [check_wiring -verbose]
}
