# scan_en into the scan-enable pins of both levels in shift mode, one corner a session (sta)

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set level [expr {[info exists ::env(SCAN_ENABLE_LEVEL)] ? $::env(SCAN_ENABLE_LEVEL) : "verifier"}]
set dry_run [expr {[info exists ::env(ALLOW_MISSING_SPEF)] && $::env(ALLOW_MISSING_SPEF) eq "1"}]
set work [expr {[info exists ::env(SCAN_ENABLE_WORK)] ? $::env(SCAN_ENABLE_WORK) : "$root/build/checks/scan_enable"}]
file mkdir $work
set missing {}
set failures {}

proc input_file {name path} {
  global missing
  if {$path eq "" || ![file exists $path]} {
    lappend missing "$name ($path)"
    return ""
  }
  return $path
}

proc finish {status message} {
  puts "scan-enable: $message"
  exit $status
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

if {$level ni {verifier head_group}} {
  finish 1 "FAIL: unknown SCAN_ENABLE_LEVEL '$level', use verifier (both levels flat) or head_group"
}

# libraries of the corner, as flat timing reads them
source $root/scripts/timing_libraries.tcl
set liberty_source [setting LIBERTY_SOURCE platform]
if {[catch {corner_libraries $corner $liberty_source} corner_files]} {
  finish 1 "FAIL: $corner_files"
}
set cell_corner [dict get $corner_files cell_corner]
set libraries [list [input_file "standard cells" [dict get $corner_files cells]] \
  [input_file "partition SRAM" [dict get $corner_files partition_sram]]]
if {$level eq "verifier"} {
  lappend libraries [input_file "top SRAM" [dict get $corner_files top_sram]]
}
puts "scan-enable: libraries from the $liberty_source: [join $libraries {, }]"

# netlists and parasitics
# A level's netlist is sign-off's export and its SPEF sign-off's extraction at this corner, both from its sign-off
# folder (PARTITION_SIGNOFF, TOP_SIGNOFF); a missing one fails, since the flow's own would otherwise be timed in place.
set levels [expr {$level eq "verifier" ? {head_group verifier} : {head_group}}]
foreach name $levels {
  set variable [dict get {head_group PARTITION verifier TOP} $name]
  set signoff [setting ${variable}_SIGNOFF $root/build/signoff/$name]
  set netlists($name) [input_file "$name netlist" [setting ${variable}_NETLIST $signoff/layout/final.v]]
  set spef ""
  foreach candidate [list $signoff/parasitics/$cell_corner.spef] {
    if {[file exists $candidate]} {
      set spef $candidate
      break
    }
  }
  set spef [setting ${variable}_SPEF $spef]
  if {$spef eq "" && $dry_run} {
    puts "scan-enable: WARNING: no SPEF for $name at $corner, so its wires have no parasitics"
  } elseif {$spef eq ""} {
    lappend missing "$name SPEF at $corner ($signoff/parasitics/$cell_corner.spef)"
  } else {
    set spefs($name) [input_file "$name SPEF at $corner" $spef]
  }
  puts "scan-enable: $name netlist $netlists($name)[expr {[info exists spefs($name)] ? ", SPEF $spefs($name)" : ""}]"
}
set sdc [input_file "shift SDC" [setting SHIFT_SDC $root/constraints/${level}_shift.sdc]]
if {[llength $missing]} {
  foreach item $missing {
    puts "scan-enable: missing $item"
  }
  finish 1 "FAIL: [llength $missing] inputs are missing"
}

# read and link
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach name $levels {
    read_verilog $netlists($name)
  }
  link_design $level
} error]} {
  finish 1 "FAIL: reading or linking stopped: $error"
}

# scan flops and clock gates of the libraries
# A scan flop has both SCD and SCE. The clock gates (sg13g2_slgcp_1) have SCE alone, which the RTL ties to scan_en
# as well, so their pins are timed and counted beside the flops.
set flop_cells {}
set gate_cells {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[llength [get_lib_pins -quiet [get_full_name $cell]/SCE]] == 0} {
    continue
  }
  if {[llength [get_lib_pins -quiet [get_full_name $cell]/SCD]]} {
    dict set flop_cells $name 1
  } else {
    dict set gate_cells $name 1
  }
}
if {[dict size $flop_cells] == 0} {
  finish 1 "FAIL: the libraries hold no scan flop (a cell with SCD and SCE)"
}

