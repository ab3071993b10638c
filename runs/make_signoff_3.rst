make signoff on the new outline, second pass (make_signoff_3)
==============================================================

This pass continued make_signoff_2 in the same clone and build folder (a clone of the project, with build/ a link to
a folder under /var/cache). The clone was moved from da1e690 to 225092e, which adds the partition ECO's clock-pin
edit, and ``make signoff NUM_CORES=8`` was started again at 16:31 UTC. It is not a run from a clean
checkout. The partition's flow results up to routing and the top's synthesized netlist were those of make_signoff_2;
everything after them was rebuilt here.

Timeline
--------

============================== ============= ===========================================================
Step                           UTC           Result
============================== ============= ===========================================================
partition finish step          16:31         the flow merged the partition's GDS again (see below), so
                                             its extraction, ECO and views ran again
partition ECO and views        16:32 - 17:23 8 clock pins over 500 um buffered, then setup -0.336 to
                                             +0.260 ns, fast hold -0.052 to +0.050 ns; 345 cells free,
                                             687 nets routed again; equal to hg_eco_clk_1
partition sign-off             17:23 - 20:12 SIGNOFF PASS head_group, 30 passed (hg_signoff_6); drc
                                             alone took 10,222 s
top, floorplan to GDS          17:23 - 18:59 redone from the synthesized database on the new partition
                                             views; global route without overflow, detailed route
                                             0 violations and 0 antenna nets in 73 min
top ECO rounds                 18:59 - 19:48 eco: setup -0.888 to +0.294 ns, fast hold -0.062 to
                                             +0.051 ns (102 cells free, 195 nets); eco2: +0.184 to
                                             +0.329 ns (35 free, 65 nets); eco3: 13 SRAM inputs over
                                             0.45 ns buffered
top sign-off                   20:12 - 20:35 stopped after 24 checks had passed and electrical
                                             had failed (below)
============================== ============= ===========================================================

The flow's finish step merges the GDS again on every call, since its prerequisite check-klayout is no file. The new
GDS of the partition's base sent its extraction, ECO and views round again, and the new views sent the top round
again from its synthesized database. That was right this time, since the partition's views had changed with the
clock-pin edit, but it would also have happened with nothing changed. ``final-head_group`` and ``final-verifier`` now
call the finish step only when the GDS is missing or older than the route (ef5c63a).

Partition (hg_signoff_6)
------------------------

::

    PASS  clocks       22 of 22 items passed, 733 s
    PASS  gatesim      22 of 22 items passed, 777 s
    PASS  lvs          10 of 10 items passed, 1474 s
    PASS  drc          3 of 3 items passed, 10222 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS head_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO gave hg_eco_clk_1's result to the last digit, and the sign-off run gave hg_record_1's figures: setup +0.180 ns
(slow), hold +0.040 ns (fast), 42.97 mW, IR drop 0.091%, clock slew 83 ps at most, 37,672 logic cells. The kit's
extra rules took 2 h 50 min on this GDS (extra0 8,398 s), where the first layout's whole drc check took 4,016 s, on a
machine that ran the top's flow beside it.

Top: a long net over the slew limit
-----------------------------------

::

    FAIL  electrical   17 of 19 items passed, 406 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst wire7429/A 2.516 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst wire7429/A 2.516 ns (at most 2.507)

wire7429 and its driver wire7474 are two sg13g2_buf_1 that the second ECO round's repair_design put on a long net.
The driver stands at the west edge (x = 26 um) and its net runs 2.4 mm to wire7429 in the east strip, with 0.346 pF
in sign-off's SPEF. The round times the nets that it builds without wires, so it saw no slew there, and the third
round made only its SRAM edits. That round now also looks at every standard-cell and partition input on sign-off's
wires, and gives each net over 1.9 ns (three quarters of 2.507 ns) a sg13g2_buf_4: in place of a buffer that drives
it, or beside a gate that drives it (flow/verifier/eco_slew_edits.tcl, cb4aff2). On the same eco2 database a trial
(variant eco3t) found five nets:

============ ===================== ======================================
Net          Slew before (ns)      Edit
============ ===================== ======================================
net7471      2.516                 wire7474 sg13g2_buf_1 to sg13g2_buf_4
net7472      2.213                 wire7475 sg13g2_buf_1 to sg13g2_buf_4
_10398_      2.107                 buffer beside _15406_ (o21ai_1)
_10429_      1.948                 buffer beside _15441_ (o21ai_1)
_09284_      1.934                 buffer beside _14006_ (a221oi_1)
============ ===================== ======================================

It freed 24 cells and routed 36 nets again without a violation. The clone was then moved to that commit and the
round eco3 was run again, followed by the top's sign-off and the project's checks, each as ``make signoff`` calls
them.

Before the stop, the top's sign-off had passed lock, size, design, structure, equiv, rtl, crossings, placement,
antenna, grid, parasitics, slack, corners, bench, gatesim, power, macros, coverage, routing, clocks, constrained,
exceptions, sdc and ir. Its drc, lvs and mutants had not finished.

