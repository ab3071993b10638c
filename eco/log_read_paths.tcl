# Setup slack of the paths that the LOG read patch touches, on one top's sign-off netlist and parasitics (sta)
#
# TOP_SIGNOFF names the sign-off run folder of the top (verifier for release 1.0, verifier_eco1 for release 1.1),
# CORNER slow or fast. The partitions are timed by their Liberty views, as sign-off times the top.

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set run [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "verifier"}]

proc finish {status message} {
  puts "log-read-paths: $message"
  exit $status
}

# inputs
source $root/scripts/timing_libraries.tcl
if {[catch {corner_libraries $corner platform} corner_files]} {
  finish 1 "FAIL: $corner_files"
}
set cell_corner [dict get $corner_files cell_corner]
set partition_views $root/build/head_group/results/ihp-sg13g2/head_group/eco
set inputs [list [dict get $corner_files cells] [dict get $corner_files top_sram] \
  $partition_views/head_group_$corner.lib \
  $root/build/signoff/$run/layout/final.v \
  $root/build/signoff/$run/parasitics/$cell_corner.spef \
  $root/constraints/verifier_func.sdc]
foreach path $inputs {
  if {![file exists $path]} {
    finish 1 "FAIL: $path is missing"
  }
}
lassign $inputs cells sram partition netlist spef sdc

if {[catch {
  read_liberty $cells
  read_liberty $sram
  read_liberty $partition
  read_verilog $netlist
  link_design verifier
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} error]} {
  finish 1 "FAIL: reading the $run top stopped: $error"
}

# Every loaded net must carry sign-off's parasitics, or the slacks below are guesses.
source $root/scripts/parasitic_annotation.tcl
file mkdir $root/build/eco1/paths
if {[catch {loaded_unannotated_drivers $root/build/eco1/paths/unannotated_$run.txt} loaded]} {
  finish 1 "FAIL: $loaded"
}
if {$loaded > 0} {
  finish 1 "FAIL: $loaded drivers with loads lack parasitics"
}
puts "log-read-paths: $run at $corner, every driver with loads has parasitics"

# path groups
# Each group is a start and an end collection (any: from every start). The registers that only release 1.1 has are
# absent from 1.0's top.
set read_data [get_pins -quiet {u_register_file.read_data*/D}]
if {[llength $read_data] != 32} {
  finish 1 "FAIL: [llength $read_data] read-data flops found, not 32"
}
set groups [list \
  "address decode into read data" [get_pins -quiet {u_ahb_slave.address*/CLK}] $read_data \
  "count log leg into read data" [get_pins -quiet {u_count_log.g_bank*read_data*/CLK}] $read_data \
  "log SRAM into its wrapper" [get_pins -quiet {u_count_log.g_bank*u_macro/A_CLK}] \
    [get_pins -quiet {u_count_log.g_bank*read_data*/D}] \
  "wrap register" any [get_pins -quiet {u_count_log.wrapped_q*/D}] \
  "held compare" any [get_pins -quiet {u_count_log.unwritten_q*/D}] \
  "held compare into read data" [get_pins -quiet {u_count_log.unwritten_q*/CLK}] $read_data]
foreach {name starts ends} $groups {
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts [format "log-read-paths: %-30s no such registers" $name]
    continue
  }
  set from [expr {$starts eq "any" ? {} : [list -from $starts]}]
  set paths [find_timing_paths {*}$from -to $ends -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    finish 1 "FAIL: no timed path for $name"
  }
  set path [lindex $paths 0]
  puts [format "log-read-paths: %-30s setup %+.3f ns at %s" $name [expr {[$path slack] * 1e9}] \
    [get_full_name [$path pin]]]
}
finish 0 "done"
