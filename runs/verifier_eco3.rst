Top: SRAM input slews, DRC verdict, flat timing libraries and strict antennas
=============================================================================

This record covers the runs that followed the top's first whole sign-off run (verifier_signoff_1, on the eco2 top)
in the development checkout: the third ECO round, a timing run on it, the DRC verdict that the first run lacked,
flat timing with the libraries that the flow and sign-off read, and the project's strict antenna check. Each figure
names its run, which is also a row of runs/runs.csv.

Third ECO round (verifier_eco3_h)
---------------------------------

After two ECO rounds, sign-off read two inputs of the lower log SRAM over their slew limit (A_DIN[13] 0.680 ns and
A_DIN[16] 0.654 ns against the SRAM's max_transition of 0.5952 ns at the slow corner). Both nets run about 300 um
from the verdict arbiter's registers: A_DIN[13] from a buf_2 (place6805) that drives 0.155 pF with three other
loads (0.497 ns at its output), A_DIN[16] from a buf_1 (wire7709) that drives 0.076 pF. The repairs of both earlier
rounds had built or kept these nets while timing them without wires.

``make eco-verifier`` now runs a third round, ``eco3``, with ``ECO_REPAIR=0`` and the edit
``flow/verifier/eco_sram_inputs.tcl``: on sign-off's parasitics of the eco2 top, every SRAM input over 0.45 ns of
slew (three quarters of the limit) gets a buf_4 20 um off the macro's edge, which takes the long wire's slew at a
standard-cell input (limit 2.5 ns) and drives only a short wire to the pin. From the round's log
(build/verifier/logs/ihp-sg13g2/verifier/eco3/5_4_eco.log)::

    ECO source slow: setup 0.1318 ns (TNS 0.000), hold 0.1941 ns (TNS 0.000)
    ECO source fast: setup 2.7234 ns (TNS 0.000), hold 0.0495 ns (TNS 0.000)
    ECO: 15 SRAM inputs over 0.45 ns of slew
    ECO: u_count_log.g_bank[1].u_sram.u_macro/A_DIN[13] at 0.680 ns buffered at (2355.4, 3056.5) um
    ECO: u_count_log.g_bank[1].u_sram.u_macro/A_DIN[16] at 0.654 ns buffered at (2355.4, 2961.5) um
    ECO: 16767 cells locked, 21 free
    ECO: 30 nets lose their wires
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``signoff run signoff/verifier.toml --only timing`` on the result (verifier_eco3t)::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row verifier:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          28 of 28 items passed
    figures: period_ns=8.333 setup_slack_ns=0.13178 hold_slack_ns=0.034029

No slew is over a limit any more; the only failing item is the pending row, which was then removed. The fast hold
slack fell from 0.049 to 0.034 ns. This round was not judged by a whole sign-off run in this checkout; the whole
run of the top on eco3 is part of make signoff (runs/make_signoff_1.rst).

DRC of the top (verifier_drc)
-----------------------------

``signoff run signoff/verifier.toml -j 3 --only drc`` on the eco2 top, with no other job on the machine, ran the
kit's deck in 23 minutes (front-end deck under 2 GB; the kernel had stopped it at 16 GB in verifier_signoff_1 while
other jobs shared the machine)::

    FAIL  drc          3 of 4 items passed, 1396 s
            fail pending/*: nothing fails under the pending row verifier:drc: remove the row
            note: black boxes, not checked inside: head_group (passed in .../signoff/head_group/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

The deck finds nothing; the row was removed. The partitions are checked inside at their own level (hg_signoff_4,
with the extra rules), the SRAMs not at all, and density was not checked.

Flat timing and the Liberty revision (flat_4)
---------------------------------------------

Flat timing in run flat_3 missed slow setup by 0.081 ns on u_slot_manager/state[40] to
u_decoder_queue/older[25] in each partition copy, a path that sign-off gives +0.129 ns in the partition alone. The
same path timed alone in sta with the flat check's libraries gave the flat figures, and with sign-off's gave
sign-off's (+0.1285 ns): the check read the kit's standard-cell Liberty from $PDK_ROOT, revision 0.1.4 (dated
4 Nov 2025), while the flow and sign-off read the flow platform's copy, revision 0.1.3 (13 Jun 2025), about 2.4%
faster on this path (data path 7.436 against 7.613 ns). ``scripts/flat_timing.tcl`` now reads the platform's
standard cells and partition SRAM, as the flow and sign-off do, and ``LIBERTY_SOURCE=kit`` keeps the other reading.

On hg_signoff_4 and verifier_signoff_1 (the eco2 top), run flat_4::

    Flat timing of verifier at slow
    check          WNS (ns)     TNS (ns)  violators
    setup             0.077        0.000          0
    hold              0.172        0.000          0
    recovery          2.628        0.000          0
    removal           0.459        0.000          0

    Flat timing of verifier at fast
    setup             2.649        0.000          0
    hold              0.049        0.000          0
    recovery          6.029        0.000          0
    removal           0.141        0.000          0

Neither level has been closed or timed by sign-off with the kit's later revision; that stays listed
(kit_liberty_revision in signoff/pending).

Strict antenna check (antenna_selftest_1, antenna_hg_1, antenna_verifier_1)
---------------------------------------------------------------------------

The kit's antenna deck counts a net as protected once any diode or source/drain joins it at any metal, and
sign-off's antenna check reads the routed database, where the partition's abstract has no antenna values.
``scripts/antenna_check.py`` derives a copy of the kit's deck at run time in which a net is protected at each metal
only by a diode or driver already joined at that metal, and fails on any marker. Its self-test (in CI) draws a gate
on 100 um2 of Metal1: 7 markers without a diode, none with a 1 um2 n+ diode on the wire.

================================ ============ ================================================================
Gate                             Ratio        Cause, as far as it was traced
================================ ============ ================================================================
inside a partition SRAM          231.8        partition GDS alone (antenna_hg_1), so in all four copies;
                                              Metal3 alone gives 180.0
u_group3 scan_in[0] delay cell   273.0        the pin is on the partition's south edge over the die's margin,
(hold22266)                                   where there is no row: its diode (partition_diode_1086) went to
                                              the west strip, and the route joins driver and diode to the
                                              Metal3 run along the margin only through Metal4
three gates inside the log SRAMs 206.3, 208.9, nets that climb to Metal4 and Metal5 on the way to the SRAM pins
                                 222.0
================================ ============ ================================================================

The limit for an unprotected gate is 200. The kit's deck, sign-off's antenna check and the flow's check_antennas
pass all five. They are listed as antenna_strict in signoff/pending; diodes beside the SRAM inputs at both levels
and room or a diode beside u_group3's south-edge pin are not yet made.
