# Flat timing of the verifier through its four head_group copies, one corner a session (sta)

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set dry_run [expr {[info exists ::env(ALLOW_MISSING_SPEF)] && $::env(ALLOW_MISSING_SPEF) eq "1"}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set missing {}
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "$root/build/checks/flat"}]
file mkdir $work
set annotation_failed 0

proc input_file {name path} {
  global missing
  if {$path eq "" || ![file exists $path]} {
    lappend missing "$name ($path)"
    return ""
  }
  return $path
}

proc finish {status message} {
  puts "flat-timing: $message"
  exit $status
}

# libraries of the corner, those that the flow closed each level with and sign-off times it with (LIBERTY_SOURCE=kit
# takes the kit's later standard-cell revision instead, for comparison)
source $root/scripts/timing_libraries.tcl
set liberty_source [expr {[info exists ::env(LIBERTY_SOURCE)] ? $::env(LIBERTY_SOURCE) : "platform"}]
if {[catch {corner_libraries $corner $liberty_source} corner_files]} {
  finish 1 "FAIL: $corner_files"
}
set cell_corner [dict get $corner_files cell_corner]
set libraries [list [input_file "standard cells" [dict get $corner_files cells]] \
  [input_file "partition SRAM" [dict get $corner_files partition_sram]] \
  [input_file "top SRAM" [dict get $corner_files top_sram]]]
puts "flat-timing: libraries from the $liberty_source: [join $libraries {, }]"

# netlists and parasitics of both levels
# A level's SPEF is sign-off's extraction of the corner, from the level's own sign-off run or from the one that
# PARTITION_SIGNOFF or TOP_SIGNOFF names. A missing extraction fails, since the flow's own would otherwise be timed in
# its place. A dry run reads the placed netlists and no SPEF.
foreach level {head_group verifier} variable {PARTITION TOP} {
  set signoff [expr {[info exists ::env(${variable}_SIGNOFF)] ? $::env(${variable}_SIGNOFF) : $level}]
  set netlist [expr {[info exists ::env(${variable}_NETLIST)] ? $::env(${variable}_NETLIST) \
    : "$root/build/signoff/$signoff/layout/final.v"}]
  set netlists($level) [input_file "$level netlist" $netlist]
  set candidates [expr {$dry_run ? {} : [list $root/build/signoff/$signoff/parasitics/$cell_corner.spef]}]
  set spef ""
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      set spef $candidate
      break
    }
  }
  if {[info exists ::env(${variable}_SPEF)]} {
    set spef $::env(${variable}_SPEF)
  }
  if {$spef eq "" && $dry_run} {
    puts "flat-timing: WARNING: no SPEF for $level at $corner, so its wires have no parasitics"
  } elseif {$spef eq ""} {
    lappend missing "$level SPEF at $corner (build/signoff/$signoff/parasitics/$cell_corner.spef)"
  } else {
    set spefs($level) [input_file "$level SPEF at $corner" $spef]
  }
  puts "flat-timing: $level netlist $netlist, SPEF [expr {$spef eq "" ? "none" : $spef}]"
}
set sdc [input_file "top SDC" $root/constraints/verifier_func.sdc]
if {[llength $missing]} {
  foreach item $missing {
    puts "flat-timing: missing $item"
  }
  finish 1 "FAIL: [llength $missing] inputs are missing"
}

