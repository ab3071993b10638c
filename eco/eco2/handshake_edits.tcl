# Release 1.4 patch of release 1.3's routed top, sourced by flow/common/eco.tcl (ECO_EDIT_TCL) with ECO_REPAIR=0
#
# eco/eco2/cones.py lists the AHB slave's registers and the register file's read data registers with the input
# cones that the patched RTL's synthesis gives them (ECO2_CONES). We cut each listed pin from its old cone, remove
# the old gates that then drive nothing, and build the new cones next to the registers they feed. Cone inputs join
# the nearest net of the same signal with room under the fanout limit of 8, and the constant reset pins get tie cells
# of their own. No start cell is moved or resized.

package require json

set patch_block [ord::get_db_block]
set patch_fanout_limit 8
set patch_tie_group 4

# parasitics as eco.tcl read them
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts/parasitic_annotation.tcl]
set unannotated [loaded_unannotated_drivers $::env(REPORTS_DIR)/5_4_eco_unannotated.txt]
puts "ECO: $unannotated loaded drivers without parasitics"
if {$unannotated > 0} {
  error "handshake_edits.tcl: $unannotated loaded drivers have no parasitics from sign-off's SPEF"
}

set handle [open $::env(ECO2_CONES)]
set cones [json::json2dict [read $handle]]
close $handle

proc patch_unescape {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc patch_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]]}]
}

proc patch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc patch_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc patch_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "handshake_edits.tcl: net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc patch_add {master name} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "handshake_edits.tcl: no cell $master"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "handshake_edits.tcl: $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_cell $name]
  lappend ::patch_cells $inst
  return $inst
}

# Leaf signals: every net reached from the source through buffers carries the same value. A port's own net is left
# out where it has a buffer, so that the port keeps its one load.
proc patch_equivalents {net} {
  set result {}
  foreach candidate [patch_all_equivalents $net] {
    if {[llength [$candidate getBTerms]] == 0} {
      lappend result $candidate
    }
  }
  if {[llength $result] == 0} {
    return [list $net]
  }
  return $result
}

proc patch_all_equivalents {net} {
  set result {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend result $current
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [patch_is_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $result
}

proc patch_source_net {ref} {
  if {[dict exists $ref reg]} {
    set reg [dict get $ref reg]
    if {![dict exists $::registers $reg]} {
      error "handshake_edits.tcl: no register $reg in the top"
    }
    set iterm [[dict get $::registers $reg] findITerm [dict get $ref pin]]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [patch_new_net "[patch_escape $reg]_[dict get $ref pin]"]
    }
    return [$iterm getNet]
  }
  if {[dict exists $ref port]} {
    set bterm [[ord::get_db_block] findBTerm [dict get $ref port]]
    if {$bterm eq "NULL"} {
      error "handshake_edits.tcl: no port [dict get $ref port]"
    }
    return [$bterm getNet]
  }
  if {[dict exists $ref inst]} {
    set inst [[ord::get_db_block] findInst [patch_escape [dict get $ref inst]]]
    return [[$inst findITerm [dict get $ref pin]] getNet]
  }
  error "handshake_edits.tcl: cannot read the reference $ref"
}

# registers by name without Yosys's cell-type suffix
set registers [dict create]
foreach inst [$patch_block getInsts] {
  if {[patch_is_register $inst]} {
    dict set registers [patch_unescape [lindex [split [$inst getName] \$] 0]] $inst
  }
}

# old cones of the listed pins, up to registers, macros, tie cells, ports and the ports' own buffers
set old_cone [dict create]
proc patch_old_cone {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[llength [$current getBTerms]] > 0} {
      continue
    }
    set driver [patch_driver $current]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $::old_cone [$inst getName]] || [patch_is_register $inst] || [$master isBlock]
        || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    if {[patch_is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [llength [$input getBTerms]] > 0} {
        continue
      }
    }
    dict set ::old_cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}

