# Instance boxes for the layout picture

read_db $::env(SF_PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(SF_PICTURE_BOXES) w]

# Write the die, then one line per instance with its group
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group block
  } elseif {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
    continue
  } elseif {[regexp {^u_pt_(west|east)} $name]} {
    set group passthrough
  } elseif {[regexp {^u_retime_bank} $name]} {
    set group retiming
  } elseif {[regexp {^u_csr} $name]} {
    set group csr
  } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    set group flop
  } else {
    set group logic
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name [$master getName] [$inst getOrient]"
}
close $out
