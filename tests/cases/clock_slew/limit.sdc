create_clock -name clk -period 7.142 [get_ports clk]
set_max_transition -clock_path 0.25 [get_clocks clk]
