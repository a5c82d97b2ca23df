# Top-level power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps in the top's own regions, block pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs on the middle of every bank and channel
# Sign-off draws each partition's current at the middle of its supply pins, and a pair there takes it
# straight up to M7. The banks are 16 pitches apart, and the front end's middle is 0.054 um from the
# middle channel's pair. M7 takes no strap wider than 0.544 um, so only the pitch lowers the drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 6.264 -offset 4.996

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts to the deck's 45 nm, which pdngen's default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the partitions' M6 supply pins to the M7 straps that cross them
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $partition_masters} {
    lappend partition_masters [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
