# Core clock 300 ps short

# Read after the mode's own constraints. Redefining the clock keeps its uncertainty and port delays.
create_clock -name clk -period 609 [get_ports clk]
