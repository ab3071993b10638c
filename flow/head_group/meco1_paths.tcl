# Slack of every register input behind the nets that the metal-only change routed, at one corner (sta)
#
# The session with the changed netlist (MECO1_ENDPOINTS unset) finds the endpoints and writes them; the session with
# release 1.2's netlist reads that list, so that both report the same pins.

proc fail {message} {
  puts "meco1-paths: FAIL: $message"
  exit 1
}

foreach name {CORNER NETLIST SPEF NETS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
source $::env(ROOT)/scripts/timing_libraries.tcl
set libraries [corner_libraries $::env(CORNER) platform]
read_liberty [dict get $libraries cells]
read_liberty [dict get $libraries partition_sram]
read_verilog $::env(NETLIST)
link_design head_group
read_spef $::env(SPEF)
# The constraints count the port budgets from the mean clock arrival at the registers, which the sign-off tool's helper
# measures on the built tree only when this is declared before they are read (as flat timing does); without it every
# input's hold path starts at the ideal clock edge and reads about 0.55 ns short at fast.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/head_group_func.sdc
set_propagated_clock [all_clocks]

set check [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
if {[info exists ::env(MECO1_ENDPOINTS)] && $::env(MECO1_ENDPOINTS) ne ""} {
  set channel [open $::env(MECO1_ENDPOINTS)]
  set endpoints [lmap line [split [string trim [read $channel]] \n] { lindex [split $line " "] 0 }]
  close $channel
} else {
  set nets {}
  foreach name [split [string trim $::env(NETS)] \n] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "no net $name in the netlist"
    }
    lappend nets $net
  }
  set endpoints {}
  foreach net $nets {
    foreach path_end [find_timing_paths -through $net -path_delay $check -group_path_count 10000 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [$path_end pin]]
    }
  }
  set endpoints [lsort -unique $endpoints]
}
if {[llength $endpoints] == 0} {
  fail "no endpoints"
}

set output [open $::env(OUTPUT) w]
foreach name $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  set slack [get_property $pin slack_$check]
  if {![string is double -strict $slack]} {
    fail "no $check slack at $name"
  }
  puts $output [format "%s %.3f" $name $slack]
}
close $output
puts "meco1-paths: [llength $endpoints] endpoints at $::env(CORNER) ($check) in $::env(OUTPUT)"
