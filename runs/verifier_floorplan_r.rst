Top floorplan: log SRAMs turned towards the strip
=================================================

Both earlier floorplans of the top stalled in detailed routing over a log SRAM (runs verifier_route_f and
verifier_floorplan_g, about 1,030 and 1,423 markers). In both, some of the SRAMs' nets had to cross one SRAM on Metal4 or
TopMetal1, where its supply pins and straps leave almost no track.

Change
------

The two 256x32 SRAMs are now turned by R270, so that their pins face west, and stacked flush with the east edge, just
above the east pins (``EAST_PIN_SPAN`` = 600 um, now a setting shared by ``pins.tcl`` and ``macros.tcl``). Turned, an
SRAM is 118.8 um wide and 416.6 um high, so it leaves about 350 um of the east strip free beside its pins, open
towards the register file in the north and the arbiters in the south, and no net has to cross either SRAM. Their
Metal4 supply pins then lie across the strip, so the Metal5 straps of the old SRAM grid, which ran the same way, are
replaced by TopMetal1 straps (2.2 um every 15 um) with stacked vias down to the pins and up to the TopMetal2 grid. A
scratch check of the floorplan database found a via on every Metal4 supply shape of both SRAMs (36 VDD!, 36 VSS!,
32 VDDARRAY! each). The top also repairs timing at global route now, since the crossing bound from the AHB address
to the register file's read data and a few scan inputs had missed at global route in both earlier runs with that
repair skipped.

Trial
-----

Run verifier_route_r took the committed top netlist and the partition's views from its second route (the outline
and pins of the partition are unchanged since), floorplan to detailed route, on 4 threads up to global route and 6
in detailed routing.

=========================== ====================================================================
Stage                       Result
=========================== ====================================================================
global route                no overflow; Metal4 17.3% and TopMetal1 9.0% used; 2,185,912 um
repair at global route      7 setup endpoints repaired (2 cells upsized), 10 hold buffers;
                            worst setup +0.06 ns on global-route parasitics
detailed route              0 violations after 46 iterations (29 min 46 s): 12,162, 2,902, 2,801,
                            251, 103, then down to 2 by iteration 35 and 0 at 46
first antenna round         3,203 markers again, 0 after 21 more iterations
=========================== ====================================================================

The run was stopped in its second antenna round (40 markers and falling), because the partition had meanwhile been
routed again from the current RTL, and the top must be built on that partition's views. It wrote no routed database.
The top's full build (``make final-verifier``) follows on the new views with this floorplan.
