# Via resistance for extraction

# The technology LEF gives the cut layers no resistance, so the flow's extraction counted every via
# as a short while sign-off's counts the kit's resistance (the platform's setRC.tcl values, in ohms).
# The bank's first ECO round read +14.2 ps of setup in the flow and -57.6 ps at sign-off.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "no cut layer $layer in the technology"
  }
  $cut setResistance $ohms
}
puts "Cut layers V1 to V9 take the kit's via resistance for extraction"
