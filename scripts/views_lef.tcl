# LEF abstract of the signed-off top (openroad)

proc fail {message} {
  puts "views-lef: FAIL: $message"
  exit 1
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
} error]} {
  fail $error
}

puts "views-lef: [$block getName], $width by $height um, [llength $ports] pins"
