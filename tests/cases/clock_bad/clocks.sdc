# Clock of the hand-written clock check case (ps)
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_propagated_clock [all_clocks]
