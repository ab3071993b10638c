# Top pins by interface and side
source flow/common/pin_edges.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_bottom + $core_top) / 2}]

# west: each group's ports level with the same pins of its partition
# wr_clk and wr_rst_n are shared, so they enter once at mid height and are distributed along the west strip.
set partitions_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set partitions_right [expr {max($partitions_right, [[$inst getBBox] xMax] / double($dbu))}]
  regexp {(\d+)$} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rd_clk|rd_rst_n|rd_data|rd_valid|rd_start|wr_data|wr_valid|wr_start)(\[\d+\])?$} $pin -> base bit]} {
      continue
    }
    set box [$iterm getBBox]
    set level [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name "$base$group$bit" -layer Metal3 -location [list $die_left $level] -force_to_die_boundary
  }
}
place_along_edge {wr_clk wr_rst_n} west [expr {$middle + 4}] [expr {$middle - 4}] Metal3

# east: clock, reset and the two links at mid height, beside the arbiters
set east [concat core_clk core_rst_n verdict_valid verdict_ready [bus_bits verdict_data 24] \
  replay_valid replay_ready replay_last [bus_bits replay_id 13] [bus_bits replay_data 64]]
set half_span [expr {$::env(EAST_PIN_SPAN) / 2.0}]
place_along_edge $east east [expr {$middle + $half_span}] [expr {$middle - $half_span}] Metal3

# north: AHB-Lite over the east strip
set bus [concat hclk hresetn hsel [bus_bits haddr 12] [bus_bits htrans 2] hwrite [bus_bits hsize 3] \
  [bus_bits hwdata 32] hready [bus_bits hrdata 32] hreadyout hresp]
place_along_edge $bus north [expr {$partitions_right + 40}] [expr {$die_right - 20}] Metal2

# south: the partitions' chains and the test controls under the west strip, the top's own chains under the east strip
# The partitions stand on the south edge and leave no rows under them, so an input buffer of a pin between the
# strips could only be placed hundreds of microns away. The partitions' test pins open into the channels at
# their west ends, next to the west strip.
set partitions_left [expr {$die_right}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partitions_left [expr {min($partitions_left, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set group_test [list test_mode scan_en]
for {set chain 2} {$chain < 14} {incr chain} {
  lappend group_test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along_edge $group_test south [expr {$die_left + 2}] [expr {$partitions_left - 4}] Metal2
set top_test [list {scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]}]
place_along_edge $top_test south [expr {$partitions_right + 60}] [expr {$partitions_right + 120}] Metal2
