# Scan flop swap at the top level

# Swap the flops as the partitions do
source $::env(SF_SCRIPTS)/scan_swap.tcl

# Read the constraints again from scratch. The swap replaces the flops, which leaves the register-port exceptions
# that name them with empty lists.
sta::clear_sta
read_sdc $::env(SF_SDC)
