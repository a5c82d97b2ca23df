# Top ECO preparation, sourced by eco.tcl after the clock trim and before the repairs
#
# 1. Hold cells on paths that now miss setup. A hold repair that saw its new nets without wires
#    (the routed parasitics cover only the nets that were routed) strung HB cells along the
#    west pass-through inputs' 130 um wires, and the routed top then missed setup there by
#    259.7 ps at SS (run 025). Those cells become plain buffers, and the hold repair, which now
#    estimates every new net from placement, adds what hold needs.
# 2. Ports that meet logic with no buffer between (sign-off's port_buffers item): scan_out[10]
#    lost its output buffer in run 025. Each such port gets a buffer again. A hold cell counts as
#    a buffer: a first try that gave a buffer to every port behind one put 552 buffers in the
#    west pins' 29 um of edge, where the incremental global route did not finish in 25 minutes.
# 3. The register-port reset's synchronizer: in shift mode its removal check at clk_csr missed by
#    30.0 ps at SS (run 025), and the flow's functional constraints do not time it (the reset is
#    asynchronous there and its removal is left to the synchronizer). A delay cell ahead of the
#    synchronizer's two reset pins covers the shift mode's check; the reset's setup bound is one
#    register-port cycle, which the cell leaves far from binding.

set block [ord::get_db_block]

# 1. Hold cells on paths that miss setup
set hold_names {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set slash [string last / $pin_name]
    if {$slash < 0} continue
    set name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[string match HB* [[$inst getMaster] getName]] && [lsearch -exact $hold_names $name] < 0} {
      lappend hold_names $name
    }
  }
}
say "hold cells on paths that miss setup: [llength $hold_names]"
# Each becomes a plain buffer of the same pins, which drives its stretch of wire as a repeater.
# Taking the cells off instead (remove_buffers) stops the incremental global route (GRT-0703), since
# the merged nets' pins no longer meet their guides.
set repeater_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
foreach name $hold_names {
  replace_cell [get_cells $name] $repeater_cell
}
if {[llength $hold_names] > 0} {
  summary "hold cells made repeaters"
}

# 2. Ports that meet logic with no buffer
set port_buffer_cell BUFx2_ASAP7_75t_L
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[$bterm getSigType] eq "CLOCK" || $name eq "clk" || $name eq "clk_csr"} continue
  set iterms [$net getITerms]
  # An unread input, or an output tied to a constant, has no logic to keep apart from the pin
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set master_name [[[[lindex $iterms 0] getInst] getMaster] getName]
    if {[string match BUF* $master_name] || [string match HB* $master_name]} continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set loads [get_ports $name]
  } else {
    set loads {}
    foreach iterm $iterms {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double([$block getDbUnitsPerMicron])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double([$block getDbUnitsPerMicron])}]
  incr rebuffered
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -load_pins $loads -location [list $x $y] \
    -buffer_name eco_port_buffer_$rebuffered -net_name eco_port_net_$rebuffered
  say "  port $name: $port_buffer_cell at ($x, $y)"
}
say "ports given a buffer again: $rebuffered"

# 3. Delay ahead of the register-port reset synchronizer
set sync_inst [$block findInst {u_rst_csr_sync.stage1_q$_DFF_PN0_}]
if {$sync_inst eq "NULL"} {
  error "top_eco_prepare: no register-port reset synchronizer"
}
set reset_net [[$sync_inst findITerm RESETN] getNet]
set reset_pins {}
set delayed 0
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[string match eco_reset_delay* [[$iterm getNet] getName]]} {
    set delayed 1
  }
  if {[string match u_rst_csr_sync.* [$inst getName]] && [[$iterm getMTerm] getName] eq "RESETN"} {
    lappend reset_pins [get_pins [$inst getName]/RESETN]
  }
}
if {!$delayed && [string match eco_reset_delay* [$reset_net getName]]} {
  set delayed 1
}
if {$delayed} {
  say "register-port reset synchronizer: delay cell in place"
} else {
  lassign [$sync_inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [$reset_net getName] -load_pins $reset_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_reset_delay -net_name eco_reset_delay_net
  say "register-port reset synchronizer: HB4xp67 ahead of [llength $reset_pins] reset pins"
}