# read and link
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlists(head_group)
  read_verilog $netlists(verifier)
  link_design verifier
} error]} {
  finish 1 "FAIL: reading or linking stopped: $error"
}
set groups {u_group0 u_group1 u_group2 u_group3}
foreach group $groups {
  set inner [llength [get_cells -quiet $group/*]]
  if {$inner == 0} {
    finish 1 "FAIL: $group is not linked to the partition's netlist"
  }
  puts "flat-timing: $group holds $inner instances"
}

if {[catch {
  if {[info exists spefs(verifier)]} {
    read_spef $spefs(verifier)
  }
  if {[info exists spefs(head_group)]} {
    foreach group $groups {
      read_spef -path $group $spefs(head_group)
    }
  }
} error]} {
  finish 1 "FAIL: reading parasitics stopped: $error"
}
# Every driver must carry parasitics, or its delays are guesses. The list goes to a file beside the log.
if {[array size spefs]} {
  source $root/scripts/parasitic_annotation.tcl
  if {[catch {loaded_unannotated_drivers $work/unannotated_$corner.txt} loaded]} {
    finish 1 "FAIL: $loaded"
  }
  puts "flat-timing: $loaded drivers with loads lack parasitics (the report is in $work/unannotated_$corner.txt)"
  if {$loaded > 0 && !$dry_run} {
    set annotation_failed 1
  }
}

# constraints
# The top's SDC reads clock latencies once the tree is built, so that is declared before it is read.
set ::clock_tree_built [expr {!$ideal}]
if {[catch {read_sdc $sdc} error]} {
  finish 1 "FAIL: reading $sdc stopped: $error"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# west inputs' hold at the pin
# The top's SDC sets the west inputs' minimum delay from the clock at the mean arrival, which suits its own flow. The
# chip keeps the west data still only until the edge reaches our pin, so a second minimum delay of 0 from the clock at
# the top's pin (no reference pin) is added, and hold is timed from there. FLAT_WEST_MIN_DELAY moves that delay, only
# to see the check fail: -0.5 stands for an insertion 0.5 ns longer.
set west_min_delay [expr {[info exists ::env(FLAT_WEST_MIN_DELAY)] ? $::env(FLAT_WEST_MIN_DELAY) : 0.0}]
set west_inputs [dict create \
  rd_clk0 {rd_rst_n0 rd_data0[*] rd_valid0[*] rd_start0[*]} \
  rd_clk1 {rd_rst_n1 rd_data1[*] rd_valid1[*] rd_start1[*]} \
  rd_clk2 {rd_rst_n2 rd_data2[*] rd_valid2[*] rd_start2[*]} \
  rd_clk3 {rd_rst_n3 rd_data3[*] rd_valid3[*] rd_start3[*]} \
  wr_clk {wr_rst_n wr_data*[*] wr_valid* wr_start*[*]}]
set west_ports {}
dict for {clock patterns} $west_inputs {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    finish 1 "FAIL: no west input of $clock"
  }
  set_input_delay -clock [get_clocks $clock] -min $west_min_delay -add_delay $ports
  lappend west_ports {*}$ports
}
puts "flat-timing: [llength $west_ports] west inputs timed for hold from the clock at the pin\
  (minimum input delay $west_min_delay ns)"

# crossings inside the partitions, under the top's clock names
# The top's SDC times each partition by its Liberty view, so it carries none of the partition's own crossings.
# These repeat the partition SDC's exceptions for each copy: Gray pointers into core_clk and the core reset
# into the FIFO write sides, each bounded to one core_clk period and without hold between asynchronous clocks.
set core_period [get_property [get_clocks core_clk] period]
foreach stream {rd_clk0 rd_clk1 rd_clk2 rd_clk3 wr_clk} {
  # Gray pointer crossing, bounded to one core_clk period
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $stream] -to [get_clocks core_clk]
  # Gray pointer crossing, hold is meaningless between asynchronous clocks
  set_false_path -hold -from [get_clocks $stream] -to [get_clocks core_clk]
  # Reset synchronizer crossing, bounded to one core_clk period
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks $stream]
  # Reset synchronizer crossing, hold is meaningless between asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $stream]
}

# setup and hold, recovery and removal
# The asynchronous path group holds the recovery (max) and removal (min) checks, every other group setup and hold.
proc check_kind {path_end} {
  set role [$path_end check_role]
  if {$role in {recovery removal}} {
    return $role
  }
  return [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
}

foreach kind {setup hold recovery removal} {
  set worst($kind) ""
  set total($kind) 0.0
  set violators($kind) 0
}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set kind [check_kind $path_end]
    set slack [$path_end slack]
    if {$worst($kind) eq "" || $slack < $worst($kind)} {
      set worst($kind) $slack
    }
  }
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    set kind [check_kind $path_end]
    set total($kind) [expr {$total($kind) + min(0.0, [$path_end slack])}]
    incr violators($kind)
  }
}

# worst hold of the west inputs from the pin
set west_worst ""
foreach path_end [find_timing_paths -from $west_ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  if {$west_worst eq "" || [$path_end slack] < $west_worst} {
    set west_worst [$path_end slack]
    set west_endpoint [get_full_name [[$path_end vertex] pin]]
  }
}
if {$west_worst eq ""} {
  finish 1 "FAIL: no hold check from a west input"
}
puts [format "flat-timing: west inputs, hold from the pin: worst %.3f ns at %s" [expr {$west_worst * 1e9}] $west_endpoint]

puts ""
puts "Flat timing of verifier at $corner"
puts [format "%-10s %12s %12s %10s" check "WNS (ns)" "TNS (ns)" violators]
set failed 0
foreach kind {setup hold recovery removal} {
  if {$worst($kind) eq ""} {
    puts [format "%-10s %12s %12s %10s" $kind "none" "-" "-"]
    puts "flat-timing: no $kind check was found"
    set failed 1
    continue
  }
  puts [format "%-10s %12.3f %12.3f %10d" $kind [expr {$worst($kind) * 1e9}] [expr {$total($kind) * 1e9}] \
          $violators($kind)]
  if {$worst($kind) < 0.0} {
    set failed 1
  }
}

if {$annotation_failed} {
  puts "flat-timing: drivers without parasitics leave this result unproven"
  set failed 1
}

# worst paths, for the reader
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 3 \
  > $work/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 3 \
  > $work/hold_$corner.rpt

# every reset network, by the clock of the registers it resets
# A reset pin with no recovery check would be untimed, so the checked pins are counted against all reset pins.
# Reset synchronizer stages fed from another clock are timed under their max_delay, in the path delay group.
# A reset pin held inactive by a tie cell (a register without reset, whose cell has the pin) has nothing to time and is
# counted apart.
set async_pins 0
set tied_pins 0
foreach pin [all_registers -edge_triggered -async_pins] {
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {$tied} {
    incr tied_pins
  } else {
    incr async_pins
  }
}
set checked {}
foreach path_end [find_timing_paths -path_delay min_max -path_group {asynchronous {path delay}} \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set role [$path_end check_role]
  if {$role ni {recovery removal}} {
    continue
  }
  set clock [sta::get_name [$path_end target_clk]]
  set slack [$path_end slack]
  dict incr checked "$clock $role"
  set endpoint [get_full_name [[$path_end vertex] pin]]
  set endpoint_slack($endpoint,$role) $slack
  set endpoint_clock($endpoint) $clock
  if {![info exists reset_worst($clock,$role)] || $slack < $reset_worst($clock,$role)} {
    set reset_worst($clock,$role) $slack
  }
}
puts ""
puts [format "%-10s %10s %14s %14s" clock "pins" "recovery (ns)" "removal (ns)"]
set recovery_pins 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $checked "$clock recovery"]} {
    continue
  }
  set pins [dict get $checked "$clock recovery"]
  incr recovery_pins $pins
  set recovery [format %.3f [expr {$reset_worst($clock,recovery) * 1e9}]]
  set removal "none"
  if {[info exists reset_worst($clock,removal)]} {
    set removal [format %.3f [expr {$reset_worst($clock,removal) * 1e9}]]
  }
  puts [format "%-10s %10d %14s %14s" $clock $pins $recovery $removal]
}
puts "flat-timing: $recovery_pins of $async_pins register reset pins have a recovery check, and $tied_pins more are\
  tied inactive"
if {$recovery_pins < $async_pins} {
  puts "flat-timing: [expr {$async_pins - $recovery_pins}] reset pins have no recovery check"
  set failed 1
}

# every reset source, by the cell or port that drives its tree
# Each reset pin is traced back through buffers and inverters. A source is then a top reset port, the output of a
# reset synchronizer or stage (its test-mode bypass where it has one), or any other cell that reaches a reset pin.
proc net_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ![$other is_hierarchical]} {
      set driver $other
      break
    }
  }
  $iterator finish
  return $driver
}

# The root is the output of the first cell behind the buffers and inverters, or the top port.
proc tree_root {pin} {
  global root_of
  set root ""
  set visited {}
  while {[llength $visited] < 1000} {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      break
    }
    set name [get_full_name $driver]
    if {[info exists root_of($name)]} {
      set root $root_of($name)
      break
    }
    lappend visited $name
    set root $driver
    if {[$driver is_top_level_port]} {
      break
    }
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      break
    }
    set pin [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
  }
  foreach name $visited {
    set root_of($name) $root
  }
  return $root
}

# Each source is named with the register behind it, which for a synchronizer or stage is its last flop.
set registers {}
foreach register [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $register] 1
}
proc describe_source {root} {
  global registers source_cell source_register
  if {$root eq ""} {
    set source_cell(undriven) "-"
    set source_register(undriven) "-"
    return undriven
  }
  if {[$root is_top_level_port]} {
    set source [get_full_name $root]
    set source_cell($source) port
    set source_register($source) "-"
    return $source
  }
  set instance [$root instance]
  set source [get_full_name $instance]
  if {[info exists source_cell($source)]} {
    return $source
  }
  set source_cell($source) [get_property $instance ref_name]
  set behind {}
  if {[dict exists $registers $source]} {
    lappend behind $source
  } else {
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      set input_root [tree_root $input]
      if {$input_root ne "" && ![$input_root is_top_level_port]} {
        set name [get_full_name [$input_root instance]]
        if {[dict exists $registers $name]} {
          lappend behind $name
        }
      }
    }
  }
  set source_register($source) [expr {[llength $behind] ? [join $behind ,] : "-"}]
  return $source
}

# Spare flops (flow/common/spares.tcl) are counted apart for each source.
set spare_pin {^(.*/)?spare_r[0-9]+c[0-9]+_dff[0-9]+/RESET_B$}
set source_pins {}
set source_spares {}
set source_clocks {}
set spare_endpoints {}
foreach pin [all_registers -edge_triggered -async_pins] {
  set source [describe_source [tree_root $pin]]
  set endpoint [get_full_name $pin]
  dict incr source_pins $source
  dict incr source_spares $source 0
  if {[regexp $spare_pin $endpoint]} {
    dict incr source_spares $source
    dict set spare_endpoints $endpoint 1
  }
  if {[info exists endpoint_clock($endpoint)]} {
    dict set source_clocks $source $endpoint_clock($endpoint) 1
  }
  foreach role {recovery removal} {
    if {![info exists endpoint_slack($endpoint,$role)]} {
      continue
    }
    set slack $endpoint_slack($endpoint,$role)
    if {![info exists source_worst($source,$role)] || $slack < $source_worst($source,$role)} {
      set source_worst($source,$role) $slack
    }
  }
}
foreach port [get_ports -quiet {*rst_n* *resetn*}] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && ![dict exists $source_pins $name]} {
    dict set source_pins $name 0
    dict set source_spares $name 0
    set source_cell($name) port
    set source_register($name) "-"
  }
}

