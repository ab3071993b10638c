# Clock insertion of the partition's Liberty view against flat timing of the four groups, one corner (sta)

proc fail {message} {
  puts "views-crosscheck: FAIL: $message"
  exit 1
}

foreach name {VIEWS_LIBERTY VIEWS_VIEW VIEWS_PARTITION_NETLIST VIEWS_PARTITION_SPEF VIEWS_PARTITION_CONSTRAINTS
              VIEWS_TOP_NETLIST VIEWS_TOP_SPEF VIEWS_TOP_CONSTRAINTS VIEWS_CORNER VIEWS_TOLERANCE VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(VIEWS_LIBERTY) $::env(VIEWS_VIEW) $::env(VIEWS_PARTITION_NETLIST) \
                $::env(VIEWS_PARTITION_SPEF) $::env(VIEWS_PARTITION_CONSTRAINTS) $::env(VIEWS_TOP_NETLIST) \
                $::env(VIEWS_TOP_SPEF) $::env(VIEWS_TOP_CONSTRAINTS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_TOLERANCE)
set work $::env(VIEWS_WORK)
file mkdir $work
set groups {u_group0 u_group1 u_group2 u_group3}
set pins {core_clk rd_clk wr_clk}
source [file join [file dirname [info script]] parasitic_annotation.tcl]

# clock tree path arcs of the view, in ns
set arc_pattern {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\)}
set handle [open $::env(VIEWS_VIEW)]
set text [read $handle]
close $handle
foreach pin $pins {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "the view $::env(VIEWS_VIEW) has no pin $pin"
  }
  set next [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
    if {![regexp [format $arc_pattern $type] $group -> rise fall]} {
      fail "pin $pin of the view has no $type arc"
    }
    set view($pin,rise,$side) $rise
    set view($pin,fall,$side) $fall
  }
}

proc edge_time {clock edge} {
  return [expr {[lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]] * 1e9}]
}

proc arrival {pin edge side} {
  return [get_property $pin arrival_${side}_$edge]
}

proc unannotated {label} {
  global work corner
  if {[catch {loaded_unannotated_drivers $work/unannotated_${label}_$corner.txt} count]} {
    fail $count
  }
  if {$count > 0} {
    fail "$count drivers with loads lack parasitics in the $label timing ($work/unannotated_${label}_$corner.txt)"
  }
}

if {[catch {
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
  }

  # the partition alone, as its view is written
  # The flow constraints are read without drivers and with propagated clocks. Only the arrivals at the cells on each
  # clock port's net are kept, which are the partition's own wire from the pin.
  read_verilog $::env(VIEWS_PARTITION_NETLIST)
  link_design head_group
  read_spef $::env(VIEWS_PARTITION_SPEF)
  set ::clock_tree_built 1
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  foreach file $::env(VIEWS_PARTITION_CONSTRAINTS) {
    source $file
  }
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_PARTITION_SPEF)
  set_clock_latency -source 0 [all_clocks]
  unannotated partition
  foreach pin $pins {
    set clock [get_clocks $pin]
    set loads($pin) {}
    foreach load [get_pins -quiet -of_objects [get_nets $pin] -filter "direction == input"] {
      set name [get_full_name $load]
      lappend loads($pin) $name
      foreach edge {rise fall} {
        foreach side {min max} {
          set wire($pin,$name,$edge,$side) [expr {[arrival $load $edge $side] - [edge_time $clock $edge]}]
        }
      }
    }
    if {![llength $loads($pin)]} {
      fail "the partition's $pin port drives no cell"
    }
    puts "views-crosscheck: $pin drives [join $loads($pin) {, }] in the partition"
  }

  # both levels flat, with the top's functional constraints
  # Linking takes the netlists that were read, so the partition's is read again.
  read_verilog $::env(VIEWS_PARTITION_NETLIST)
  read_verilog $::env(VIEWS_TOP_NETLIST)
  link_design verifier
  read_spef $::env(VIEWS_TOP_SPEF)
  foreach group $groups {
    read_spef -path $group $::env(VIEWS_PARTITION_SPEF)
  }
  set ::clock_tree_built 1
  source $::env(VIEWS_TOP_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  unannotated flat
} error]} {
  fail $error
}

# insertion at each group
# The top's part of a clock is its arrival at the partition's cells on the port's net less the partition's own wire
# to them (taken alone above), so the rest counts from the partition's pin as the view does. Arrivals are early at
# min and late at max, with the derates of the constraints.
set rows {}
set worst 0.0
foreach group $groups {
  set index [string index $group end]
  foreach pin $pins {
    set clock [get_clocks [expr {$pin eq "rd_clk" ? "rd_clk$index" : $pin}]]
    set registers {}
    foreach register [all_registers -clock [get_name $clock] -clock_pins] {
      if {[string match $group/* [get_full_name $register]]} {
        lappend registers $register
      }
    }
    if {![llength $registers]} {
      fail "[get_name $clock] reaches no register in $group"
    }
    foreach edge {rise fall} {
      foreach side {min max} {
        set offsets {}
        foreach name $loads($pin) {
          set load [get_pins -quiet $group/$name]
          if {![llength $load]} {
            fail "$group/$name is not in the flat netlist"
          }
          lappend offsets [expr {[arrival $load $edge $side] - [edge_time $clock $edge] - $wire($pin,$name,$edge,$side)}]
        }
        set top [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set arrivals [lmap register $registers {arrival $register $edge $side}]
        set extreme [expr {$side eq "min" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
        set flat [expr {$extreme - [edge_time $clock $edge] - $top}]
        set difference [expr {$flat - $view($pin,$edge,$side)}]
        if {abs($difference) > $worst} {
          set worst [expr {abs($difference)}]
        }
        lappend rows [list $group [get_name $clock] [llength $registers] $edge $side $top $flat \
                        $view($pin,$edge,$side) $difference]
      }
    }
  }
}

puts ""
puts "Clock insertion of the partition at $corner, from its pin ($::env(VIEWS_VIEW))"
puts [format "%-9s %-9s %9s %-5s %-4s %12s %12s %12s %10s" group clock registers edge side "top (ns)" \
        "flat (ns)" "view (ns)" "diff (ps)"]
foreach row $rows {
  lassign $row group clock count edge side top flat value difference
  puts [format "%-9s %-9s %9d %-5s %-4s %12.4f %12.4f %12.4f %10.1f" $group $clock $count $edge $side $top $flat \
          $value [expr {$difference * 1000}]]
}
set verdict [expr {$worst <= $tolerance ? "PASS" : "FAIL"}]
puts "views-crosscheck: $verdict at $corner: largest difference [format %.1f [expr {$worst * 1000}]] ps, allowed\
  [format %.1f [expr {$tolerance * 1000}]] ps"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
