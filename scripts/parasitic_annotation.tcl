# Drivers whose nets reach a load but carry no parasitics after read_spef (OpenSTA or OpenROAD)
#
# The report lists each driver on a line with one leading space, and under a partly annotated driver its loads
# without parasitics with two. A partly annotated driver always counts. A driver whose net has no load, such as a
# tree's dummy load or an unread input, has no wire to annotate and is left out. Names come escaped, as in
# u_sram\/read_data\[5\]. Returns the count and writes the whole report to report_file; an unreadable report or a
# driver name that matches no object is an error. names_variable, if given, names a dict in the caller that gets every
# listed driver as a key.
proc loaded_unannotated_drivers {report_file {names_variable ""}} {
  if {$names_variable ne ""} {
    upvar 1 $names_variable names
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set handle [open $report_file w]
  puts $handle $annotation
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    error "the parasitic annotation report could not be read"
  }
  set loaded 0
  set partly 0
  foreach line [split $annotation "\n"] {
    if {[string match "Found *" [string trim $line]]} {
      set partly [string match "*partially*" $line]
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set name [string map {"\\" ""} [string trim $name]]
    if {$names_variable ne ""} {
      dict set names $name 1
    }
    if {$partly} {
      incr loaded
      continue
    }
    set ports [get_ports -quiet $name]
    set pins [get_pins -quiet $name]
    if {[llength $ports] == 0 && [llength $pins] == 0} {
      error "the parasitic annotation report names $name, which is neither a port nor a pin"
    }
    set net [expr {[llength $ports] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pins]}]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    if {([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      incr loaded
    }
  }
  return $loaded
}
