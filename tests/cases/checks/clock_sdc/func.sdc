# Clock case
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
