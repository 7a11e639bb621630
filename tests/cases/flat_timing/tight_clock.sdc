# The chip's constraints with 3 ns of setup uncertainty on clk: func and bist must then miss setup at 140 MHz.
source constraints/munia_chip.sdc
set_clock_uncertainty -setup 3.0 [get_clocks clk]