set patch_cells {}
set targets {}
set kept 0
foreach edit [dict get $cones registers] {
  set reg [dict get $edit reg]
  if {[dict exists $registers $reg]} {
    set inst [dict get $registers $reg]
  } else {
    set inst [patch_add [dict get $edit master] [patch_escape [dict get $edit name]]]
    dict set registers $reg $inst
    puts "ECO: new register [$inst getName]"
  }
  dict for {pin ref} [dict get $edit pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "handshake_edits.tcl: [$inst getName] has no pin $pin"
    }
    # a pin already on its signal, through buffers, keeps its net
    if {[$iterm getNet] ne "NULL" && ([dict exists $ref reg] || [dict exists $ref port])
        && [lsearch -exact [patch_equivalents [patch_source_net $ref]] [$iterm getNet]] >= 0} {
      incr kept
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      patch_old_cone [$iterm getNet]
      $iterm disconnect
    }
    lappend targets [list $iterm $ref]
  }
}

# old gates that drive nothing now
set removed 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $old_cone {
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([patch_loads $net] > 0 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      puts "ECO: removed $name ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      dict unset old_cone $name
      incr removed
      set changed 1
    }
  }
}
puts "ECO: $kept listed pins already on their signal, $removed cells of the old cones removed"

# new gates and their nets
set new_nets [dict create]
proc patch_cone_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [patch_new_net $name]
  }
  return [dict get $::new_nets $name]
}
set gates [dict create]
foreach gate [dict get $cones gates] {
  set inst [patch_add [dict get $gate master] [dict get $gate name]]
  dict set gates [dict get $gate name] $inst
  dict for {pin ref} [dict get $gate pins] {
    lappend targets [list [$inst findITerm $pin] $ref]
  }
}

# Connect every reference. Leaf pins join their source net for the first placement and are then spread over the
# signal's nets with room; constant pins are collected for tie cells.
set leaf_pins [dict create]
set constant_pins [dict create 0 {} 1 {}]
foreach target $targets {
  lassign $target iterm ref
  if {[dict exists $ref net]} {
    $iterm connect [patch_cone_net [dict get $ref net]]
  } elseif {[dict exists $ref const]} {
    dict lappend constant_pins [dict get $ref const] $iterm
  } else {
    set source [patch_source_net $ref]
    $iterm connect [lindex [patch_equivalents $source] 0]
    dict lappend leaf_pins [$source getName] $iterm
  }
}

# first placement of the new cells: the mean of their start neighbours, then of all neighbours
proc patch_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points $other
      }
    }
  }
  return $points
}
set placed_cells [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $patch_cells {
    set x 0
    set y 0
    set count 0
    foreach other [patch_neighbours $inst] {
      set other_inst [$other getInst]
      if {[lsearch -exact $patch_cells $other_inst] >= 0 && ![dict exists $placed_cells [$other_inst getName]]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed_cells [$inst getName] 1
    }
  }
}

proc patch_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc patch_pin_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return ""
  }
  return [$inst getLocation]
}

