# Trial metal-only change: a spare flop and a spare mux of one cluster on logic nets about 250 um away

# libraries, database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SPARE_TRIAL_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack and slew here come from placement estimates and serve only to choose the nets; sign-off times the result.
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cluster $::env(SPARE_TRIAL_CLUSTER)
set reach $::env(SPARE_TRIAL_REACH)
set tolerance $::env(SPARE_TRIAL_TOLERANCE)

# state of every instance, fill included
proc instance_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [instance_state $inst]
}
puts "spare-trial: [dict size $placed] instances in [file tail $::env(SPARE_TRIAL_SOURCE)]"

# cluster cells
proc spare {kind} {
  set inst [[ord::get_db_block] findInst "spare_${::cluster}_$kind"]
  if {$inst eq "NULL"} {
    error "spare-trial: no instance spare_${::cluster}_$kind"
  }
  return $inst
}
set flop [spare dff0]
set second_flop [spare dff1]
set mux [spare mux20]
set diodes [list [spare diode0] [spare diode1]]
foreach {inst pin} [list $flop D $second_flop D $mux A0] {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ![string match "spare_${cluster}_lo*" [$net getName]]} {
    error "spare-trial: [$inst getName]/$pin is not on its cluster's tie net"
  }
}
if {[[$mux findITerm X] getNet] ne "NULL"} {
  error "spare-trial: [$mux getName]/X is already connected"
}
foreach diode $diodes {
  if {[[$diode findITerm A] getNet] ne "NULL"} {
    error "spare-trial: [$diode getName] is already connected"
  }
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_clocks {iterm} {
  set pin [sta_pin $iterm]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  return [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc register_clock_pin {inst} {
  return [$inst findITerm CLK]
}

# Registers that launch a net through combinational cells, as {register clocks ...}, or "" where a port, a macro,
# a latch, an unclocked register or a cone of more than `limit` nets makes the net unsuitable.
proc launch_registers {net {limit 400}} {
  set registers [dict create]
  set seen [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > $limit || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set output [driver $net]
    if {$output eq ""} {
      return ""
    }
    set inst [$output getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    set clock_pin [register_clock_pin $inst]
    if {$clock_pin ne "NULL"} {
      set clocks [pin_clocks $clock_pin]
      if {[llength $clocks] == 0} {
        return ""
      }
      dict set registers [$inst getName] $clocks
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] in {GATE GATE_N}} {
          return ""
        }
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial]} {
          lappend frontier $input
        }
      }
    }
  }
  return $registers
}

