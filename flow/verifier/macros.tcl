# Partitions stacked on the west edge, group0 at the north; log SRAMs in the east strip under the AHB logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Placed directly rather than by place_macro, which shifts a macro to align its pins with the tracks.
proc place_at {inst x y {orient R0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {int(floor($x * $dbu / 10)) * 10}] [expr {int(round($y * $dbu / 10)) * 10}]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at [$inst getLocation], $orient"
}

# partitions
set partitions [instances_of $block $::env(PARTITION_MASTER)]
set master [[lindex $partitions 0] getMaster]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set x [expr {$core_left + $::env(WEST_STRIP)}]
set y $core_top
foreach inst $partitions {
  set y [expr {$y - $partition_height}]
  place_at $inst $x $y
  set y [expr {$y - $::env(PARTITION_CHANNEL)}]
}

# log SRAMs, turned so that their pins face west, stacked flush with the east edge above the east pins
# Stacked unturned, the upper SRAM's nets had to cross the lower one on Metal4 and TopMetal1, where its supply pins
# and straps leave no track, and detailed routing stalled. Turned, every SRAM net leaves into the strip west of
# the pins, which is open towards the register file in the north and the arbiters in the south.
set srams [instances_of $block $::env(SRAM_MASTER)]
set master [[lindex $srams 0] getMaster]
set width [expr {[$master getHeight] / double($dbu)}]
set height [expr {[$master getWidth] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set x [expr {$core_right - $width}]
set y [expr {($core_top + $core_bottom) / 2 + $::env(EAST_PIN_SPAN) / 2 + $::env(SRAM_PIN_HALO) + $::env(SRAM_SOFT_DEPTH)}]
foreach inst [lreverse $srams] {
  place_at $inst $x $y R270
  set y [expr {$y + $height + 4 * $::env(SRAM_SIDE_HALO)}]
}