# leaf pins: the nearest net of the signal with room; a new buffer where none has any
set buffers 0
dict for {source_name pins} $leaf_pins {
  set source [[ord::get_db_block] findNet $source_name]
  set candidates [patch_equivalents $source]
  foreach iterm $pins {
    $iterm disconnect
  }
  foreach iterm $pins {
    set here [patch_pin_location $iterm]
    set best ""
    set best_distance 0
    foreach net $candidates {
      if {[patch_loads $net] >= $::patch_fanout_limit} {
        continue
      }
      set driver [patch_driver $net]
      set there [expr {$driver eq "" ? "" : [[$driver getInst] getLocation]}]
      set distance [expr {$here eq "" || $there eq "" ? 0 : [patch_distance $here $there]}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set buffered [patch_new_net eco2_leaf_$buffers]
      set buffer [patch_add sg13g2_buf_2 eco2_leaf_buffer_$buffers]
      [$buffer findITerm X] connect $buffered
      set feed ""
      foreach net $candidates {
        if {[patch_loads $net] < $::patch_fanout_limit} {
          set feed $net
        }
      }
      if {$feed eq ""} {
        error "handshake_edits.tcl: every net of $source_name drives $::patch_fanout_limit loads"
      }
      [$buffer findITerm A] connect $feed
      set driver [patch_driver $feed]
      $buffer setLocation {*}[expr {$here eq "" ? [[$driver getInst] getLocation] : $here}]
      $buffer setPlacementStatus PLACED
      lappend candidates $buffered
      set best $buffered
      puts "ECO: eco2_leaf_buffer_$buffers on [$feed getName]"
      incr buffers
    }
    $iterm connect $best
  }
}

# constant pins: a tie cell for every few pins, among them
set ties 0
dict for {value pins} $constant_pins {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set output [expr {$value ? "L_HI" : "L_LO"}]
  set pins [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $::patch_tie_group} {
    set group [lrange $pins $first [expr {$first + $::patch_tie_group - 1}]]
    set net [patch_new_net eco2_tie_$ties]
    set tie [patch_add $master eco2_tie_cell_$ties]
    [$tie findITerm $output] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr ties
  }
}

# new nets over the fanout limit get buffers, each for the nearest group of loads, in as many levels as it takes
set pending [dict values $new_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $patch_fanout_limit} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $patch_fanout_limit} {
    set group [lrange $loads $first [expr {$first + $patch_fanout_limit - 1}]]
    set buffered [patch_new_net eco2_fanout_$buffers]
    set buffer [patch_add sg13g2_buf_2 eco2_fanout_buffer_$buffers]
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffered
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  lappend pending $net
}

# The new registers get a branch of their own on the hclk tree, as deep as the others: the tree's eight leaves and
# its first level are full (8 loads each), and its root net drives only the first level's buffer.
set leaf ""
dict for {reg inst} $registers {
  if {[string match u_ahb_slave.* $reg] && [lsearch -exact $patch_cells $inst] < 0} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
set first_level [[patch_driver $leaf] getInst]
set first_net [[$first_level findITerm A] getNet]
set root_buffer [[patch_driver $first_net] getInst]
set root_net [[$root_buffer findITerm A] getNet]
set clock_master [[$first_level getMaster] getName]
puts "ECO: hclk branch from [$root_net getName] ([patch_loads $root_net] loads) through two $clock_master"
set new_registers {}
foreach inst $patch_cells {
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend new_registers $inst
  }
}
set branch_net [patch_new_net eco2_clock_branch]
set branch [patch_add $clock_master eco2_clock_buffer_0]
[$branch findITerm A] connect $root_net
[$branch findITerm X] connect $branch_net
$branch setLocation {*}[$root_buffer getLocation]
$branch setPlacementStatus PLACED
set leaves [expr {([llength $new_registers] + $patch_fanout_limit - 1) / $patch_fanout_limit}]
set per_leaf [expr {([llength $new_registers] + $leaves - 1) / $leaves}]
for {set index 0} {$index < $leaves} {incr index} {
  set group [lrange $new_registers [expr {$index * $per_leaf}] [expr {($index + 1) * $per_leaf - 1}]]
  set leaf_net [patch_new_net eco2_clock_leaf_$index]
  set leaf_buffer [patch_add $clock_master eco2_clock_buffer_[expr {$index + 1}]]
  [$leaf_buffer findITerm A] connect $branch_net
  [$leaf_buffer findITerm X] connect $leaf_net
  set x 0
  set y 0
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf_net
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $leaf_buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $leaf_buffer setPlacementStatus PLACED
  puts "ECO: [llength $group] new registers on eco2_clock_leaf_$index"
}

# every new cell is connected on every pin it has
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "handshake_edits.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set registers_added 0
foreach inst $patch_cells {
  if {[patch_is_register $inst]} {
    incr registers_added
  }
}
puts "ECO: [llength $patch_cells] cells added ($registers_added registers, [dict size $gates] gates, $ties tie cells,\
  $buffers buffers, [expr {$leaves + 1}] clock buffers), $removed removed"
