# Macro clock pins off the tree

# Take each macro's clock pin off its net, keeping the flops that shared the net
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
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
