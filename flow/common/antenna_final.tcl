# Last antenna step of a routing stage (POST_DETAIL_ROUTE_TCL, and the end of each ECO round)
# The flow's repairs after detailed routing run only while check_antennas finds a gate over the kit's ratio of 200,
# and repair to 200 itself, so a gate that OpenROAD reads at 199 is never touched, while the kit's deck adds the
# Metal1 of the cell's own pin, up to about 3.9 of ratio. repair_antennas -ratio_margin tightens only the partial
# ratios, which the kit leaves at 0 on the metals, never the cumulative ratio of 200 that binds. So the cumulative
# ratio of every metal is lowered by ANTENNA_FINAL_MARGIN percent for this step alone, the gates over it are
# repaired whatever check_antennas found at 200, the level is routed again, and the kit's ratios are put back.
# Every cell output in the kit has over 0.16 um2 of diffusion, so a gate held at 200 never has a driver on its
# wire, and the cumulative ratio alone decides it.
set margin $::env(ANTENNA_FINAL_MARGIN)
if {$margin < 3} {
  error "ANTENNA_FINAL_MARGIN is $margin, under the 3% that the last repair must keep"
}
if {![info exists ::antenna_route_arguments]} {
  set ::antenna_route_arguments $::all_args
}

# the kit's cumulative ratios
set kit_ratios [dict create]
set lef [open $::env(TECH_LEF)]
set layer_name ""
foreach line [split [read $lef] \n] {
  regexp {^\s*LAYER\s+(\S+)} $line -> layer_name
  if {[regexp {^\s*ANTENNACUMAREARATIO\s+(\S+)\s*;} $line -> ratio]} {
    dict set kit_ratios $layer_name $ratio
  }
}
close $lef

proc set_cumulative_ratios {ratios} {
  dict for {name ratio} $ratios {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
      continue
    }
    [$layer getDefaultAntennaRule] setCAR [expr {double($ratio)}]
  }
}

set tight_ratios [dict map {name ratio} $kit_ratios { expr {$ratio * (1.0 - $margin / 100.0)} }]
set_cumulative_ratios $tight_ratios
puts "Antenna: cumulative ratios lowered by $margin% for the last repair"
set rounds 0
while {$rounds < 3} {
  repair_antennas -iterations 5
  detailed_route {*}$::antenna_route_arguments
  incr rounds
  if {[check_antennas] == 0} {
    break
  }
}
set left [check_antennas]
set_cumulative_ratios $kit_ratios
puts "Antenna: $rounds rounds of repair and routing, $left nets over the lowered ratios"
