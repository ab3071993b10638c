# Antenna diodes beside the input pins
# At the top, a net into the partition can climb to a high metal before its driver joins, and neither the top's
# repair nor this one sees the gate across the partition's edge. A diode next to each input pin, joined on the
# lower metals in here, protects those gates whatever the top's wire does. They go in before the first
# legalization, while the rows next to the pins are still free of clock and hold buffers. The hook runs again
# after the setup repair, so a port that has its diode is skipped.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clocks {core_clk rd_clk wr_clk}
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$port getName] in $clocks} {
    continue
  }
  # A bus bit's brackets would stay in the instance name, which sign-off's extraction then leaves unmatched.
  set name port_diode_[string map {[ _ ] {}} [$port getName]]
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  set diode [odb::dbInst_create $block $diode_master $name]
  incr count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
puts "Placed $count antenna diodes beside the input pins"

global_connect
