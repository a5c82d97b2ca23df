# Port names kept off internal nets

# A chain end moved off a net that also feeds logic leaves that net with the port's name but
# without the port, and write_verilog then joins the two. Rename each such net.
proc rename_port_named_nets {block} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      set new_name "[string map {[ _ ] {}} $name]_core"
      $net rename $new_name
      puts "Renamed net $name, which no longer carries its port, to $new_name"
    }
  }
}
