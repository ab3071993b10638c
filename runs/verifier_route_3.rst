Top routed to GDS, its ECO and sign-off
=======================================

The top was built from synthesis with the turned log SRAMs (runs/verifier_floorplan_r.rst) on the views of the
partition's third route (``make final-verifier NUM_CORES=8``, run verifier_route_h), judged by sign-off without DRC
(verifier_pre), repaired by the scripted ECO on that run's parasitics (verifier_eco_h, ``make eco-verifier``), and
then judged by a whole sign-off run (verifier_signoff_1). The layout picture is ``runs/verifier_routed.png``.

Flow
----

============================ ====================================================================
Stage                        Result
============================ ====================================================================
synthesis                    12,996 cells; the partitions are black boxes
clock tree                   trunks to the four partitions; the balance loop ended with the top's
                             registers at 3.603 ns against the partitions' 3.668 ns
global route and repair      no overflow (10.5% of the resources used); worst setup +0.16 ns on
                             global-route parasitics after the repair
detailed route               11,879, 2,765, 2,785, 367, 105 and down to 0 at the 16th iteration;
                             three antenna rounds, each back to 0 (47 min 42 s on 8 threads)
final report                 worst setup -0.39 ns on the flow's own extraction (AHB address to the
                             register file's read data)
============================ ====================================================================

The top was routed on the views of the partition before its ECO, since the two have the same LEF. Its final
report and GDS were then written again on the ECO's views and GDS (ORFS ``do-6_report do-gds`` with
HEAD_GROUP_VARIANT=eco), so that the merged GDS holds the repaired partition.

Sign-off before the ECO (verifier_pre)
--------------------------------------

``signoff run signoff/verifier.toml --only`` every check but the function group's bench, coverage and mutants,
and DRC, on the routed top:

=============================== =============================================================================
Check                           Result
=============================== =============================================================================
setup, slow                     -1.062 ns on 29 endpoints: the crossing bound (8.333 ns) from
                                ``u_ahb_slave.address`` through the register file's read multiplexer to
                                ``u_register_file.read_data``, where single-drive nor4, nand4 and nor3 gates
                                drive 38 to 71 fF with slews of 1.0 to 1.4 ns
hold, fast                      -0.102 ns on 7 endpoints: the count log's pointer into the SRAMs' A_ADDR
electrical                      slew up to 5.27 ns on two reset-tree gates and an antenna diode,
                                capacitance up to 340 fF on verdict capture registers and 71 fF on SRAM outputs
structure, crossings            31 unread AHB inputs, and handshake entries that named RTL registers instead of
                                the flat netlist's (both mended in the configuration since)
lvs                             the partition's GDS was not yet signed off at its own level
gatesim                         every run passes on the synthesized and the final netlist
=============================== =============================================================================

ECO (verifier_eco_h)
--------------------

The ECO read that run's parasitics (starting slack equal to sign-off's, -1.0616 ns). ``repair_design`` inserted
10 buffers on 24 nets for slew and capacitance, ``repair_timing`` upsized 22 cells and swapped 10 pin pairs
(setup +0.143 ns) and added 21 hold buffers (fast hold +0.054 ns). 59 cells were free in legalisation, 146 nets
were routed again (1,160, 261, 243, 19, 0 violations, then two antenna rounds back to 0), and the flow wrote the
report and the merged GDS.

Second ECO round (verifier_eco2_h)
----------------------------------

The first round (with the partition's margins) was judged by a run without DRC: setup -0.073 ns, test_mode unbuffered
(5.27 ns of slew, since case analysis makes the port constant to the resizer) and SRAM pins over their limits. The
round was then made again with test_mode released for ``repair_design`` and wider margins (setup 0.3 ns, capacitance
30%, slew 20%), which left -0.668 ns on two crossing-bound endpoints and eight SRAM inputs over their slew limit, all on
nets that the round had added and timed without wires. A second round (variant eco2) on that database and its
sign-off parasitics freed 35 cells and routed 77 nets again (707 violations, then 0 after six iterations), and
reached +0.313 ns of setup and +0.055 ns of fast hold on its own view.

Sign-off after the ECO (verifier_signoff_1)
-------------------------------------------

``signoff run signoff/verifier.toml -j 6 --record`` on the eco2 database, with the kit's extra DRC rules left out
(see the configuration):

=============================== ==============================================================================
Check                           Result
=============================== ==============================================================================
slack                           36 of 36: setup +0.132 ns (slow), hold +0.050 ns (fast); the top is timed with
                                the partition's Liberty views, so paths inside the partitions are not seen
electrical                      17 of 19: A_DIN[13] and A_DIN[16] of the lower log SRAM at 0.680 and 0.654 ns of
                                slew against the SRAM's 0.595 ns limit (slow corner, both modes)
lvs                             error on the partition's GDS, whose own run had not yet ended; run verifier_lvs
                                (``--only lvs,levels``, once hg_signoff_4 had passed) passes lvs and levels
gatesim, bench, mutants,        pass: every run on the synthesized and the final netlist from four starts, 11 of
coverage                        11 runs, mutants, 99.68% of lines and 97.24% of branches
equiv, rtl, structure,          pass
crossings, placement, grid,
routing, antenna, macros
power, ir                       pass; IR drop 0.12% on VDD and 0.13% on VSS with ideal supplies on the TopMetal2
                                pins
clocks, sdc, constrained,       pass
exceptions, corners, parasitics
levels                          fail: the run found no passing run of the partition's GDS, because it looked
                                before hg_signoff_4 had ended; verifier_lvs passes it
goals                           pass, among them the die area fixed at RTL freeze
drc                             error: the front-end deck was stopped by the kernel (exit -9) at 16 GB, at rule
                                GFil.d after 53 minutes, while flat timing, a second flow and CI shared the
                                machine; the back end and well decks ran to their end. A DRC-only rerun
                                (verifier_drc, ``--only drc -j 3``) had not ended when this pass closed
=============================== ==============================================================================

The run ended ``SIGNOFF FAIL verifier (not signed off): 26 passed; failed: drc, lvs, electrical, levels`` after 90
minutes, and wrote its figures to runs/signoff.csv: 12,996 synthesized and 11,667 logic cells, 2,259 registers,
25.72 mW, clock latency 3.25 ns and skew 0.22 ns over the top's own registers.