# A register whose data comes, within a few cells, from a port or another clock is a synchronizer's stage or a
# crossing's receiver, and a spare on its output would join the crossing. Deeper cones are not searched.
proc receives_crossing {inst clocks} {
  foreach pin {D SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach net $frontier {
        if {[llength [$net getBTerms]] > 0} {
          return 1
        }
        set output [driver $net]
        if {$output eq ""} {
          continue
        }
        set source [$output getInst]
        set clock_pin [register_clock_pin $source]
        if {$clock_pin ne "NULL"} {
          if {[pin_clocks $clock_pin] ne $clocks} {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend next [$input getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return 0
}

# Candidate nets for a spare input: one driving cell, at most four loads, one of them a register's D input on the
# spare's own clock, no port, diode, spare or tie cell, and every pin reach +- tolerance um from the spare's pin.
proc candidates {spare_iterm clocks} {
  lassign [pin_centre $spare_iterm] px py
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 5} {
      continue
    }
    set output ""
    set register_pin ""
    set usable 1
    set x1 1e9
    set y1 1e9
    set x2 -1e9
    set y2 -1e9
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[string match spare_* [$inst getName]] || [string match sg13g2_tie* $master_name]
          || [$master getType] eq "CORE_ANTENNACELL" || [$master isBlock]} {
        set usable 0
        break
      }
      if {[$iterm isOutputSignal]} {
        if {$output ne ""} {
          set usable 0
          break
        }
        set output $iterm
      } elseif {[[$iterm getMTerm] getName] eq "D" && [register_clock_pin $inst] ne "NULL"} {
        set register_pin $iterm
      }
      lassign [pin_centre $iterm] x y
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
    if {!$usable || $output eq "" || $register_pin eq ""} {
      continue
    }
    # the nearest point of the net's pin box
    set distance [expr {max(0, $x1 - $px, $px - $x2) + max(0, $y1 - $py, $py - $y2)}]
    set far [expr {max(abs($x1 - $px), abs($x2 - $px)) + max(abs($y1 - $py), abs($y2 - $py))}]
    if {abs($distance - $::reach) > $::tolerance || abs($far - $::reach) > 2 * $::tolerance} {
      continue
    }
    lappend found [list $net $output $register_pin $distance]
  }
  # closest to the reach first, then by name, so that a run on the same database chooses the same nets
  return [lsort -command [list apply {{a b} {
    set order [expr {abs([lindex $a 3] - $::reach) < abs([lindex $b 3] - $::reach) ? -1 :
      abs([lindex $a 3] - $::reach) > abs([lindex $b 3] - $::reach) ? 1 : 0}]
    if {$order == 0} {
      set order [string compare [[lindex $a 0] getName] [[lindex $b 0] getName]]
    }
    return $order
  }}] $found]
}

proc choose {spare_iterm clocks taken} {
  set tried 0
  foreach candidate [candidates $spare_iterm $clocks] {
    lassign $candidate net output register_pin distance
    if {[$net getName] in $taken || [[$output getInst] getName] in $taken} {
      continue
    }
    incr tried
    if {[pin_clocks [register_clock_pin [$register_pin getInst]]] ne $clocks} {
      continue
    }
    set registers [launch_registers $net]
    if {[dict size $registers] == 0} {
      continue
    }
    set crossing 0
    dict for {name launch} $registers {
      if {$launch ne $clocks || [receives_crossing [[ord::get_db_block] findInst $name] $clocks]} {
        set crossing 1
        break
      }
    }
    if {$crossing} {
      continue
    }
    set pin [sta_pin $register_pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $::env(SPARE_TRIAL_SETUP_SLACK) || $hold < $::env(SPARE_TRIAL_HOLD_SLACK)} {
      continue
    }
    puts [format "spare-trial: %s for %s/%s, %d loads, %.1f um from the pin, driver %s (%s), register %s, %d launching registers, setup %.3f ns, hold %.3f ns (placement estimates), %d candidates tried" \
      [$net getName] [[$spare_iterm getInst] getName] [[$spare_iterm getMTerm] getName] \
      [expr {[llength [$net getITerms]] - 1}] $distance [[$output getInst] getName] \
      [[[$output getInst] getMaster] getName] [[$register_pin getInst] getName] [dict size $registers] $setup $hold \
      $tried]
    return $net
  }
  error "spare-trial: no net $::reach +- $::tolerance um from [[$spare_iterm getInst] getName]/[[$spare_iterm getMTerm] getName] passes"
}

# the two nets
# The spare flop dff0 samples a net that already feeds a register's D input. The mux takes a second such net on A0
# and drives the other flop, dff1; its select stays tied low, so it passes A0. Both nets are launched only from
# registers of the spares' own clock and from no synchronizer stage, so that the change makes no new crossing.
set clocks [pin_clocks [$flop findITerm CLK]]
if {[llength $clocks] != 1} {
  error "spare-trial: [$flop getName] is clocked by '$clocks', one clock expected"
}
puts "spare-trial: cluster $cluster, clock $clocks"
set flop_net [choose [$flop findITerm D] $clocks {}]
set mux_net [choose [$mux findITerm A0] $clocks [list [$flop_net getName] [[[driver $flop_net] getInst] getName]]]
set long_nets [list $flop_net $mux_net]

# rewiring
# The mux and diodes are dont_touch, and so are the tie nets; odb refuses to join or free their pins until that is
# lifted, so it is lifted for each edit and set again.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set held_old 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  if {$old ne "NULL"} {
    $old setDoNotTouch $held_old
    puts "spare-trial: [$inst getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
  } else {
    puts "spare-trial: [$inst getName]/[[$iterm getMTerm] getName] to [$net getName]"
  }
  $inst setDoNotTouch $held_inst
  return $old
}

proc route_again {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "spare-trial: [llength $nets] nets routed again: [join [lmap net $nets { $net getName }] {, }]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_spare_trial_drc.rpt -verbose 1
}

source $::env(SPARE_TRIAL_ROUTE_LAYERS_TCL)
global_route -start_incremental
set touched [list $flop_net $mux_net]
lappend touched [rewire [$flop findITerm D] $flop_net]
lappend touched [rewire [$mux findITerm A0] $mux_net]
set muxed [odb::dbNet_create $block "spare_${cluster}_muxed"]
rewire [$mux findITerm X] $muxed
lappend touched [rewire [$second_flop findITerm D] $muxed] $muxed
set touched [lsort -unique $touched]
set touched [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $touched]
route_again $touched

