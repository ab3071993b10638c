# Drivers whose nets reach a load but carry no parasitics after read_spef (OpenSTA or OpenROAD)
#
# report_parasitic_annotation also lists drivers of nets that have no wire to annotate, such as a tree's dummy load or
# an unread input; those are left out. Returns the count of loaded drivers without parasitics, and writes the whole
# report to report_file. An unreadable report is an error.
proc loaded_unannotated_drivers {report_file} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set handle [open $report_file w]
  puts $handle $annotation
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    error "the parasitic annotation report could not be read"
  }
  set loaded 0
  foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set ports [get_ports -quiet $name]
    set net [expr {[llength $ports] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      incr loaded
    }
  }
  return $loaded
}
