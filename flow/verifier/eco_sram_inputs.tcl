# ECO edit at the top, sourced by flow/common/eco.tcl (ECO_EDIT_TCL): a buffer beside each SRAM input whose slew, on
# sign-off's wires, is over ECO_SRAM_PIN_SLEW (ns)
#
# The count-log SRAMs' inputs allow 0.595 ns at the slow corner (their Liberty max_transition), the standard cells'
# 2.5 ns. Nets from the verdict arbiter run up to 300 um to the SRAMs, and after two ECO rounds sign-off read 0.680
# and 0.654 ns on two of them (verifier_signoff_1), where repair_design, which times the nets that it builds without
# wires, had seen them under the limit. A buffer beside the pin takes the long wire's slew at a standard-cell input
# and drives only a short wire to the pin. The nets are timed here on the SPEF that eco.tcl has read, so the slews
# are sign-off's; the threshold keeps a margin below the limit for the wires that the round reroutes.

foreach name {ECO_SRAM_PIN_SLEW ECO_SRAM_PIN_OFFSET ECO_SRAM_BUFFER} {
  if {![info exists ::env($name)]} {
    error "eco_sram_inputs.tcl: $name is not set"
  }
}
set threshold $::env(ECO_SRAM_PIN_SLEW)
set offset $::env(ECO_SRAM_PIN_OFFSET)
set edit_block [ord::get_db_block]
set edit_dbu [$edit_block getDbUnitsPerMicron]

set edit_pins {}
foreach cell [get_cells *] {
  if {![string match RM_IHPSG13_1P_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      lappend edit_pins [list $pin $slew]
    }
  }
}
puts "ECO: [llength $edit_pins] SRAM inputs over $threshold ns of slew"

set edit_count 0
foreach entry $edit_pins {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco_sram_inputs.tcl: [get_full_name $pin] has no pin shape"
  }
  # The buffer goes outside the macro, off the edge that the pin lies on.
  set box [$inst getBBox]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {-$offset}] 0] \
    [list [expr {[$box xMax] - $x}] $offset 0] \
    [list [expr {$y - [$box yMin]}] 0 [expr {-$offset}]] \
    [list [expr {[$box yMax] - $y}] 0 $offset]]
  lassign [lindex [lsort -real -index 0 $sides] 0] distance dx dy
  set x_um [expr {double($x) / $edit_dbu + $dx}]
  set y_um [expr {double($y) / $edit_dbu + $dy}]
  insert_buffer -buffer_cell $::env(ECO_SRAM_BUFFER) -load_pins [list $pin] -location [list $x_um $y_um] \
    -buffer_name eco_sram_buf_$edit_count -net_name eco_sram_net_$edit_count
  puts [format "ECO: %s at %.3f ns buffered at (%.1f, %.1f) um" [get_full_name $pin] $slew $x_um $y_um]
  incr edit_count
}
puts "ECO: $edit_count buffers beside SRAM inputs"
