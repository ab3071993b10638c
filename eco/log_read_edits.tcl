# Release 1.1 patch of release 1.0's routed top, sourced by flow/common/eco.tcl (ECO_EDIT_TCL) with ECO_REPAIR=0
#
# A LOG read of an entry not yet written returns 0. We add only new cells: the wrap register and the held compare
# result of eco/count_log.patch, a ripple compare of the read entry against the log pointer, and one OR gate a bit on
# the count log's leg of the read multiplexer, just after the bank select. No cell of release 1.0 is removed or moved,
# and the address decode into the register file's read-data flops gains no gate. The new cells are placed next to
# the cells they connect to, and eco.tcl legalizes them into free sites and routes only the nets whose pins changed.

set patch_block [ord::get_db_block]
set ::patch_cells {}

# parasitics as eco.tcl read them
# Every loaded net of release 1.0's top must carry sign-off's parasitics, so that the slacks printed before and
# after the edits are sign-off's. The partition's ECO reads some of its clock-buffer names wrongly (STA-1648); this
# top has no such names, and the count below shows it.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts/parasitic_annotation.tcl]
set unannotated [loaded_unannotated_drivers $::env(REPORTS_DIR)/5_4_eco_unannotated.txt]
puts "ECO: $unannotated loaded drivers without parasitics"
if {$unannotated > 0} {
  error "log_read_edits.tcl: $unannotated loaded drivers have no parasitics from sign-off's SPEF"
}

# The database keeps the brackets of a flattened name escaped (pointer\[8\]).
proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "log_read_edits.tcl: no instance $name in release 1.0's top"
  }
  return $inst
}

proc patch_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "log_read_edits.tcl: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Buffers and delay cells that repair put on a net change no logic value.
proc patch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# the logic cell behind a net, through buffers
proc patch_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![patch_is_buffer $driver]} {
      return $driver
    }
    set net [patch_net $driver A]
  }
}

# logic-cell input pins that a net reaches, through buffers, leaving out the scan chain
proc patch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {[patch_is_buffer $inst]} {
      lappend loads {*}[patch_loads [patch_net $inst X]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc patch_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The scan-chain input (SCD) that a signal drives through its buffer tree, if any
proc patch_scan_load {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[patch_is_buffer [$iterm getInst]]} {
        lappend pending [patch_net [$iterm getInst] X]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
  }
  return ""
}

# A new buffer beside a scan input takes that input over, and its net is free for new loads: the net before it keeps
# its load and nearly its wire, and only the shift path gains a buffer.
proc patch_scan_buffer {chain} {
  set source [$chain getNet]
  set index [llength $::patch_cells]
  set shifted [patch_new_net eco1_scan_tap_$index]
  $chain disconnect
  $chain connect $shifted
  patch_add sg13g2_buf_1 eco1_scan_buffer_$index [[$chain getInst] getLocation] [list A $source X $shifted]
  puts "ECO: [[$chain getInst] getName]/SCD moved behind eco1_scan_buffer_$index from [$source getName]"
  return $shifted
}

# Of the nets that carry one signal (a register's output and its buffer tree), the one with the fewest loads, so
# that a new load keeps every net within the kit's fanout of 8, or a scan buffer's net where every one is full
proc patch_tap {net} {
  set best $net
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[patch_fanout $current] < [patch_fanout $best]} {
      set best $current
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [patch_is_buffer [$iterm getInst]]} {
        lappend pending [patch_net [$iterm getInst] X]
      }
    }
  }
  if {[patch_fanout $best] < 8} {
    return $best
  }
  set chain [patch_scan_load $net]
  if {$chain eq ""} {
    error "log_read_edits.tcl: every net of [$net getName] already drives 8 loads, none of them a scan input"
  }
  return [patch_scan_buffer $chain]
}

# A tap that adds no load and no wire to the signal's own nets, for signals on critical paths: behind a new scan
# buffer where the signal drives a scan input, else behind a new buffer beside its driver.
proc patch_isolated_tap {net} {
  set chain [patch_scan_load $net]
  if {$chain ne ""} {
    return [patch_scan_buffer $chain]
  }
  if {[patch_fanout $net] >= 8} {
    error "log_read_edits.tcl: [$net getName] drives 8 loads and no scan input"
  }
  set driver [patch_source $net]
  set index [llength $::patch_cells]
  set isolated [patch_new_net eco1_isolated_$index]
  patch_add sg13g2_buf_1 eco1_isolation_buffer_$index [$driver getLocation] [list A $net X $isolated]
  return $isolated
}

