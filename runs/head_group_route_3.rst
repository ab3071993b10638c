Third route of the partition, its ECO and sign-off
==================================================

The partition was built again from synthesis on the RTL that ages a stalled readback at written byte 360 and
registers the stream flushes (``make final-head_group NUM_CORES=8``, run hg_route_3), then judged by a whole
sign-off run (hg_signoff_3), repaired by the scripted ECO on that run's parasitics (hg_eco_3), and judged again
(hg_signoff_4). The outline and pins did not change, so the LEF abstract is the same as before the ECO.

Flow
----

The flow took 50 minutes on 8 threads, 29 of them in detailed routing.

=========================== ====================================================================
Stage                       Result
=========================== ====================================================================
synthesis                   40,593 cells, 37,672 logic cells, 7,580 registers (sign-off's count)
clock tree and repair       3 clock-gate enables of the syndrome gates upsized (-0.043 to +0.078
                            ns), 3,512 hold buffers, mostly on the SRAMs' A_DIN at the fast corner
global route                no overflow; 243 hold buffers at the 0.08 ns margin; worst setup
                            +0.24 ns on global-route parasitics
detailed route              12,512, 2,195, 1,688, 18, 0 violations; three antenna rounds, each
                            back to 0
final report                worst setup +0.17 ns on the flow's own extraction
=========================== ====================================================================

Sign-off before the ECO (hg_signoff_3)
--------------------------------------

``signoff run signoff/head_group.toml -j 6`` on this database took 72 minutes, 72 of them in DRC, whose six
decks ran side by side. 25 checks passed, among them DRC, LVS, equivalence, crossings, grid, IR drop (0.0875%),
power (39.27 mW on the workload), antenna, routing (0 violations), electrical, and in the function group bench,
coverage, mutants and gatesim (every run on the synthesized and on the final netlist, from three random starts and
from all ones). Two checks failed only because their pending rows (``rtl`` and ``gatesim``, written before this
route) had nothing left under them, and ``record`` because runs/signoff.csv held the second route's figures.

Timing left open:

=============================== ========== ==========================================================
Check                           Slack (ns) Worst path
=============================== ========== ==========================================================
setup, func, slow               -0.293     ``flush_written`` to the clock-gate enable of
                                           ``g_track[6].u_track_unit/g_syndrome[1]``; 16 endpoints
hold, func, typ                 -0.020     ``g_track[2].u_write_gather.write_data[63]`` to SRAM A_DIN
hold, func, fast                -0.048     ``g_track[3].u_write_gather.write_data[56]`` to SRAM A_DIN;
                                           42 endpoints
=============================== ========== ==========================================================

The registered flush still fans out to 72 clock-gate enables over the whole partition. The flow's repair saw
+0.17 ns on its own extraction, and sign-off, whose slow corner scales capacitance by 1.12, saw -0.293 ns. The
hold misses are at the SRAMs' data inputs, whose hold time is large at the fast corner. Recovery and removal
passed at every corner.

ECO (hg_eco_3)
--------------

``make eco-head_group`` read the sign-off parasitics of hg_signoff_3 (slack at the start equal to sign-off's:
-0.2934 ns), inserted one buffer for capacitance, upsized three cells and swapped one pin pair for setup
(+0.0495 ns, short of its 0.1 ns margin), and added 465 hold buffers (fast hold +0.050 ns). 473 cells were free in
legalisation and the other 51,292 locked, 943 nets were routed again (871, 5, 0 violations, then three antenna
rounds, the last with none), and the report, GDS and three views followed by the flow's own steps.

Sign-off after the ECO (hg_signoff_4)
-------------------------------------

``signoff run signoff/head_group.toml -j 6 --record`` on the ECO's database ended ``SIGNOFF PASS head_group: 28
passed`` (frozen, rebuilt, levels, goals, faults and record not applicable) in 85 minutes, 73 of them in DRC with the
kit's extra rules. Its figures are in runs/signoff.csv. The die-area goal was added to the configuration after this
run had started, so the run did not judge it.

=============================== ==================================================================
Figure                          hg_signoff_4
=============================== ==================================================================
setup, slow / typ / fast        +0.039 / +0.858 / +1.205 ns
hold, slow / typ / fast         +0.172 / +0.109 / +0.035 ns
clock latency and skew          2.285 ns and 0.474 ns (sign-off's own figures, core_clk)
power on the workload           39.29 mW (20.29 mW of it in the clock network)
IR drop                         0.0875%
DRC, LVS, equivalence           clean, clean, equal
cells                           40,593 synthesized, 37,672 logic, 7,580 registers, 51,763 placed
=============================== ==================================================================

The routed standard-cell utilization after the ECO is 59.05% of the placeable area (``make utilization
LEVEL=head_group``); 54% would need a die of 2,037.7 um by 1,245.5 um (2.538 mm2) instead of 1,972.8 um by 1,205.8 um.