Second part
-----------

============================== ============= ===========================================================
Step                           UTC           Result
============================== ============= ===========================================================
top round eco3 again           20:36 - 20:46 ``make eco-verifier`` at 6b762a5: the 13 SRAM buffers and
                                             the 5 long-net edits of the trial, 0 violations
top sign-off and layout checks 20:46 -       ``make -k -j2 signoff-verifier checks-layout``:
                                             verifier_signoff_4, 30 passed, record failed (below)
top figures recorded           20:48 - 20:56 verifier_record_3, from a second checkout of 6b762a5 on the
                                             same build; committed in 245883b
checks on sign-off results     21:35 -       ``make checks-signed``, started beside the strict antenna
                                             check rather than after it
whole top run on the record    21:28 - 22:05 verifier_whole, from a checkout of 245883b, which holds the
                                             recorded figures: SIGNOFF PASS verifier, 31 passed
hand-off views                 21:28 - 21:33 views_2, ``make -j4 views``: every check passed
============================== ============= ===========================================================

Top sign-off (verifier_signoff_4)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    PASS  electrical   19 of 19 items passed, 409 s
    PASS  slack        36 of 36 items passed, 411 s
    PASS  gatesim      24 of 24 items passed, 480 s
    PASS  lvs          11 of 11 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 1910 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       16 of 20 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_resume_cycles_max, die_aspect
            fail excepted_endpoints: 4354, recorded as 4352 (within 0.02)
            fail power_mw: 196.38, recorded as 182.88 (within 3.66)
            fail wire_length_um: 1.6358e+06, recorded as 1.8296e+06 (within 3.66e+04)
    SIGNOFF FAIL verifier (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The clone's runs/signoff.csv still held the first layout's top figures. Every check of the design passed: setup
+0.210 ns (slow), hold +0.044 ns (fast), the slew limit met everywhere, IR drop 0.137%, DRC and LVS clean with the
partitions and SRAMs as black boxes, 196.38 mW with each partition at its own run's 42.97 mW. The same figures were
then recorded (verifier_record_3).

Whole top run (verifier_whole)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/verifier.toml --out build/signoff/verifier_whole`` from a checkout of 245883b, on the same build
and beside the partition's report of hg_signoff_6::

    PASS  gatesim      24 of 24 items passed, 345 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  lvs          11 of 11 items passed, 1426 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS verifier: 31 passed; not applicable: frozen, rebuilt, faults

With hg_signoff_6, both levels of this build have passed sign-off. The build is not from a clean checkout, and the top's
pass comes from a run of its own after the record, so this is not yet the clean ``make signoff`` with SIGNOFF PASS at
both levels.

Project checks
^^^^^^^^^^^^^^

=========================== ============================================================================== ======
Check                       Result                                                                         Status
=========================== ============================================================================== ======
xprop, RTL and netlists     9,673 output samples, 16 verdicts, 2 replays, 5 register reads, none unknown   pass
scan-shift, partition       chains of 6,322, 657 and 601 flops                                             pass
scan-shift, top             all 14 chains, through the four partitions                                     pass
channels                    20.00 um between each pair of partitions, partitions 30 um from the west edge  pass
floorplan check, top        FLOORPLAN CHECK PASSED                                                         pass
utilization, partition      54.04% of 1,823,107 um2 placeable (band 53% to 55%)                            pass
flat timing, slow           setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns                  pass
flat timing, fast           setup +2.619, hold +0.044, recovery +6.178, removal +0.219 ns                  pass
flat timing, slow, kit lib  setup +0.056, hold +0.103, recovery +3.018, removal +0.600 ns                  pass
antenna, strict reading     three gates over 200: 200.10 (east strip), 200.85 and 201.67 (partition)       FAIL
=========================== ============================================================================== ======

Every one of the 32,579 register reset pins has a recovery check, and the 35 reset sources are in
doc/reset_timing.rst (generated from these logs). Flat timing with the kit's later Liberty at fast and the clock-tree check had not ended when this record was
written. The strict antenna reading of the final GDS (antenna_verifier_4, 21:25 to 22:18) found the same three gates
over the ratio of 200 as the reading of eco3 before its long-net edit (antenna_verifier_3), each with Metal4 as most of
its ratio (192.1, 196.7 and 197.5) and counted again on every layer above it, so the check reports 24 markers. Every
marker lies in a standard cell of the partition or the top, none inside an SRAM. The flow's own antenna check, which reads
the same wires by OpenROAD's rules, reported no violation at the end of either level's routing. ``make signoff`` fails on this
check, and the gates are listed in signoff/pending (antenna_strict).

What is open
^^^^^^^^^^^^

* The clean ``make signoff`` of both levels, and release 1.0.
* The strict antenna reading's three gates, listed in signoff/pending.
* The STA-1648 weakness recorded in make_signoff_2: the ECO's reading of sign-off's SPEF leaves some clock-buffer nets
  of the partition unannotated (STA-1650 and STA-1648 warnings on names with escaped brackets).
