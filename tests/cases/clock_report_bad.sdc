# Clock cut off below one tree buffer

# Read after the mode's own constraints. The buffer that drives the first register's clock pin stops passing the
# clock, so its registers have no clock arrival.
set register_clock [lindex [all_registers -clock_pins] 0]
set tree_driver [get_pins -of_objects [get_nets -of_objects $register_clock] -filter "direction == output"]
set_disable_timing [get_cells -of_objects $tree_driver]
