# Clock tree preparation

# Estimate clock wires on M5. The platform's clock estimate (51 ohm/um) is more than twice the
# resistance of M5 (19 ohm/um), and the builder then balanced the tree for wires that the
# router does not make.
set_wire_rc -clock -layer $::env(SF_CLOCK_LAYER)

# Take each macro's clock pin off its net, keeping the flops that shared the net, so that the
# builder makes no separate macro tree
set block [ord::get_db_block]
set ::macro_clocks {}
set detach [expr {[info exists ::env(SF_CTS_DETACH_MACROS)] ? $::env(SF_CTS_DETACH_MACROS) : 1}]
foreach inst [$block getInsts] {
  if {!$detach || ![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers [$load getName]
    }
  }
  if {[llength $registers] == 0} {
    error "macro [$inst getName] shares its clock net [$net getName] with no register"
  }
  lappend ::macro_clocks [list [$inst getName] $registers]
  $pin disconnect
}
puts "Took [llength $::macro_clocks] macro clock pins off the tree"

# Build the level's own clock trunk, if it has one
if {[info exists ::env(SF_CLOCK_TRUNK_SCRIPT)]} {
  source $::env(SF_SCRIPTS)/$::env(SF_CLOCK_TRUNK_SCRIPT)
}