# scan flops and clock gates in the netlist files, apart from the linked design
# Each module's own instances are counted, then every instance of a module adds that module's total.
proc count_instances {path} {
  global flop_cells gate_cells module_flops module_gates module_children
  set handle [open $path r]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[\w$]+)} $line -> name]} {
      set module $name
      set module_flops($module) 0
      set module_gates($module) 0
      set module_children($module) {}
      continue
    }
    if {$module eq "" || ![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> master]} {
      continue
    }
    if {[dict exists $flop_cells $master]} {
      incr module_flops($module)
    } elseif {[dict exists $gate_cells $master]} {
      incr module_gates($module)
    } elseif {$master ni {input output inout wire assign module endmodule supply0 supply1}} {
      lappend module_children($module) $master
    }
  }
  close $handle
}

proc module_total {array_name module} {
  global module_children
  upvar #0 $array_name own
  set total $own($module)
  foreach child $module_children($module) {
    if {[info exists own($child)]} {
      incr total [module_total $array_name $child]
    }
  }
  return $total
}

foreach name $levels {
  count_instances $netlists($name)
}
if {![info exists module_flops($level)]} {
  finish 1 "FAIL: no module $level in the netlists"
}
set netlist_flops [module_total module_flops $level]
set netlist_gates [module_total module_gates $level]
set copies [expr {$level eq "verifier" ? [llength [lsearch -all $module_children(verifier) head_group]] : 0}]
if {$level eq "verifier"} {
  puts "scan-enable: netlists hold $module_flops(verifier) scan flops in the top and $module_flops(head_group) in each of\
    $copies partitions, $netlist_flops in all, and $netlist_gates clock gates"
} else {
  puts "scan-enable: the netlist holds $netlist_flops scan flops and $netlist_gates clock gates"
}

