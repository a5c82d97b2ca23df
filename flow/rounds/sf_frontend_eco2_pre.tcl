# Preparation of the front end's second round, sourced by eco.tcl (SF_ECO_PRE_SCRIPT) ahead of its
# repairs: the port buffers (flow/scripts/eco_port_buffers.tcl), then the clock nets' non-default
# rule taken off.
#
# The tree builder gives the clock nets a rule of double spacing. On the front end with its hint
# lanes on clock gates of their own (run 042), this round's incremental global route dropped the rule
# on 54 clock nets to reduce congestion (GRT-0273), and the detailed router then left 1,004 markers
# for 60 iterations, nearly all spacing between those nets' M1 and M2 pin access and the supply
# rails, where the base route of the same front end had ended with none. Taken off before the
# repairs, the rule no longer binds the nets that the round routes again; the nets already routed
# meet the default spacing.

source $::env(SF_SCRIPTS)/eco_port_buffers.tcl

set cleared_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr cleared_rules
}
puts "Clock nets whose non-default rule was taken off: $cleared_rules"
