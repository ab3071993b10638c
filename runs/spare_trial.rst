Trial metal-only change with a spare cluster
============================================

The partition carries 36 spare-cell clusters. This trial uses one of them (r1c4, near the middle of the core, on
core_clk) the way a metal-only ECO would: on a copy of the partition's ECO database it joins a spare flop and the spare
mux to logic nets about 250 um away, joins a diode of the cluster where the antenna ratio needs it, and routes only
those nets again. No cell is added, removed, moved or resized, and the fill stays as it was. The trial is not part of
the release. It is rebuilt by ``make spare-trial`` (``flow/spare_trial.mk``, flow variant ``spare_trial``) and judged by
``make spare-trial-signoff``.

What was wired
--------------

``flow/spare_trial.tcl`` chooses both nets from the database itself. A net qualifies when it feeds the D input of a
register on the spares' clock, has at most four loads, is launched only from core_clk registers (none of them a
synchronizer stage, so that no crossing is added), lies 250 +- 25 um from the spare's pin, and its register has 2 ns of
setup and 0.2 ns of hold to spare on placement estimates. The mux's select stays tied low, so it passes A0 to the
second spare flop. That gives two long branches of different kinds, a flop's D pin and a mux input, and a short mux to
flop net inside the cluster.

=================== ================================ ==================================================== ==========
Spare pin           Net                              Driver and existing load                             Distance
=================== ================================ ==================================================== ==========
spare_r1c4_dff0/D   positions1[144]                  g_track[6].u_track_unit/_1410_ (sg13g2_and2_1),      249.5 um
                                                     u_decoder_queue/g_holding[6].stored[120]
spare_r1c4_mux20/A0 positions1[75]                   g_track[3].u_track_unit/_1292_ (sg13g2_o21ai_1),     249.1 um
                                                     u_decoder_queue/g_holding[3].stored[123] and one
                                                     gate in g_track[3]
spare_r1c4_dff1/D   spare_r1c4_muxed (new)           spare_r1c4_mux20/X                                   in cluster
=================== ================================ ==================================================== ==========

