# Setup repair on the placed netlist

# Repair setup before legalization, with the scan flops and chains in place; hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup

# Tie the new repair buffers to the supplies
global_connect