proc patch_add {master name location connections} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "log_read_edits.tcl: no cell $master"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "log_read_edits.tcl: $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::patch_cells $inst
  return $inst
}

proc patch_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "log_read_edits.tcl: net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc patch_location {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# release 1.0 registers that the patch reads
set read_issued [patch_inst {u_count_log.read_issued_q$_DFF_PN0_}]
set read_bank [patch_inst {u_count_log.read_bank_q$_DFFE_PN0P_}]
set pointer_flops {}
set entry_flops {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend pointer_flops [patch_inst "u_count_log.pointer\[$bit\]\$_DFFE_PN0P_"]
  lappend entry_flops [patch_inst "u_ahb_slave.address\[$bit\]\$_DFFE_PN0P_"]
}
set log_flops [concat $pointer_flops [list $read_issued $read_bank]]
set log_site [patch_location $log_flops]

# clock and reset leaves
# The new registers hang on the count log's own core_clk and reset leaves, on those with the most room below the
# fanout limit, so the clock tree gains two sinks and no buffer.
set clock_net ""
set reset_net ""
foreach inst $log_flops {
  set net [patch_net $inst CLK]
  if {$clock_net eq "" || [patch_fanout $net] < [patch_fanout $clock_net]} {
    set clock_net $net
  }
  set net [patch_net $inst RESET_B]
  if {$reset_net eq "" || [patch_fanout $net] < [patch_fanout $reset_net]} {
    set reset_net $net
  }
}
if {[patch_fanout $clock_net] > 6 || [patch_fanout $reset_net] > 6} {
  error "log_read_edits.tcl: no count log clock or reset leaf with room for two more registers"
}
puts "ECO: new registers on clock leaf [$clock_net getName] ([patch_fanout $clock_net] sinks) and reset net [$reset_net getName]"

# wrap register
# The pointer's top bit falls only when the pointer wraps from 511 to 0, so the wrap is that bit high with its next
# state low: wrapped <= wrapped | (pointer[8] & !next(pointer[8])).
set pointer_top [lindex $pointer_flops 8]
set wrapped_net [patch_new_net {u_count_log.wrapped_q}]
set next_top_low [patch_new_net eco1_pointer_top_falls]
set wrapped_next [patch_new_net eco1_wrapped_next]
patch_add sg13g2_inv_1 eco1_pointer_top_inv $log_site \
  [list A [patch_tap [patch_net $pointer_top D]] Y $next_top_low]
patch_add sg13g2_a21o_1 eco1_wrapped_set $log_site \
  [list A1 [patch_tap [patch_net $pointer_top Q]] A2 $next_top_low B1 $wrapped_net X $wrapped_next]
patch_add sg13g2_dfrbpq_1 {u_count_log.wrapped_q$_DFFE_PN0P_} $log_site \
  [list CLK $clock_net RESET_B $reset_net D $wrapped_next Q $wrapped_net]

# entry at or above the pointer
# A ripple compare from bit 0: carry[i+1] is entry[i] where the bits differ and carry[i] where they agree, and
# carry[1] = entry[0] | !pointer[0], so carry[9] is entry >= pointer.
# The entry bits are the AHB slave's address registers, whose nets start the top's worst setup path (the address
# decode into the read-data flops), so they are tapped without a load or wire on those nets: a first try with plain
# taps took 53 ps from that path.
set carry [patch_new_net eco1_at_or_above_1]
patch_add sg13g2_nand2b_1 eco1_compare_0 $log_site \
  [list A_N [patch_isolated_tap [patch_net [lindex $entry_flops 0] Q]] \
    B [patch_tap [patch_net [lindex $pointer_flops 0] Q]] Y $carry]
for {set bit 1} {$bit < 9} {incr bit} {
  set entry [patch_isolated_tap [patch_net [lindex $entry_flops $bit] Q]]
  set pointer [patch_tap [patch_net [lindex $pointer_flops $bit] Q]]
  set differ [patch_new_net eco1_differ_$bit]
  set next_carry [patch_new_net eco1_at_or_above_[expr {$bit + 1}]]
  patch_add sg13g2_xor2_1 eco1_differ_gate_$bit $log_site [list A $entry B $pointer X $differ]
  patch_add sg13g2_mux2_1 eco1_compare_$bit $log_site [list A0 $carry A1 $entry S $differ X $next_carry]
  set carry $next_carry
}

