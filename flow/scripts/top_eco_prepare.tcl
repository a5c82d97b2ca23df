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
# 3. The reset synchronizers: in shift mode the register port's removal check at clk_csr missed by
#    30.0 ps at SS (run 025), and the core's at clk by 18.5 ps (run 030). The flow's functional
#    constraints do not time either (the reset is asynchronous there and its removal is left to the
#    synchronizer). A delay cell ahead of each synchronizer's two reset pins covers the shift mode's
#    check; each reset's setup bound is one cycle of its clock, which the cell leaves far from binding
#    (the core reset's recovery had 777 ps to spare at SS).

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
source $::env(SF_SCRIPTS)/eco_port_buffers.tcl

# 3. Delay ahead of each reset synchronizer: the register port's, and the core's, whose removal in
#    shift mode missed by 18.5 ps at SS once the clock trim had delayed its leaf (run 030)
foreach {sync_name cell_name} {u_rst_csr_sync eco_reset_delay u_rst_sync eco_core_reset_delay} {
  set sync_inst [$block findInst "${sync_name}.stage1_q\$_DFF_PN0_"]
  if {$sync_inst eq "NULL"} {
    error "top_eco_prepare: no reset synchronizer $sync_name"
  }
  set reset_net [[$sync_inst findITerm RESETN] getNet]
  set reset_pins {}
  set delayed [string match ${cell_name}* [$reset_net getName]]
  foreach iterm [$reset_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ${sync_name}.* [$inst getName]] && [[$iterm getMTerm] getName] eq "RESETN"} {
      lappend reset_pins [get_pins [$inst getName]/RESETN]
    }
  }
  if {$delayed} {
    say "reset synchronizer $sync_name: delay cell in place"
  } else {
    lassign [$sync_inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [$reset_net getName] -load_pins $reset_pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    say "reset synchronizer $sync_name: HB4xp67 ahead of [llength $reset_pins] reset pins"
  }
}
