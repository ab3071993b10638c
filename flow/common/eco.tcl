# Timing and capacitance ECO on a routed level

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %s: setup %.4f ns (TNS %.3f), hold %.4f ns (TNS %.3f)" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# We read sign-off's SPEF of the source database and never extract here, because the router then misreads the wires
# that OpenRCX has reordered (DRT-1010 on nets that were never touched). The resizer cannot mix placement estimates
# with a SPEF (EST-0104), so nets that the repair creates are timed without wires and both repairs keep a margin.
set spef_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
sta::set_path_divider |
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
}
sta::set_path_divider /

# constraints
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
report_slack source
report_check_types -max_capacitance -violators

# state before the edits
remove_fillers
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

# global-route capacity as the level was routed
source $::env(ECO_ROUTE_LAYERS_TCL)
global_route -start_incremental

# edits of the level's own ahead of the repairs (ECO_EDIT_TCL); ECO_REPAIR=0 leaves the repairs out, for a round
# that makes only those edits
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$repair} {
  # capacitance
  # The resizer counts antenna diodes as fanout and sign-off does not. Nets over the kit's limit of 8 only by their
  # diodes are held for repair_design, which would otherwise split them with buffers that the setup repair cannot see
  # on the wires (one cost 0.6 ns).
  set fanout_limit 8
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          incr diodes
        }
      }
    }
    if {$loads > $fanout_limit && $loads - $diodes <= $fanout_limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO: [llength $held] nets over the fanout limit only by their diodes"

  # A port held by case analysis is constant to the resizer, so its net is never buffered. Such ports are released
  # for repair_design alone (the top's test_mode crosses the die to every partition, 5.3 ns of slew unrepaired).
  set case_ports [expr {[info exists ::env(ECO_CASE_PORTS)] ? $::env(ECO_CASE_PORTS) : ""}]
  foreach port $case_ports {
    unset_case_analysis [get_ports $port]
  }
  set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]
  set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
  repair_design -cap_margin $cap_margin -slew_margin $slew_margin -verbose
  foreach port $case_ports {
    set_case_analysis 0 [get_ports $port]
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  report_slack design

  # setup, then hold
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  report_slack setup
  repair_timing -hold -hold_margin 0.05 -verbose
  report_slack hold
  report_check_types -max_capacitance -violators
} else {
  puts "ECO: repairs left out (ECO_REPAIR=0)"
  report_slack edits
}

# legalise new and resized cells only
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
# A net loses its wires when any of its cells is new, moved or resized, or when its pins changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [dict get $placed $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO: [dict size $touched] nets lose their wires"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# detailed routing and antennas
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
# The round ends as detailed routing does, with a repair below the kit's ratio and another route.
set ::antenna_route_arguments $route_arguments
source $::env(ANTENNA_FINAL_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