# compare result, taken when the read goes to the SRAM
# read_issued_q is loaded with read_go every cycle, so its D net is read_go.
set unwritten [patch_new_net eco1_read_unwritten]
set unwritten_net [patch_new_net {u_count_log.unwritten_q}]
set unwritten_next [patch_new_net eco1_unwritten_next]
patch_add sg13g2_nor2b_1 eco1_unwritten_gate $log_site [list A $wrapped_net B_N $carry Y $unwritten]
patch_add sg13g2_mux2_1 eco1_unwritten_hold $log_site \
  [list A0 $unwritten_net A1 $unwritten S [patch_tap [patch_net $read_issued D]] X $unwritten_next]
patch_add sg13g2_dfrbpq_1 {u_count_log.unwritten_q$_DFFE_PN0P_} $log_site \
  [list CLK $clock_net RESET_B $reset_net D $unwritten_next Q $unwritten_net]

# bank select of each read-data bit
# Synthesis made each bit's select as nand2b(A_N = bank 1 data, B = read_bank_q) into o21ai(read_bank_q, bank 0 data,
# B1 = the nand2b), whose output is the inverted word. We check that structure before touching it.
set legs {}
set read_bank_net [patch_net $read_bank Q]
for {set bit 0} {$bit < 32} {incr bit} {
  set bank0 [patch_inst "u_count_log.g_bank\[0\].u_sram.read_data\[$bit\]\$_DFF_PN0_"]
  set bank1 [patch_inst "u_count_log.g_bank\[1\].u_sram.read_data\[$bit\]\$_DFF_PN0_"]
  set loads0 [patch_loads [patch_net $bank0 Q]]
  set loads1 [patch_loads [patch_net $bank1 Q]]
  if {[llength $loads0] != 1 || [llength $loads1] != 1} {
    error "log_read_edits.tcl: bank data bit $bit has [llength $loads0] and [llength $loads1] loads, not one each"
  }
  set select [[lindex $loads0 0] getInst]
  set first [[lindex $loads1 0] getInst]
  if {![string match sg13g2_o21ai_* [[$select getMaster] getName]]
      || ![string match sg13g2_nand2b_* [[$first getMaster] getName]]
      || [[lindex $loads1 0] getMTerm] ne [[$first getMaster] findMTerm A_N]
      || [patch_source [patch_net $first B]] ne $read_bank
      || [patch_source [patch_net $select B1]] ne $first} {
    error "log_read_edits.tcl: the bank select of bit $bit is not the structure that synthesis made"
  }
  set bank0_pin [[[lindex $loads0 0] getMTerm] getName]
  set other_pin [expr {$bank0_pin eq "A1" ? "A2" : "A1"}]
  if {$bank0_pin eq "B1" || [patch_source [patch_net $select $other_pin]] ne $read_bank} {
    error "log_read_edits.tcl: the bank select of bit $bit is not the structure that synthesis made"
  }
  lappend legs [list $bit $select]
}

# clearing gates
# The select's output is the inverted word, so an OR with unwritten_q clears the word. Its loads stay on their net,
# which the OR gate drives now.
set clear_gates {}
foreach leg $legs {
  lassign $leg bit select
  set leg_net [patch_net $select Y]
  set selected [patch_new_net eco1_log_word_n_$bit]
  [$select findITerm Y] disconnect
  [$select findITerm Y] connect $selected
  lappend clear_gates [list $bit [patch_add sg13g2_or2_1 eco1_clear_$bit [$select getLocation] \
    [list A $selected X $leg_net]]]
}

# unwritten_q to the 32 clearing gates
# Four buffers, each for eight gates that lie together, keep every net within the fanout limit.
set clear_gates [lsort -command {apply {{a b} {
  lassign [[lindex $a 1] getLocation] ax ay
  lassign [[lindex $b 1] getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $clear_gates]
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $clear_gates [expr {8 * $group}] [expr {8 * $group + 7}]]
  set insts {}
  foreach member $members {
    lappend insts [lindex $member 1]
  }
  set branch [patch_new_net eco1_unwritten_branch_$group]
  patch_add sg13g2_buf_4 eco1_unwritten_buffer_$group [patch_location $insts] [list A $unwritten_net X $branch]
  foreach inst $insts {
    [$inst findITerm B] connect $branch
  }
}

puts "ECO: [llength $::patch_cells] cells added for the LOG read of unwritten entries"
foreach inst $::patch_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO:   %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$patch_block getDbUnitsPerMicron]}] [expr {double($y) / [$patch_block getDbUnitsPerMicron]}]]
}
