# ECO edits at the top, sourced by flow/common/eco.tcl (ECO_EDIT_TCL), on the slews of sign-off's wires: a buffer beside
# each SRAM input over ECO_SRAM_PIN_SLEW (ns), and a stronger driver for each net whose standard-cell or partition
# inputs are over ECO_CELL_PIN_SLEW
#
# The count-log SRAMs' inputs allow 0.595 ns at the slow corner (their Liberty max_transition), the standard cells'
# 2.5 ns. Nets from the verdict arbiter run up to 300 um to the SRAMs, and after two ECO rounds sign-off read 0.680
# and 0.654 ns on two of them (verifier_signoff_1), where repair_design, which times the nets that it builds without
# wires, had seen them under the limit. A buffer beside the pin takes the long wire's slew at a standard-cell input
# and drives only a short wire to the pin. The nets are timed here on the SPEF that eco.tcl has read, so the slews
# are sign-off's; the threshold keeps a margin below the limit for the wires that the round reroutes.

foreach name {ECO_SRAM_PIN_SLEW ECO_SRAM_PIN_OFFSET ECO_SRAM_BUFFER ECO_CELL_PIN_SLEW ECO_DRIVER_BUFFER} {
  if {![info exists ::env($name)]} {
    error "eco_slew_edits.tcl: $name is not set"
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
    error "eco_slew_edits.tcl: [get_full_name $pin] has no pin shape"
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

# long nets of standard cells
# The second round's repair_design splits a long net with buffers that it times without wires. One of them, a
# sg13g2_buf_1 at the west edge, drove 2.4 mm to the east strip and sign-off read 2.516 ns at its load against 2.507
# (make_signoff_3). Its driver is swapped for a stronger buffer in place, or, where the driver is no buffer, a buffer
# goes beside it and takes every load.
set cell_threshold $::env(ECO_CELL_PIN_SLEW)
set slow_nets [dict create]
foreach cell [get_cells *] {
  if {[string match RM_IHPSG13_1P_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $cell_threshold} {
      set name [get_full_name $net]
      if {![dict exists $slow_nets $name] || [dict get $slow_nets $name] < $slew} {
        dict set slow_nets $name $slew
      }
    }
  }
}
puts "ECO: [dict size $slow_nets] nets with inputs over $cell_threshold ns of slew"

set driver_count 0
dict for {name slew} $slow_nets {
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "eco_slew_edits.tcl: $name has [llength $drivers] cell drivers"
  }
  set driver [get_cells -of_objects $drivers]
  set master [get_property $driver ref_name]
  if {[string match sg13g2_buf_* $master]} {
    replace_cell $driver $::env(ECO_DRIVER_BUFFER)
    puts [format "ECO: %s at %.3f ns, driver %s from %s to %s" $name $slew [get_full_name $driver] $master \
      $::env(ECO_DRIVER_BUFFER)]
  } else {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set inst [sta::sta_to_db_inst $driver]
    lassign [$inst getLocation] x y
    set x_um [expr {double($x) / $edit_dbu}]
    set y_um [expr {double($y) / $edit_dbu}]
    insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -load_pins $loads -location [list $x_um $y_um] \
      -buffer_name eco_driver_buf_$driver_count -net_name eco_driver_net_$driver_count
    puts [format "ECO: %s at %.3f ns, buffer beside %s (%s)" $name $slew [get_full_name $driver] $master]
  }
  incr driver_count
}
puts "ECO: $driver_count long nets given a stronger driver"

# SRAM outputs over three quarters of their capacitance limit
# The count-log SRAMs' outputs allow 0.064 pF. In the layout with spare cells, sign-off read up to 75.45 fF on seven
# read-data nets of the second bank, which the repairs of the first two rounds had left alone. A buffer beside such a
# pin takes every load, so the SRAM drives only a short wire. The design limit is lowered for this search alone and
# the report is read back from a file, since STA gives no pin's capacitance to Tcl.
set cap_threshold $::env(ECO_SRAM_OUTPUT_CAP)
set cap_report $::env(REPORTS_DIR)/5_4_eco_sram_output_cap.rpt
set_max_capacitance $cap_threshold [current_design]
sta::redirect_file_begin $cap_report
report_check_types -max_capacitance -violators -digits 4
sta::redirect_file_end
set_max_capacitance 1.0 [current_design]
set output_pins {}
set report [open $cap_report]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit load slack]} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $pin] == 1 && [string match RM_IHPSG13_1P_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend output_pins [list $pin $load]
    }
  }
}
close $report
puts "ECO: [llength $output_pins] SRAM outputs over $cap_threshold pF"

set output_count 0
foreach entry $output_pins {
  lassign $entry pin load
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco_slew_edits.tcl: [get_full_name $pin] has no pin shape"
  }
  set box [$inst getBBox]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {-$offset}] 0] \
    [list [expr {[$box xMax] - $x}] $offset 0] \
    [list [expr {$y - [$box yMin]}] 0 [expr {-$offset}]] \
    [list [expr {[$box yMax] - $y}] 0 $offset]]
  lassign [lindex [lsort -real -index 0 $sides] 0] distance dx dy
  set x_um [expr {double($x) / $edit_dbu + $dx}]
  set y_um [expr {double($y) / $edit_dbu + $dy}]
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  insert_buffer -buffer_cell $::env(ECO_SRAM_BUFFER) -load_pins $loads -location [list $x_um $y_um] \
    -buffer_name eco_sram_out_buf_$output_count -net_name eco_sram_out_net_$output_count
  puts [format "ECO: %s at %.4f pF buffered at (%.1f, %.1f) um" [get_full_name $pin] $load $x_um $y_um]
  incr output_count
}
puts "ECO: $output_count buffers beside SRAM outputs"