The three spare pins left the tie nets spare_r1c4_lo3 (both flops) and spare_r1c4_lo2 (the mux's A0), which keep their
other loads. The mux and diodes are dont_touch, and so are the tie nets, so the script lifts that for each edit and
sets it again. Routing was incremental, as in the sign-off notes on metal-only ECOs: ``global_route
-start_incremental``, the edits, ``odb::dbWire_destroy`` on the five nets whose pins changed, ``global_route
-end_incremental`` and ``detailed_route``. The first detailed route ended with no violation. ``make spare-trial``
took 21 min 24 s on 4 threads (spare_trial_1), most of it in the two detailed routes and the strict antenna reading.

Antennas and diodes
-------------------

After the first route ``check_antennas`` read spare_r1c4_dff0/D at a cumulative ratio of 298.37 on Metal3 with no
diffusion joined below that metal, against the kit's 200. The script joins a diode of the cluster to each long net with
a gate over 190 (the ratio less ANTENNA_FINAL_MARGIN, 5%), so spare_r1c4_diode0 went on positions1[144] and that net was
routed again (no violation). spare_r1c4_diode1 stays unused, because the mux input's worst ratio was 24.46.

============================================= ======================== ========================
Gate (net)                                    first route, no diode    final, with diode0
============================================= ======================== ========================
spare_r1c4_dff0/D (positions1[144])           298.37 (Metal3)          16.13 (Metal2)
g_holding[6].stored[120]/D (positions1[144])  8.81 (Metal3)            8.81 (Metal3)
spare_r1c4_mux20/A0 (positions1[75])          24.46 (Metal3)           24.46 (Metal3)
g_holding[3].stored[123]/D (positions1[75])   1.75 (Metal2)            1.75 (Metal2)
g_track[3].u_track_unit/_1902_/A              4.43 (Metal2)            4.43 (Metal2)
spare_r1c4_dff1/D (spare_r1c4_muxed)          9.81 (Metal3)            9.81 (Metal3)
============================================= ======================== ========================

The figures are the worst cumulative metal ratio that ``check_antennas`` judges against the limit for an unprotected
gate, from spare_trial_1. With the diode joined, spare_r1c4_dff0/D still reads 363.89 on Metal4, but against the
diode's allowance. The whole database then had no violation, and the strict reading of the trial's GDS
(``scripts/antenna_check.py``, spare_trial_1) found no marker at all, so no gate of the changed nets, or elsewhere, is
over 200:

.. code-block:: text

   antenna: PASS: no marker in build/head_group/results/ihp-sg13g2/head_group/spare_trial/6_final.gds, so no gate over the kit's ratio of 200
   spare-trial: PASS: no strict antenna marker on the 15 gates of the changed nets

The last line comes from the make target's own test, which looks for markers inside the cell boxes of the changed nets'
gates. It was seen to fail on a reading that lists one of those gates at 205 (spare_trial_gates_negative_1).

Nets and timing
---------------

=========================== ================= ======================================================
Net                         source database   after the trial (spare_trial_1)
=========================== ================= ======================================================
positions1[144]             12.42 um          268.89 um (Metal2 17.60, Metal3 163.03, Metal4 88.26)
positions1[75]              16.68 um          269.30 um (Metal2 9.56, Metal3 217.32, Metal4 42.42)
spare_r1c4_muxed            none              24.33 um
=========================== ================= ======================================================

Sign-off (spare_trial_signoff_1) times the new endpoints and the registers whose nets grew. The extra 250 um of wire
costs the existing registers about 0.4 ns at the slow corner. The partition's worst slacks are unchanged.

================================================ ===================== =====================
func mode                                        before                spare_trial_signoff_1
================================================ ===================== =====================
g_holding[6].stored[120]/D setup, slow           +2.050 ns             +1.665 ns
g_holding[3].stored[123]/D setup, slow           +2.657 ns             +2.236 ns
spare_r1c4_dff0/D setup slow, hold fast          none                  +1.809 / +0.512 ns
spare_r1c4_dff1/D setup slow, hold fast          none                  +2.315 / +0.571 ns
partition setup slow, hold fast                  +0.124 / +0.035 ns    +0.124 / +0.036 ns
================================================ ===================== =====================

The "before" column is the partition's own sign-off of the same ECO database (hg_signoff_13), run before the trial. The placement
estimates that chose the nets read the first register 0.4 ns better than sign-off did, so the 2 ns floor is a margin
on estimates, not a sign-off figure.

Sign-off
--------

``signoff/head_group_spare_trial.toml`` repeats the partition's configuration for the trial's files and adds a
``[frozen]`` table against the ECO database, keeping base_layers, placement, ports, pins and outline, with goals of no
cell added, removed, resized or moved. spare_trial_signoff_1 ended ``SIGNOFF FAIL`` with 30 checks passed and one
failed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 128 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for head_group_spare_trial: run once with --record, and commit it

Every frozen item read ``0 changes``, and the figures were cells_added, cells_removed, cells_resized and cells_moved 0,
with 175 nets rerouted, far more than the five nets that the script freed, because the detailed router also moves
neighbouring wires. The trial allows that, since ``[frozen]`` keeps no metal layer. The run took 43 min 55 s with
``-j 4``. ``record`` fails because the trial has no row in the recorded
sign-off figures, and it was left so: a trial is no release to record.

Equivalence passed, although the logic changed. The spare flops drive nothing, so the new logic reaches no output and no
register of the synthesized netlist, and equiv and rtl compare exactly those (7580 and 7583 registers, 103 outputs).
A real change that uses a spare flop's output would fail both until files.synth is the new netlist.

Not checked
-----------

The strict antenna reading ran only on the final GDS, so the "no diode" ratios above are OpenROAD's, not the strict
reading's. The marker test counts a marker anywhere in a gate's cell box, so a marker on another pin of the same
cell would also fail it. The trial was not carried into the top: no views were written for the variant, and the
top's flat timing, scan and clock-tree checks were not run on it.