puts ""
puts [format "%-5s %-30s %-16s %-22s %6s %6s %14s %14s  %s" "" source cell clocks pins spares "recovery (ns)" \
          "removal (ns)" "register behind"]
set source_checks 0
foreach source [lsort [dict keys $source_pins]] {
  set clocks "-"
  if {[dict exists $source_clocks $source]} {
    set clocks [join [lsort [dict keys [dict get $source_clocks $source]]] ,]
  }
  set slacks {}
  foreach role {recovery removal} {
    if {[info exists source_worst($source,$role)]} {
      lappend slacks [format %.3f [expr {$source_worst($source,$role) * 1e9}]]
      incr source_checks
    } else {
      lappend slacks none
    }
  }
  puts [format "reset %-30s %-16s %-22s %6d %6d %14s %14s  %s" $source $source_cell($source) $clocks \
          [dict get $source_pins $source] [dict get $source_spares $source] {*}$slacks $source_register($source)]
}
foreach source [lsort [dict keys $source_pins]] {
  if {[dict get $source_pins $source] == 0} {
    puts "flat-timing: reset port $source reaches no asynchronous reset pin"
  }
}
puts "flat-timing: [dict size $source_pins] reset sources"
if {$source_checks == 0} {
  puts "flat-timing: no reset source has a recovery or removal check"
  set failed 1
}

