# Worst functional setup slack and failing endpoints by path class at the
# slow corner, for the stage whose timing is loaded

# Each class is a name and the report_checks options that select its paths.
# A path may fall in more than one class.
set path_classes {
  "CNU final stage (F1 to F3)"            {-to u_core.u_cnu.u_final.*}
  "CNU front end (C1 to C3)"              {-from u_core.u_cnu.* -to u_core.u_cnu.*}
  "W1 (VNU, q buffer)"                    {-to {u_core.u_vnu.* u_core.u_q_buffer.*}}
  "W2 (bank write registers)"             {-to u_core.u_bank_*.write_*}
  "sequencer and prefetch"                {-from {u_core.u_row_seq.* u_core.u_map_mem.*} -to {u_core.u_row_seq.* u_core.u_map_mem.*}}
  "hazard compare"                        {-through u_core.u_hazard.*}
  "map reads"                             {-from u_core.u_map_mem.u_map_*}
  "bank reads into the CNU"               {-from u_core.u_bank_*.u_ram -to u_core.u_cnu.*}
  "bank reads, other"                     {-from u_core.u_bank_*.u_ram}
  "message memory reads"                  {-from {u_core.u_msg_mem.u_msg_even u_core.u_msg_mem.u_msg_odd}}
  "falling-edge bank writes"              {-to {u_core.u_bank_*.u_ram/wen_in u_core.u_bank_*.u_ram/waddr_in[*] u_core.u_bank_*.u_ram/wdata_in[*] u_core.u_bank_*.u_ram/wmask_in[*]}}
  "bank read ports"                       {-to {u_core.u_bank_*.u_ram/ren_in u_core.u_bank_*.u_ram/raddr_in[*]}}
  "loader"                                {-to u_loader.*}
  "output unit"                           {-to u_out.*}
  "s_axis inputs"                         {-from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}}
  "s_axis_tready output"                  {-to s_axis_tready}
  "m_axis_tready input"                   {-from m_axis_tready}
  "m_axis outputs"                        {-to {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}}
  "status outputs"                        {-to status_*}
  "crossings, det_clk to core_clk"        {-from det_clk -to core_clk}
  "crossings, core_clk to det_clk"        {-from core_clk -to det_clk}
  "reset bound"                           {-from {core_rst_n det_rst_n}}
  "every path"                            {}
}

# Objects of a -from, -to or -through list: clocks, then ports, then cells or
# pins by name. The clock ports share their clocks' names, so clocks go first.
proc path_class_objects {patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [get_clocks -quiet $pattern]
    if {![llength $found]} { set found [get_ports -quiet $pattern] }
    if {![llength $found]} { set found [get_cells -quiet $pattern] }
    if {![llength $found]} { set found [get_pins -quiet $pattern] }
    if {![llength $found]} { error "path class pattern $pattern matches nothing" }
    lappend objects {*}$found
  }
  return $objects
}

proc report_path_classes {file_name} {
  set report [open $file_name w]
  puts $report [format "%-40s %12s %10s  %s" class "slack (ps)" failing "worst endpoint"]
  foreach {name options} $::path_classes {
    set arguments {}
    foreach {option patterns} $options {
      lappend arguments $option [path_class_objects $patterns]
    }
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$arguments]
    set worst ""
    set worst_end ""
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} { incr failing }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $end endpoint]]
      }
    }
    if {$worst eq ""} {
      puts $report [format "%-40s %12s %10s" $name "no path" 0]
    } else {
      puts $report [format "%-40s %12.1f %10d  %s" $name $worst $failing $worst_end]
    }
  }
  close $report
}
