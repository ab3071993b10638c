# Hand-off SDC read back on the final netlist and SPEF, with nothing from sign-off (sta)

proc fail {message} {
  puts "views-readback: FAIL: $message"
  exit 1
}

foreach name {VIEWS_LIBERTY VIEWS_DESIGN VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_MODE VIEWS_CORNER VIEWS_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(VIEWS_LIBERTY) $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength [info procs ::clock_arrival::*]] || [llength [info procs ::at_mean_arrival]]} {
  fail "the sign-off helper is loaded"
}
set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Every warning while the SDC is read is an error, so that a name that matches nothing is not dropped quietly.
rename ::sta::sta_warn ::sta::views_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "$id $message"
  ::sta::views_sta_warn $id $message
}

if {[catch {
  # design
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design

  # hand-off constraints and parasitics
  set ::sdc_warnings {}
  read_sdc $::env(VIEWS_SDC)
  if {[llength $::sdc_warnings]} {
    error "[llength $::sdc_warnings] warnings while reading $::env(VIEWS_SDC), the first: [lindex $::sdc_warnings 0]"
  }
  read_spef $::env(VIEWS_SPEF)

  # analysis as sign-off sets it
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

  # The Liberty view of the corner, when given, must read as one cell with the netlist's ports.
  if {[info exists ::env(VIEWS_VIEW)] && $::env(VIEWS_VIEW) ne ""} {
    read_liberty $::env(VIEWS_VIEW)
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
      error "$::env(VIEWS_VIEW) holds no cell $design"
    }
    # write_timing_model lists the supply ports as plain inputs without arcs.
    set view_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
        lappend view_pins [get_name $pin]
      }
    }
    set view_pins [lsort $view_pins]
    set ports [lsort [lmap port [get_ports *] { get_name $port }]]
    if {$view_pins ne $ports} {
      error "the pins of $::env(VIEWS_VIEW) differ from the netlist's ports ([llength $view_pins] against [llength $ports])"
    }
    puts "views-readback: $::env(VIEWS_VIEW) has the netlist's [llength $ports] ports"
  }
} error]} {
  fail $error
}

if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  fail "no worst slack at $mode $corner (setup '$setup', hold '$hold')"
}
set output [open $::env(VIEWS_SLACK) w]
puts $output [format "%s %s setup %.6f hold %.6f" $mode $corner $setup $hold]
close $output
puts [format "views-readback: %s %s setup %.6f hold %.6f ns" $mode $corner $setup $hold]