# spare flops of the plans, each with its recovery and removal check
# PARTITION_SPARES_PLAN and TOP_SPARES_PLAN name each level's spares_plan.json. A level without a plan must have no
# spare flop, and a plan's flops must all be timed, in each of the four copies of the partition.
set planned {}
foreach level {head_group verifier} variable {PARTITION TOP} {
  set plan [expr {[info exists ::env(${variable}_SPARES_PLAN)] ? $::env(${variable}_SPARES_PLAN) : ""}]
  if {$plan eq "" || ![file exists $plan]} {
    puts "flat-timing: no plan of spares for $level[expr {$plan eq "" ? "" : " ($plan)"}]"
    continue
  }
  set handle [open $plan]
  set text [read $handle]
  close $handle
  set flops [lmap {match name} [regexp -all -inline \
    {"name": "(spare_r[0-9]+c[0-9]+_dff[0-9]+)", "master": "[^"]+", "kind": "dff"} $text] {set name}]
  if {[llength $flops] == 0} {
    puts "flat-timing: the plan of spares $plan lists no spare flop"
    set failed 1
    continue
  }
  set prefixes [expr {$level eq "head_group" ? [lmap group $groups {string cat $group /}] : {{}}}]
  foreach prefix $prefixes {
    foreach name $flops {
      lappend planned "$prefix$name/RESET_B"
    }
  }
  set copies [expr {[llength $prefixes] > 1 ? " in each of [llength $prefixes] copies" : ""}]
  puts "flat-timing: $level plans [llength $flops] spare flops$copies, from $plan"
}
set untimed {}
foreach pin $planned {
  if {![info exists endpoint_slack($pin,recovery)] || ![info exists endpoint_slack($pin,removal)]} {
    lappend untimed $pin
  }
  dict unset spare_endpoints $pin
}
if {[llength $planned] == 0 && [dict size $spare_endpoints] == 0} {
  puts "flat-timing: no spare flops in either level and no plan of spares"
} else {
  puts "flat-timing: [llength $planned] planned spare flops, [expr {[llength $planned] - [llength $untimed]}] with\
    recovery and removal checks"
}
foreach pin [lrange $untimed 0 9] {
  puts "flat-timing: planned spare flop pin $pin has no recovery or no removal check"
}
foreach pin [lrange [dict keys $spare_endpoints] 0 9] {
  puts "flat-timing: spare flop pin $pin is in no plan"
}
if {[llength $untimed] || [dict size $spare_endpoints]} {
  puts "flat-timing: [llength $untimed] planned spare flops untimed or missing,\
    [dict size $spare_endpoints] spare flops outside the plans"
  set failed 1
}

if {$dry_run || $ideal} {
  puts "flat-timing: DRY RUN without [expr {$dry_run ? "parasitics" : ""}][expr {$dry_run && $ideal ? " and " : ""}][expr {$ideal ? "a clock tree" : ""}]: NOT A SIGN-OFF RESULT"
}
if {$failed} {
  finish 1 "FAIL at $corner"
}
finish 0 "PASS at $corner"