# partition copies, each read with its own parasitics
set groups {}
if {$level eq "verifier"} {
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "head_group"} {
      lappend groups [get_full_name $cell]
    }
  }
  set groups [lsort $groups]
  if {[llength $groups] != $copies || $copies == 0} {
    finish 1 "FAIL: the top's netlist names $copies head_group instances, the linked design holds [llength $groups]"
  }
  foreach group $groups {
    if {[llength [get_cells -quiet $group/*]] == 0} {
      finish 1 "FAIL: $group is not linked to the partition's netlist"
    }
  }
  puts "scan-enable: partitions [join $groups {, }]"
}

# A SPEF that names a net or pin that the netlist lacks was extracted from another layout, so any warning of
# read_spef fails the check, and the warnings are kept beside the log. The output is captured around read_spef itself
# because with_output_to_variable would hide an error.
set spef_reads {}
if {$level eq "verifier"} {
  if {[info exists spefs(verifier)]} {
    lappend spef_reads [list {} $spefs(verifier)]
  }
  if {[info exists spefs(head_group)]} {
    foreach group $groups {
      lappend spef_reads [list $group $spefs(head_group)]
    }
  }
} elseif {[info exists spefs(head_group)]} {
  lappend spef_reads [list {} $spefs(head_group)]
}
set spef_warnings 0
set handle [open $work/spef_warnings_$corner.txt w]
foreach read $spef_reads {
  lassign $read path file
  sta::redirect_string_begin
  set status [catch {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  } error]
  set messages [sta::redirect_string_end]
  if {$status} {
    close $handle
    finish 1 "FAIL: reading $file stopped: $error"
  }
  foreach line [split $messages "\n"] {
    if {[string match "Warning*" $line] || [string match "Error*" $line]} {
      puts $handle $line
      incr spef_warnings
    }
  }
}
close $handle
if {[llength $spef_reads]} {
  puts "scan-enable: reading the SPEF gave $spef_warnings warnings (listed in $work/spef_warnings_$corner.txt)"
}
if {$spef_warnings > 0 && !$dry_run} {
  lappend failures "the SPEF does not match the netlist ($spef_warnings warnings)"
}

# Every driver with loads must carry parasitics. Unannotated and partly annotated drivers go to a file beside the log,
# and those of the scan_en tree are checked again once its paths are known.
set unannotated_names {}
if {[array size spefs]} {
  source $root/scripts/parasitic_annotation.tcl
  if {[catch {loaded_unannotated_drivers $work/unannotated_$corner.txt unannotated_names} loaded]} {
    finish 1 "FAIL: $loaded"
  }
  puts "scan-enable: [dict size $unannotated_names] drivers without full parasitics, $loaded of them with loads\
    (listed in $work/unannotated_$corner.txt)"
  if {$loaded > 0 && !$dry_run} {
    lappend failures "$loaded drivers with loads lack parasitics"
  }
}

# shift mode with scan_en released
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} {
  finish 1 "FAIL: reading $sdc stopped: $error"
}
set_propagated_clock [all_clocks]
if {[catch {unset_case_analysis [get_ports scan_en]} error]} {
  finish 1 "FAIL: scan_en could not be released from case analysis: $error"
}

# scan_en budget
# The chip brings scan_en to the pin by half the shift period after the shift clock's mean arrival at the block's
# core_clk registers, as for scan_in, and never changes it before that arrival. It is launched from a virtual clock
# at the shift period, at that mean arrival, so that the shift SDC's core_clk and hclk crossing bounds (functional
# handshakes) do not apply to it. Every capture clock then sees it as an ordinary single-cycle path.
set shift_period [get_property [get_clocks core_clk] period]
set budget [expr {0.5 * $shift_period}]
set mean [mean_clock_arrival core_clk]
create_clock -name scan_enable_clk -period $shift_period
set_input_delay -clock scan_enable_clk -max [expr {$mean + $budget}] [get_ports scan_en]
set_input_delay -clock scan_enable_clk -min $mean [get_ports scan_en]
puts [format "scan-enable: shift period %.3f ns, scan_en by %.3f ns (max) and from 0 ns (min) after the core_clk mean\
  arrival of %.3f ns" $shift_period $budget $mean]

# every endpoint of scan_en, worst path each, read at once (a later search frees the path objects)
set scan_en_port [get_ports scan_en]
set tree_drivers {}
foreach side {max min} {
  foreach path_end [find_timing_paths -from $scan_en_port -path_delay $side -group_path_count 100000000 \
                      -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set path [$path_end path]
    if {!([$path_end is_check] || [$path_end is_gated_clock])} {
      continue
    }
    set slack($side,$pin) [$path_end slack]
    set insertion($side,$pin) [expr {[$path arrival] - [[$path start_path] arrival]}]
    set capture($side,$pin) [get_name [$path_end target_clk]]
    foreach step [$path pins] {
      if {[$step is_driver]} {
        dict set tree_drivers [get_full_name $step] 1
      }
    }
  }
}

# scan-enable pins of the linked design
set flop_pins {}
set gate_pins {}
foreach pin [get_pins -hierarchical -quiet */SCE] {
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set master [get_name $cell]
  if {[dict exists $flop_cells $master]} {
    lappend flop_pins [get_full_name $pin]
  } elseif {[dict exists $gate_cells $master]} {
    lappend gate_pins [get_full_name $pin]
  }
}

proc untimed_pins {pins} {
  global slack
  set found {}
  foreach pin $pins {
    if {![info exists slack(max,$pin)] || ![info exists slack(min,$pin)]} {
      lappend found $pin
    }
  }
  return $found
}
set flops_untimed [untimed_pins $flop_pins]
set gates_untimed [untimed_pins $gate_pins]

# the worst of each kind over every timed endpoint
set endpoints 0
foreach key [array names slack max,*] {
  set pin [string range $key 4 end]
  incr endpoints
  if {![info exists worst_setup] || $slack($key) < $slack(max,$worst_setup)} {
    set worst_setup $pin
  }
  if {![info exists latest] || $insertion($key) > $insertion(max,$latest)} {
    set latest $pin
  }
}
foreach key [array names slack min,*] {
  set pin [string range $key 4 end]
  if {![info exists worst_hold] || $slack($key) < $slack(min,$worst_hold)} {
    set worst_hold $pin
  }
  if {![info exists earliest] || $insertion($key) < $insertion(min,$earliest)} {
    set earliest $pin
  }
}
set flops_timed [expr {[llength $flop_pins] - [llength $flops_untimed]}]
set gates_timed [expr {[llength $gate_pins] - [llength $gates_untimed]}]

puts ""
puts "Scan enable of $level at $corner"
puts [format "%-22s %8s %8s %8s" "scan-enable pins" found netlist timed]
puts [format "%-22s %8d %8d %8d" "scan flops" [llength $flop_pins] $netlist_flops $flops_timed]
puts [format "%-22s %8d %8d %8d" "clock gates" [llength $gate_pins] $netlist_gates $gates_timed]
puts [format "%-22s %8s %8s %8d" "other endpoints" - - [expr {$endpoints - $flops_timed - $gates_timed}]]
if {$endpoints == 0} {
  finish 1 "FAIL at $corner: scan_en reaches no timed endpoint"
}
puts [format "latest arrival    %8.3f ns after scan_en at %s" [expr {$insertion(max,$latest) * 1e9}] $latest]
puts [format "earliest arrival  %8.3f ns after scan_en at %s" [expr {$insertion(min,$earliest) * 1e9}] $earliest]
puts [format "setup slack       %8.3f ns at %s (%s)" [expr {$slack(max,$worst_setup) * 1e9}] $worst_setup \
        $capture(max,$worst_setup)]
puts [format "hold slack        %8.3f ns at %s (%s)" [expr {$slack(min,$worst_hold) * 1e9}] $worst_hold \
        $capture(min,$worst_hold)]
puts ""

# verdict
if {[llength $flop_pins] != $netlist_flops} {
  lappend failures "[llength $flop_pins] scan-enable pins of scan flops in the design against $netlist_flops scan flops\
    in the netlists"
}
if {[llength $gate_pins] != $netlist_gates} {
  lappend failures "[llength $gate_pins] scan-enable pins of clock gates in the design against $netlist_gates in the\
    netlists"
}
set listed 0
foreach pin [concat $flops_untimed $gates_untimed] {
  if {[incr listed] <= 20} {
    set reached [llength [find_timing_paths -from $scan_en_port -to [get_pins $pin] -unconstrained]]
    puts "scan-enable: $pin has no setup and hold check from scan_en\
      ([expr {$reached ? "unconstrained" : "not reached from scan_en"}])"
  }
}
if {[llength $flops_untimed] + [llength $gates_untimed]} {
  lappend failures "[expr {[llength $flops_untimed] + [llength $gates_untimed]}] scan-enable pins are not timed from\
    scan_en"
}
if {$slack(max,$worst_setup) < 0.0} {
  lappend failures "negative setup slack"
}
if {$slack(min,$worst_hold) < 0.0} {
  lappend failures "negative hold slack"
}
set tree_unannotated 0
foreach driver [dict keys $tree_drivers] {
  if {[dict exists $unannotated_names $driver]} {
    if {[incr tree_unannotated] <= 20} {
      puts "scan-enable: $driver drives the scan_en tree without full parasitics"
    }
  }
}
puts "scan-enable: the scan_en tree has [dict size $tree_drivers] drivers, $tree_unannotated without full parasitics"
if {$tree_unannotated > 0 && !$dry_run} {
  lappend failures "$tree_unannotated drivers of the scan_en tree lack parasitics"
}

# slew and capacitance on the scan_en tree
# Sign-off's electrical check sees the tree only with scan_en held constant, so its slews and loads are judged here
# against the Liberty and SDC limits: the drivers that the paths above pass through and every input on their nets.
# Names are escaped before they are looked up, since a bracket in a pattern is a wildcard.
set tree_pins {}
set lost_drivers 0
foreach driver [concat scan_en [dict keys $tree_drivers]] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
  if {$driver eq "scan_en"} {
    set net [get_nets scan_en]
  } elseif {[llength $pin] != 1} {
    incr lost_drivers
    continue
  } else {
    dict set tree_pins $driver $pin
    set net [get_nets -of_objects $pin]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    dict set tree_pins [get_full_name $load] $load
  }
}
set worst_slew 0.0
set worst_slew_pin ""
dict for {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
with_output_to_variable violations {report_check_types -max_slew -max_capacitance -violators}
set tree_violations 0
foreach line [split $violations "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set name [string map {"\\" ""} [lindex [string trim $line] 0]]
  if {[dict exists $tree_pins $name]} {
    if {[incr tree_violations] <= 20} {
      puts "scan-enable: $line"
    }
  }
}
puts [format "scan-enable: the scan_en tree has %d pins, the worst slew %.3f ns at %s, %d over a slew or capacitance\
  limit" [dict size $tree_pins] $worst_slew $worst_slew_pin $tree_violations]
if {[dict size $tree_pins] == 0 || $lost_drivers > 0} {
  lappend failures "$lost_drivers drivers of the scan_en tree could not be found again by name"
}
if {$tree_violations > 0} {
  lappend failures "$tree_violations pins of the scan_en tree over a slew or capacitance limit"
}

# worst paths, for the reader
report_checks -from $scan_en_port -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} \
  -digits 3 > $work/setup_$corner.rpt
report_checks -from $scan_en_port -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} \
  -digits 3 > $work/hold_$corner.rpt

if {$dry_run} {
  lappend failures "dry run without parasitics, not a sign-off result"
}
if {[llength $failures]} {
  finish 1 "FAIL at $corner: [join $failures {; }]"
}
finish 0 "PASS at $corner"
