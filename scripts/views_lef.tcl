# LEF abstract of the signed-off top (openroad)

proc fail {message} {
  puts "views-lef: FAIL: $message"
  exit 1
}

# area of the union of rectangles {x1 y1 x2 y2}, in database units squared
proc union_area {rects} {
  set edges [lsort -integer -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 > $left || $x2 < $right} continue
      list $y1 $y2
    }]]
    set start ""
    foreach span $spans {
      lassign $span y1 y2
      if {$start eq ""} {
        lassign $span start end
      } elseif {$y1 > $end} {
        incr area [expr {($end - $start) * ($right - $left)}]
        lassign $span start end
      } elseif {$y2 > $end} {
        set end $y2
      }
    }
    if {$start ne ""} {
      incr area [expr {($end - $start) * ($right - $left)}]
    }
  }
  return $area
}

proc root {parents_name index} {
  upvar $parents_name parents
  while {$parents($index) != $index} {
    set parents($index) $parents($parents($index))
    set index $parents($index)
  }
  return $index
}

proc number {value} {
  return [string trimright [string trimright [format %.6f $value] 0] .]
}

foreach name {VIEWS_ODB VIEWS_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(VIEWS_ODB)]} {
  fail "cannot read $::env(VIEWS_ODB)"
}
set output $::env(VIEWS_OUTPUT)