# antenna ratios of every gate on the changed nets
# check_antennas reads each gate's cumulative metal ratio with the diffusion joined at or below that metal, as the
# strict reading of the GDS does. For each gate we keep the worst ratio that is judged against the kit's limit for an
# unprotected gate, and the highest cumulative ratio whatever protects it.
set limit 200.0
set margin $::env(ANTENNA_FINAL_MARGIN)
proc gate_ratios {stage nets} {
  set ratios [dict create]
  set count 0
  foreach net $nets {
    set report $::env(REPORTS_DIR)/5_4_spare_trial_antennas_${stage}_[incr count].log
    puts "spare-trial: antenna $stage: [$net getName] in [file tail $report]"
    check_antennas -net [$net getName] -verbose -report_file $report
    set channel [open $report]
    set pin ""
    set layer ""
    set cumulative 0.0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
      } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} {
      } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]
                && $pin ne "" && [string match Metal* $layer] && $required > 0} {
        if {![dict exists $ratios $pin]} {
          dict set ratios $pin [list [$net getName] 0.0 none 0.0 none]
        }
        lassign [dict get $ratios $pin] owner worst worst_layer highest highest_layer
        if {$required <= $::limit && $cumulative > $worst} {
          set worst $cumulative
          set worst_layer $layer
        }
        if {$cumulative > $highest} {
          set highest $cumulative
          set highest_layer $layer
        }
        dict set ratios $pin [list $owner $worst $worst_layer $highest $highest_layer]
      }
    }
    close $channel
  }
  dict for {pin values} $ratios {
    lassign $values net worst worst_layer highest highest_layer
    puts [format "spare-trial: antenna %s: %s on %s: %.2f unprotected (%s), %.2f cumulative at most (%s)" \
      $stage $pin $net $worst $worst_layer $highest $highest_layer]
  }
  return $ratios
}

set first [gate_ratios first $touched]

# diodes where a gate on a long net is over the ratio less the margin
# A metal-only change can add no diode, so the cluster's own two are joined, one to each long net on which the first
# route leaves a gate over the kit's ratio less ANTENNA_FINAL_MARGIN percent, the margin of the flow's last repair.
set bar [expr {$limit * (1.0 - $margin / 100.0)}]
set needing {}
foreach net $long_nets {
  dict for {pin values} $first {
    if {[lindex $values 0] eq [$net getName] && [lindex $values 1] > $bar && $net ni $needing} {
      lappend needing $net
    }
  }
}
puts "spare-trial: [llength $needing] of [llength $long_nets] long nets over [format %.0f $bar] after the first route"
set used {}
if {[llength $needing] > 0} {
  global_route -start_incremental
  foreach net $needing diode [lrange $diodes 0 [expr {[llength $needing] - 1}]] {
    rewire [$diode findITerm A] $net
    lappend used [$diode getName]
  }
  route_again $needing
}

set final [gate_ratios final $touched]
set over {}
dict for {pin values} $final {
  if {[lindex $values 1] > $limit} {
    lappend over $pin
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_spare_trial_antennas.log
set violations [ant::antenna_violation_count]
puts "spare-trial: diodes used: [expr {[llength $used] ? [join $used {, }] : {none}}]"
puts "spare-trial: check_antennas: $violations violations in the database; [llength $over] gates of the changed nets over [format %.0f $limit]"

# wire lengths and timing of the changed nets
foreach net $touched {
  report_wire_length -net [get_nets -of_objects [sta_pin [lindex [$net getITerms] 0]]] -detailed_route -verbose
}
estimate_parasitics -placement
foreach {inst pin} [list $flop D $second_flop D] {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  puts [format "spare-trial: %s/%s setup %.3f ns, hold %.3f ns, slew %.3f ns (placement estimates)" [$inst getName] $pin \
    [get_property $sta_pin slack_max] [get_property $sta_pin slack_min] [get_property $sta_pin slew_max]]
}

# nothing placed, moved, sized or removed, fill included
# The trial stops here without writing its database if any instance differs from the source.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend changed "$name added"
  } elseif {[dict get $placed $name] ne [instance_state $inst]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
  lappend changed "[expr {[dict size $placed] - [llength [$block getInsts]]}] fewer instances"
}
if {[llength $changed] > 0} {
  error "spare-trial: instances differ from the source: [join [lrange $changed 0 9] {; }]"
}
puts "spare-trial: [dict size $placed] instances as in the source, fill included"

if {[llength $over] > 0} {
  error "spare-trial: gates over the kit's antenna ratio on the changed nets: [join $over {, }]"
}
# gates of the changed nets, for the strict antenna reading of the GDS: name and cell box in um
set gates [open $::env(RESULTS_DIR)/spare_trial_gates.txt w]
foreach net $touched {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      set box [$inst getBBox]
      puts $gates [format "%s/%s %.3f %.3f %.3f %.3f" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
}
close $gates

# cells of the changed nets, as one regular expression on unescaped names, for the picture of the region
set names {}
foreach net $long_nets {
  foreach iterm [$net getITerms] {
    lappend names [string map {\\ {}} [[$iterm getInst] getName]]
  }
}
lappend names [$second_flop getName]
set pattern [join [lmap name [lsort -unique $names] { regsub -all {[].$^*+?(){}|\\[]} $name {\\&} }] |]
set cells [open $::env(RESULTS_DIR)/spare_trial_cells.txt w]
puts $cells "^($pattern)\$"
close $cells

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "spare-trial: written $::env(RESULTS_DIR)/6_1_fill.odb"
