# Revision B's ID code on revision A's top netlist: a functional ECO, sourced as the preparation of
# revision B's top ECO round (SF_ECO_PRE_SCRIPT, flow/top_b.mk)
#
# Revision B's top is revision A's routed top, but revision B's patch changes BLOCK_ID in sf_pkg
# (0x5F51_000A to 0x5F51_000B), and the register port reads it from u_csr.read_data_q while a read of
# word 0 (WORD_ID) is pending. In sf_csr the register loads, while pending_q is set,
#     access_write_q ? 0 : read_word,   with read_word = BLOCK_ID when access_word_q == WORD_ID,
# and no other register word decodes to word 0. So each bit that B sets and A clears takes
#     D_B = D_A | (pending_q & ~access_write_q & access_word_q == 0)
# at its register's input, where D_A is the net that drives it now. The term is built from the
# registers' QN outputs (the scan flops have no Q): pending_q = ~QN, ~access_write_q = QN and
# access_word_q == 0 is every QN high. scripts/patch_block_id.py makes the same change in the
# synthesized netlist, so that the RTL and equivalence checks compare like with like.
#
# Both package files are read here (SF_ID_RTL_A, SF_ID_RTL_B); a bit that B clears, a register or a
# pin not found, or a word-0 address other than 0 stops the round.

set block [ord::get_db_block]

proc sf_id_read {path pattern} {
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp $pattern $text match value]} {
    error "top_b_block_id: no match for $pattern in $path"
  }
  return $value
}
set id_pattern {BLOCK_ID\s*=\s*32'h([0-9A-Fa-f_]+)\s*;}
set id_a [expr {"0x[string map {_ {}} [sf_id_read $::env(SF_ID_RTL_A)/sf_pkg.sv $id_pattern]]"}]
set id_b [expr {"0x[string map {_ {}} [sf_id_read $::env(SF_ID_RTL_B)/sf_pkg.sv $id_pattern]]"}]
set word_id [sf_id_read $::env(SF_ID_RTL_B)/sf_csr.sv {WORD_ID\s*=\s*10'h([0-9A-Fa-f]+)\s*;}]
if {[expr {"0x$word_id"}] != 0} {
  error "top_b_block_id: WORD_ID is 10'h$word_id, and this patch decodes word 0 only"
}
set set_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  set a [expr {($id_a >> $bit) & 1}]
  set b [expr {($id_b >> $bit) & 1}]
  if {$a == 1 && $b == 0} {
    error "top_b_block_id: revision B clears ID bit $bit, which this patch does not make"
  }
  if {$a == 0 && $b == 1} {
    lappend set_bits $bit
  }
}
say [format "block ID: revision A 0x%08X, revision B 0x%08X, bits to set: %s" $id_a $id_b $set_bits]
if {$set_bits eq {}} {
  error "top_b_block_id: the two revisions' ID codes are equal, so the round needs no patch"
}

# Registers by their RTL names (the database escapes brackets and keeps synthesis's suffix)
set ::sf_id_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict set ::sf_id_registers $name $inst
}
proc sf_id_register {name} {
  if {![dict exists $::sf_id_registers $name]} {
    error "top_b_block_id: no register $name"
  }
  return [dict get $::sf_id_registers $name]
}
proc sf_id_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "top_b_block_id: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

set pending_qn [sf_id_net [sf_id_register u_csr.pending_q] QN]
set write_qn [sf_id_net [sf_id_register u_csr.access_write_q] QN]
set word_qn {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend word_qn [sf_id_net [sf_id_register "u_csr.access_word_q\[$bit\]"] QN]
}

proc sf_id_cell {master_name name location inputs output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "top_b_block_id: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_y]
  [$inst findITerm $output] connect $net
  return $net
}

# The shared term, beside the first register to patch
set first [sf_id_register "u_csr.read_data_q\[[lindex $set_bits 0]\]"]
set place [$first getLocation]
set all_zero_low [sf_id_cell AND4x1_ASAP7_75t_L eco_id_word_lo $place \
  [list A [lindex $word_qn 0] B [lindex $word_qn 1] C [lindex $word_qn 2] D [lindex $word_qn 3]] Y]
set all_zero_mid [sf_id_cell AND4x1_ASAP7_75t_L eco_id_word_mid $place \
  [list A [lindex $word_qn 4] B [lindex $word_qn 5] C [lindex $word_qn 6] D [lindex $word_qn 7]] Y]
set all_zero_high [sf_id_cell AND3x1_ASAP7_75t_L eco_id_word_hi $place \
  [list A [lindex $word_qn 8] B [lindex $word_qn 9] C $write_qn] Y]
set read_word0 [sf_id_cell AND3x1_ASAP7_75t_L eco_id_read0 $place \
  [list A $all_zero_low B $all_zero_mid C $all_zero_high] Y]
set pending [sf_id_cell INVx1_ASAP7_75t_L eco_id_pending $place [list A $pending_qn] Y]

# Each bit: its register's input through an OR with the term
foreach bit $set_bits {
  set register [sf_id_register "u_csr.read_data_q\[$bit\]"]
  set d_iterm [$register findITerm D]
  set old_d [$d_iterm getNet]
  if {$old_d eq "NULL"} {
    error "top_b_block_id: [$register getName] has no net on D"
  }
  $d_iterm disconnect
  set new_d [sf_id_cell AO21x1_ASAP7_75t_L eco_id_bit$bit [$register getLocation] \
    [list A1 $read_word0 A2 $pending B $old_d] Y]
  $d_iterm connect $new_d
  say "  u_csr.read_data_q\[$bit\]: D from [$old_d getName] through eco_id_bit$bit ([$new_d getName])"
}
say "block ID patch: [expr {5 + [llength $set_bits]}] cells added"