if {[catch {
  read_db $::env(VIEWS_ODB)
  write_abstract_lef -bloat_occupied_layers $output

  # Every port of the block must be a pin of the abstract, and the outline its die.
  set block [ord::get_db_block]
  set input [open $output]
  set text [read $input]
  close $input
  set pins [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] { set name }]]
  set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
  if {$pins ne $ports} {
    error "the abstract has [llength $pins] pins and the block [llength $ports] ports"
  }
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $units}]
  set height [expr {double([$die dy]) / $units}]
  if {![regexp -line "^\\s*SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> lef_width lef_height]
      || abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    error "the abstract's size differs from the die of $width by $height um"
  }

  # The odb API gives a cell pin's antenna areas to Tcl only through LEF, so each library is written out and read back.
  set channel [file tempfile cell_lef .lef]
  close $channel
  set cells {}
  foreach lib [[ord::get_db] getLibs] {
    odb::write_lef $lib $cell_lef
    set input [open $cell_lef]
    set macro ""
    set pin ""
    foreach line [split [read $input] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set cells $macro/$pin {}
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name]} {
        if {$name eq $pin} {
          set pin ""
        } elseif {$name eq $macro} {
          set macro ""
        }
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model]} {
        if {$model ne "OXIDE1"} {
          error "$macro/$pin has antenna model $model"
        }
      } elseif {$pin ne "" && [regexp {^\s*(ANTENNA\w+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;} $line -> key value layer]} {
        dict lappend cells $macro/$pin $key [list $value $layer]
      }
    }
    close $input
  }
  file delete $cell_lef

  # Layers in the order they are built
  set stack [lsort -integer -index 0 [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    list [$layer getNumber] [$layer getName] [$layer getType]
  }]]
  set top [lindex $stack end 0]
  foreach entry $stack {
    lassign $entry layer_number layer_name layer_type
    set kind($layer_number) $layer_type
    set layer_names($layer_number) $layer_name
  }

  # Antenna values of each signal pin, from the routed top
  # Partial areas count the whole routed net inside the block on each layer, pin shapes left out, so they are at least
  # the metal joined to the pin on that layer. Gate and diffusion areas count the cells joined to the pin once a layer
  # is built. Where a cell joins only above the pin's own layer, they are given for each layer from the first that
  # joins one, since a chip-level check must not credit a gate or driver that its lower wiring does not yet reach.
  set statements {}
  set unconnected {}
  set by_layer_pins 0
  set block_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    set wire [$net getWire]
    set iterms [$net getITerms]
    if {$wire eq "NULL" && [llength $iterms] == 0} {
      lappend unconnected $name
      continue
    }
    if {$wire eq "NULL"} {
      error "net [$net getName] of pin $name has cells but no routed wire"
    }
    if {[llength [$net getBTerms]] != 1} {
      error "net [$net getName] of pin $name joins [llength [$net getBTerms]] pins"
    }

    # pin shapes
    set shapes {}
    set pin_layer $top
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_number [[$box getTechLayer] getNumber]
        set pin_layer [expr {min($pin_layer, $layer_number)}]
        lappend shapes [list $layer_number [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
      }
    }

    # cells on the net
    set devices {}
    set extra_metal {}
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]/[[$iterm getMTerm] getName]
      if {![dict exists $cells $cell]} {
        error "pin $name reaches $cell, which no library of the database describes"
      }
      set values [dict get $cells $cell]
      set gate 0.0
      set diff 0.0
      foreach {key entry} $values {
        lassign $entry value layer
        switch $key {
          ANTENNAGATEAREA { set gate [expr {max($gate, $value)}] }
          ANTENNADIFFAREA { set diff [expr {max($diff, $value)}] }
          ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
            if {$layer eq ""} {
              error "$cell has a partial antenna area without a layer"
            }
            dict set extra_metal $layer [expr {$value + ([dict exists $extra_metal $layer] ? [dict get $extra_metal $layer] : 0)}]
          }
        }
      }
      set instance_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend block_pins "$name to $instance_pin"
      }
      if {[$iterm getIoType] eq "INPUT" && $gate == 0 && $diff == 0} {
        error "pin $name reaches input $instance_pin ($cell, [$master getType]), whose abstract has no gate area"
      }
      if {[$iterm getIoType] ne "INPUT" && $diff == 0} {
        error "pin $name is driven by $instance_pin ($cell) with no diffusion area"
      }
      set device [llength $devices]
      lappend devices [list $instance_pin $gate $diff]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$layer getNumber] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $device]
      }
    }

    # routed wire
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend shapes [list [[$shape getTechLayer] getNumber] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getNumber] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] wire]
        }
      }
    }

    # Shapes are joined layer by layer, as the layers are built.
    array unset parents
    foreach entry $stack {
      set by_layer([lindex $entry 0]) {}
      set added([lindex $entry 0]) {}
    }
    set index 0
    set pin_shape ""
    set joined {}
    set gate_steps {}
    set diff_steps {}
    foreach shape $shapes {
      lappend by_layer([lindex $shape 0]) $index
      set shape_of($index) $shape
      incr index
    }
    foreach entry $stack {
      set layer_number [lindex $entry 0]
      set below [expr {$layer_number - 1}]
      foreach new $by_layer($layer_number) {
        set parents($new) $new
        lassign $shape_of($new) -> x1 y1 x2 y2 owner
        set candidates $added($layer_number)
        if {[info exists kind($below)] && $kind($below) ne $kind($layer_number)} {
          lappend candidates {*}$added($below)
        }
        foreach old $candidates {
          lassign $shape_of($old) -> u1 v1 u2 v2
          if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
            set parents([root parents $new]) [root parents $old]
          }
        }
        if {$owner eq "pin"} {
          if {$pin_shape eq ""} {
            set pin_shape $new
          }
          set parents([root parents $new]) [root parents $pin_shape]
        }
        lappend added($layer_number) $new
      }
      if {$pin_shape eq ""} {
        continue
      }
      set joined {}
      foreach new [array names parents] {
        set owner [lindex $shape_of($new) 5]
        if {[string is integer $owner] && [root parents $new] == [root parents $pin_shape]} {
          dict set joined $owner 1
        }
      }
      set gate 0.0
      set diff 0.0
      foreach device [dict keys $joined] {
        set gate [expr {$gate + [lindex $devices $device 1]}]
        set diff [expr {$diff + [lindex $devices $device 2]}]
      }
      lappend gate_steps $layer_number $gate
      lappend diff_steps $layer_number $diff
    }
    array unset by_layer
    array unset added
    array unset shape_of

    if {[dict size $joined] != [llength $devices]} {
      set missing {}
      for {set device 0} {$device < [llength $devices]} {incr device} {
        if {![dict exists $joined $device]} {
          lappend missing [lindex $devices $device 0]
        }
      }
      error "pin $name is not joined by its routed wire to [join $missing {, }]"
    }

    set lines {}
    foreach type {ROUTING CUT} key {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} {
      foreach entry $stack {
        lassign $entry layer_number layer_name layer_type
        if {$layer_type ne $type} {
          continue
        }
        set rects [lmap shape $shapes {
          if {[lindex $shape 0] != $layer_number || [lindex $shape 5] ne "wire"} continue
          lrange $shape 1 4
        }]
        set area [expr {double([union_area $rects]) / ($units * $units)}]
        if {[dict exists $extra_metal $layer_name]} {
          set area [expr {$area + [dict get $extra_metal $layer_name]}]
        }
        if {$area > 0} {
          lappend lines "    $key [number $area] LAYER $layer_name ;"
        }
      }
    }
    set layered 0
    foreach key {ANTENNADIFFAREA ANTENNAGATEAREA} steps [list $diff_steps $gate_steps] {
      set total [lindex $steps end]
      if {$total == 0} {
        continue
      }
      if {[dict get $steps $pin_layer] == $total} {
        lappend lines "    $key [number $total] ;"
        continue
      }
      set layered 1
      dict for {layer_number value} $steps {
        if {$value > 0} {
          lappend lines "    $key [number $value] LAYER $layer_names($layer_number) ;"
        }
      }
    }
    incr by_layer_pins $layered
    dict set statements $name $lines
  }

  # Antenna statements go after the pin's last PORT, where LEF 5.8 places them.
  set lines {}
  set pin ""
  set placed 0
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      lappend lines $line
      continue
    }
    if {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {[dict exists $statements $pin]} {
        lappend lines {*}[dict get $statements $pin]
        incr placed
      }
      set pin ""
    }
    lappend lines $line
  }
  if {$placed != [dict size $statements]} {
    error "antenna statements placed on $placed pins of [dict size $statements]"
  }
  set text [join $lines \n]

  # One input pin loses its antenna statements, and the check below must catch it.
  if {[info exists ::env(VIEWS_LEF_SELF_TEST)] && $::env(VIEWS_LEF_SELF_TEST) ne ""} {
    set victim [lindex [lsort [lmap bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || ![dict exists $statements [$bterm getName]]} continue
      $bterm getName
    }]] 0]
    set lines {}
    set pin ""
    foreach line [split $text \n] {
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {$pin eq $victim && [regexp {^\s*ANTENNA} $line]} {
        continue
      }
      lappend lines $line
    }
    set text [join $lines \n]
    puts "views-lef: self-test: antenna statements of input pin $victim dropped"
  }

  # Every connected signal input needs a gate area, and every output a diffusion area.
  set counts [dict create ANTENNAGATEAREA 0 ANTENNADIFFAREA 0 ANTENNAPARTIALMETALAREA 0 ANTENNAPARTIALCUTAREA 0]
  set checked {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
      set use ""
      set found {}
      continue
    }
    if {$pin eq ""} {
      continue
    }
    regexp {^\s*DIRECTION\s+(\S+)} $line -> direction
    regexp {^\s*USE\s+(\S+)} $line -> use
    if {[regexp {^\s*ANTENNA} $line]} {
      if {![regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA)\s+(\S+)(?:\s+LAYER\s+\S+)?\s*;\s*$} \
            $line -> key value] || ![string is double -strict $value]} {
        error "pin $pin has a line that the check cannot read: [string trim $line]"
      }
      dict set found $key [expr {[dict exists $found $key] ? max([dict get $found $key], $value) : $value}]
    }
    if {![regexp {^\s*END\s+(\S+)} $line -> name] || $name ne $pin} {
      continue
    }
    if {$direction eq "" || $use eq ""} {
      error "pin $pin has no DIRECTION or USE"
    }
    foreach key [dict keys $found] {
      dict incr counts $key
    }
    if {$use eq "SIGNAL" && [llength [[[$block findBTerm $pin] getNet] getITerms]] > 0} {
      set gate [expr {[dict exists $found ANTENNAGATEAREA] ? [dict get $found ANTENNAGATEAREA] : 0}]
      set diff [expr {[dict exists $found ANTENNADIFFAREA] ? [dict get $found ANTENNADIFFAREA] : 0}]
      if {$direction in {INPUT INOUT} && !($gate > 0)} {
        error "input pin $pin has no ANTENNAGATEAREA"
      }
      if {$direction in {OUTPUT INOUT} && !($diff > 0)} {
        error "output pin $pin has no ANTENNADIFFAREA"
      }
      dict lappend checked $direction $pin
    }
    set pin ""
  }
  set signal_pins [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set bterm
  }]]
  set connected [llength [concat {*}[dict values $checked]]]
  if {$connected + [llength $unconnected] != $signal_pins} {
    error "checked $connected connected and [llength $unconnected] unconnected pins of $signal_pins signal pins"
  }

  set output_channel [open $output w]
  puts -nonewline $output_channel $text
  close $output_channel
} error]} {
  fail $error
}

puts "views-lef: [llength $block_pins] signal pins reach a partition or SRAM pin[join [lmap entry $block_pins { string cat ", " $entry }] {}]"
puts "views-lef: [llength $unconnected] signal pins without a cell or wire inside, so without antenna values: [join $unconnected { }]"
puts "views-lef: pins with ANTENNAGATEAREA [dict get $counts ANTENNAGATEAREA], ANTENNADIFFAREA [dict get $counts ANTENNADIFFAREA],\
  ANTENNAPARTIALMETALAREA [dict get $counts ANTENNAPARTIALMETALAREA], ANTENNAPARTIALCUTAREA [dict get $counts ANTENNAPARTIALCUTAREA],\
  gate or diffusion area by layer $by_layer_pins"
puts "views-lef: [$block getName], $width by $height um, [llength $ports] pins"
