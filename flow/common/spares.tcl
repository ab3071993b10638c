# Spare cells, created after global placement (POST_GLOBAL_PLACE_TCL)
#
# Each cluster holds the cells of the plan (the specification's section on release 1.2, spare cells): two each of
# sg13g2_inv_2, sg13g2_nand2_2 and sg13g2_nor2_2, one each of sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1,
# sg13g2_xor2_1, sg13g2_xnor2_1 and sg13g2_buf_4, two sg13g2_dfrbp_1 and two sg13g2_antennanp, with the tie cells that
# hold every gate input and every flop's D input low, at most eight pins on each (the Liberty's fanout limit).
#
# The clusters lie on a grid of SPARE_GRID = "columns rows" cells over SPARE_AREA = "x1 y1 x2 y2" (um), or over the
# strip east of every instance of the master SPARE_EAST_OF at the core's full height, or else over the core, one at
# the centre of each grid cell. A cluster whose box would overlap a macro, a placement blockage (hard
# or soft) or a stretch without rows moves to the nearest place up or down that is free.
#
# Each spare flop is clocked by the ungated clock port that SPARE_CLOCKS names for its cluster ("column row port" ...,
# core_clk elsewhere) and reset from the nearest leaf of that clock's own reset tree: a net that drives only reset
# pins of flops clocked straight from that port, and that no port drives through buffers alone (the raw resets into
# the synchronizers). The resizer's later repair rebuilds that tree with the spares among its loads.
#
# Gates, diodes and tie cells are dont_touch, and so are the tie nets; the flops are not, since a dont_touch flop
# stops the tree builder. The cells are named spare_r<row>c<column>_<kind><n>. The plan of every cluster (its grid
# point, its place and its cells with clock and reset) is written to spares_plan.json in the results folder, for the
# table of spares that scripts/spare_table.py writes from the final database.

namespace eval spares {
  variable block [ord::get_db_block]
  variable units [$block getDbUnitsPerMicron]
  variable db [ord::get_db]
  # kind, master, count; the order is the order in which the cells are laid out in the cluster
  variable cells {
    inv sg13g2_inv_2 2
    nand2 sg13g2_nand2_2 2
    nor2 sg13g2_nor2_2 2
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    xnor2 sg13g2_xnor2_1 1
    buf sg13g2_buf_4 1
    dff sg13g2_dfrbp_1 2
    diode sg13g2_antennanp 2
  }
  variable tie_master sg13g2_tielo
  variable tie_fanout 8
  # the cluster's box: rows of cells, about 22 um wide, four rows high
  variable box_width 24.0
  variable box_rows 4
}

proc spares::um {value} {
  variable units
  return [expr {round($value * $units)}]
}

proc spares::master {name} {
  variable db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# the port's net and its root through buffers: a net's driver, followed back through buffers
proc spares::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc spares::port_rooted {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Clock nets of the flops that drive a net through combinational cells (buffers, the synchronizers' test muxes)
proc spares::source_clocks {net} {
  set clocks {}
  set seen [dict create]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        if {[$clock getNet] ne "NULL"} {
          lappend clocks [[$clock getNet] getName]
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $clocks]
}

# Leaf nets of the reset tree of the flops clocked straight from the port: {net x y loads}
# A leaf counts only if the flops behind it include one clocked from the same port, so that the raw reset into a
# synchronizer of that domain, which comes from another domain, is never taken.

proc spares::reset_leaves {port} {
  variable block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "spares: no port $port"
  }
  set clock_net [$bterm getNet]
  set leaves [dict create]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set net [$reset getNet]
    dict set leaves [$net getName] $net
  }
  set result {}
  dict for {name net} $leaves {
    if {[port_rooted $net] || [$clock_net getName] ni [source_clocks $net]} {
      continue
    }
    set x 0.0
    set y 0.0
    set loads 0
    set pure 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "RESET_B"} {
        set pure 0
        break
      }
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr loads
    }
    if {!$pure || $loads == 0} {
      continue
    }
    lappend result [list $net [expr {$x / $loads}] [expr {$y / $loads}] $loads]
  }
  if {[llength $result] == 0} {
    error "spares: no reset leaf among the flops clocked from $port"
  }
  return $result
}

# obstacles: macros and blockages, in database units
proc spares::obstacles {} {
  variable block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# rows as {y x1 x2}
proc spares::row_spans {} {
  variable block
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box yMin] [$box xMin] [$box xMax]]
  }
  return $spans
}

