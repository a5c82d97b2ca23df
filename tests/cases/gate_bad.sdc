# Placement gate fault: a constraint on a port that does not exist
set_input_delay -clock clk 100 [get_ports no_such_port]
