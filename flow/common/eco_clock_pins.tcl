# ECO edit, sourced by flow/common/eco.tcl (ECO_EDIT_TCL): a clock buffer halfway along the wire to each register
# or clock-gate clock pin that lies over ECO_CLOCK_PIN_REACH (um) from the cell that drives its clock net
#
# Sign-off allows 150 ps of clock-pin slew at the typical corner. The tree builder clusters the sinks of a small gated
# clock by location, and a flop that placement pulled far from its siblings can end a leaf wire of close to a
# millimetre (u_write_fifo/read_data[4], 848 um from its buffer, read 152.8 ps at typical in make_signoff_2). A buffer
# at the middle drives only that pin, so each half of the wire sees about a quarter of the delay. The pins are chosen
# by distance, because the ECO's reading of sign-off's SPEF leaves some clock pins unannotated (STA-1648), so their
# slew cannot be read here. The hold and setup repairs that follow see the changed arrival.

foreach name {ECO_CLOCK_PIN_REACH ECO_CLOCK_BUFFER} {
  if {![info exists ::env($name)]} {
    error "eco_clock_pins.tcl: $name is not set"
  }
}
set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]
set clock_reach [expr {$::env(ECO_CLOCK_PIN_REACH) * $clock_dbu}]

# far clock pins
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] driver_found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  if {!$found || !$driver_found} {
    error "eco_clock_pins.tcl: [get_full_name $pin] or its driver has no shape"
  }
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $clock_reach} {
    lappend clock_pins [list $pin [expr {($x + $driver_x) / 2.0 / $clock_dbu}] \
      [expr {($y + $driver_y) / 2.0 / $clock_dbu}] [expr {double($distance) / $clock_dbu}]]
  }
}
puts "ECO: [llength $clock_pins] clock pins over $::env(ECO_CLOCK_PIN_REACH) um from their drivers"

set clock_count 0
foreach entry $clock_pins {
  lassign $entry pin x_um y_um distance
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [list $pin] -location [list $x_um $y_um] \
    -buffer_name eco_clock_buf_$clock_count -net_name eco_clock_net_$clock_count
  puts [format "ECO: %s %.0f um from its driver, buffer at (%.1f, %.1f) um" [get_full_name $pin] $distance $x_um $y_um]
  incr clock_count
}
puts "ECO: $clock_count clock buffers"