# the cluster's box fits at x1 y1 (lower left, on a row)
proc spares::free {x1 y1 obstacles spans row_height} {
  variable box_rows
  set x2 [expr {$x1 + [um $spares::box_width]}]
  set y2 [expr {$y1 + $box_rows * $row_height}]
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
      return 0
    }
  }
  for {set row 0} {$row < $box_rows} {incr row} {
    set y [expr {$y1 + $row * $row_height}]
    set found 0
    foreach span $spans {
      lassign $span sy sx1 sx2
      if {$sy == $y && $sx1 <= $x1 && $x2 <= $sx2} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc spares::run {} {
  variable block
  variable cells
  variable tie_master
  variable tie_fanout
  variable box_rows

  lassign $::env(SPARE_GRID) columns rows
  set core [$block getCoreArea]
  if {[info exists ::env(SPARE_EAST_OF)] && $::env(SPARE_EAST_OF) ne ""} {
    # the strip east of every instance of that master, the core's full height
    set ax1 ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(SPARE_EAST_OF)} {
        set right [[$inst getBBox] xMax]
        set ax1 [expr {$ax1 eq "" ? $right : max($ax1, $right)}]
      }
    }
    if {$ax1 eq ""} {
      error "spares: no instance of $::env(SPARE_EAST_OF)"
    }
    lassign [list [$core yMin] [$core xMax] [$core yMax]] ay1 ax2 ay2
  } elseif {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) ne ""} {
    lassign [lmap value $::env(SPARE_AREA) { um $value }] ax1 ay1 ax2 ay2
  } else {
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ax1 ay1 ax2 ay2
  }
  set clocks [dict create]
  if {[info exists ::env(SPARE_CLOCKS)]} {
    foreach {column row port} $::env(SPARE_CLOCKS) {
      dict set clocks $column,$row $port
    }
  }
  set first_row [lindex [$block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set site_width [[$first_row getSite] getWidth]
  set row_origin [lindex [$first_row getOrigin] 1]
  set obstacles [obstacles]
  set spans [row_spans]
  set leaves [dict create]

  set plan {}
  set all_untouchable {}
  set created 0
  set tie [master $tie_master]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set name "r${row}c${column}"
      set gx [expr {$ax1 + round(($column + 0.5) * ($ax2 - $ax1) / double($columns))}]
      set gy [expr {$ay1 + round(($row + 0.5) * ($ay2 - $ay1) / double($rows))}]
      # lower left of the box, centred on the grid point and snapped to sites and rows
      set x1 [expr {$gx - [um $spares::box_width] / 2}]
      set x1 [expr {$x1 - ($x1 % $site_width)}]
      set y0 [expr {$gy - $box_rows * $row_height / 2}]
      set y0 [expr {$row_origin + (($y0 - $row_origin) / $row_height) * $row_height}]
      set place ""
      for {set step 0} {$step < 400 && $place eq ""} {incr step} {
        foreach sign {1 -1} {
          set y1 [expr {$y0 + $sign * $step * $row_height}]
          if {[free $x1 $y1 $obstacles $spans $row_height]} {
            set place [list $x1 $y1]
            break
          }
        }
      }
      if {$place eq ""} {
        error "spares: no free place for cluster $name near ([expr {$gx / double($spares::units)}], [expr {$gy / double($spares::units)}])"
      }
      lassign $place x1 y1

      set port [expr {[dict exists $clocks $column,$row] ? [dict get $clocks $column,$row] : "core_clk"}]
      if {![dict exists $leaves $port]} {
        dict set leaves $port [reset_leaves $port]
      }
      set clock_net [[$block findBTerm $port] getNet]
      # the nearest reset leaf of the port's tree under eight loads, by the centre of its loads
      set best ""
      set best_distance 0
      set cx [expr {$x1 + [um $spares::box_width] / 2}]
      set cy [expr {$y1 + $box_rows * $row_height / 2}]
      set open_leaves [lmap leaf [dict get $leaves $port] { expr {[lindex $leaf 3] < 8 ? $leaf : [continue]} }]
      if {[llength $open_leaves] == 0} {
        set open_leaves [dict get $leaves $port]
      }
      foreach leaf $open_leaves {
        lassign $leaf net lx ly loads
        set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      set reset_net $best

      # cells, laid row by row in the box
      set x $x1
      set y $y1
      set box_right [expr {$x1 + [um $spares::box_width]}]
      set instances {}
      set tie_pins {}
      set untouchable {}
      foreach {kind master_name count} $cells {
        set master [master $master_name]
        for {set n 0} {$n < $count} {incr n} {
          set inst_name "spare_${name}_${kind}${n}"
          set inst [odb::dbInst_create $block $master $inst_name]
          if {$inst eq "NULL"} {
            error "spares: cannot create $inst_name"
          }
          if {$x + [$master getWidth] > $box_right} {
            set x $x1
            set y [expr {$y + $row_height}]
          }
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + [$master getWidth]}]
          set clock ""
          set reset ""
          if {$kind eq "dff"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            lappend tie_pins [$inst findITerm D]
            set clock $port
            set reset [$reset_net getName]
          } elseif {$kind ne "diode"} {
            lappend untouchable $inst
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                lappend tie_pins $iterm
              }
            }
          } else {
            lappend untouchable $inst
          }
          lappend instances [dict create name $inst_name master $master_name kind $kind clock $clock reset $reset]
          incr created
        }
      }
      # tie cells, each holding at most tie_fanout pins
      set ties [expr {([llength $tie_pins] + $tie_fanout - 1) / $tie_fanout}]
      set per_tie [expr {([llength $tie_pins] + $ties - 1) / $ties}]
      for {set n 0} {$n < $ties} {incr n} {
        set inst_name "spare_${name}_tielo${n}"
        set inst [odb::dbInst_create $block $tie $inst_name]
        if {$x + [$tie getWidth] > $box_right} {
          set x $x1
          set y [expr {$y + $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$tie getWidth]}]
        lappend untouchable $inst
        set net [odb::dbNet_create $block "spare_${name}_lo${n}"]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $tie_pins [expr {$n * $per_tie}] [expr {($n + 1) * $per_tie - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend instances [dict create name $inst_name master $tie_master kind tielo clock "" reset ""]
        incr created
      }
      lappend all_untouchable {*}$untouchable
      lappend plan [dict create cluster $name column $column row $row \
        grid [list [expr {$gx / double($spares::units)}] [expr {$gy / double($spares::units)}]] \
        place [list [expr {$x1 / double($spares::units)}] [expr {$y1 / double($spares::units)}]] \
        clock $port reset [$reset_net getName] cells $instances]
      puts [format "spares: cluster %s at (%.2f, %.2f), grid point (%.2f, %.2f), clock %s, reset %s" $name \
        [expr {$x1 / double($spares::units)}] [expr {$y1 / double($spares::units)}] \
        [expr {$gx / double($spares::units)}] [expr {$gy / double($spares::units)}] $port [$reset_net getName]]
    }
  }

  # Supplies first, then dont_touch: global_connect skips a dont_touch cell (ODB-0383), and its pins can no longer
  # be joined.
  global_connect
  foreach inst $all_untouchable {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
    $inst setDoNotTouch 1
  }

  # the plan, as JSON
  set out [open $::env(RESULTS_DIR)/spares_plan.json w]
  puts $out "{\n  \"design\": \"[$block getName]\",\n  \"clusters\": \["
  set first 1
  foreach cluster $plan {
    if {!$first} {
      puts $out "    ,"
    }
    set first 0
    puts $out "    {\"cluster\": \"[dict get $cluster cluster]\", \"column\": [dict get $cluster column],\
      \"row\": [dict get $cluster row], \"grid\": \[[join [dict get $cluster grid] {, }]\],\
      \"place\": \[[join [dict get $cluster place] {, }]\], \"clock\": \"[dict get $cluster clock]\",\
      \"reset\": \"[string map {\\ \\\\} [dict get $cluster reset]]\", \"cells\": \["
    set lines {}
    foreach inst [dict get $cluster cells] {
      lappend lines "      {\"name\": \"[dict get $inst name]\", \"master\": \"[dict get $inst master]\",\
        \"kind\": \"[dict get $inst kind]\", \"clock\": \"[dict get $inst clock]\",\
        \"reset\": \"[string map {\\ \\\\} [dict get $inst reset]]\"}"
    }
    puts $out [join $lines ",\n"]
    puts $out "    \]}"
  }
  puts $out "  \]\n}"
  close $out
  puts "spares: $created cells in [llength $plan] clusters"
}

spares::run
