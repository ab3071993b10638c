One set of partition timing views (views_single_1)
====================================================

The top is timed with four copies of head_group, each by the partition's Liberty view. Up to release 1.2 the top's
sign-off read the flow's abstracts (the eco variant's head_group_slow.lib, _typ.lib and _fast.lib), while the chip
was handed the views that scripts/views_liberty.tcl writes from sign-off's parasitics without driving cells. The
flow's abstracts are written on the flow's parasitics with the constraints' sg13g2_buf_4 on every input, the clock
ports included, so the two sets disagree by about a third of a nanosecond of clock insertion. The top was signed off
on other timing than the chip reads.

There is now one set. ``make views-head_group-liberty`` writes the partition's three Liberty views into
build/views/head_group as soon as the partition's sign-off run exists, one corner per session. ``make signoff`` runs
it after the partition's sign-off and before the top's. The top's configuration names the folder in its own [vars]
entry ``partition_views``, and the shared settings file gives the head_group macro's ``lib`` from it. The top's own
Liberty, SDC and read-back read the same files, the top's folder no longer holds a copy of the flow's abstracts, and
the inputs check before the top's manifest holds the partition's views to the SHA-256 that the top's sign-off report
recorded. The flow's abstracts are left to the top's own flow (placement, clock balance and ECO rounds), so the top's
layout does not change.

Partition views of release 1.2
------------------------------

views_single_1 ran ``make -j3 views-head_group-liberty VIEWS=build/views_r12`` on release 1.2's databases and
sign-off run of the partition, in 39 s. The three views are byte for byte those of release 1.2's hand-off
(make_release_3). Their clock tree path arcs against the flow's abstracts of the same release, rising edge, early to
late, in ns:

========== ================ ================ ================ ================
Clock      hand-off, slow   flow, slow       hand-off, typ    hand-off, fast
========== ================ ================ ================ ================
core_clk   1.812 to 2.639   2.147 to 2.733   1.186 to 1.705   0.831 to 1.189
rd_clk     0.868 to 1.018   1.073 to 1.119   0.558 to 0.661   0.395 to 0.456
wr_clk     0.769 to 0.939   0.967 to 1.041   0.493 to 0.611   0.349 to 0.422
========== ================ ================ ================ ================

views_single_2 then ran ``make -k -j4 views`` into the same folder, with the top's files from top_views_signoff_1
below, in 1 min 51 s. The partition's folder passed every check (17 files, 263,699,090 bytes). Its manifest equals
release 1.2's but for the SPEF date lines, the folder named in the GDS report and the GDS, whose bytes differ in this
build folder while its size and the database are release 1.2's. The top's SDC read back within 0.000 ps and its GDS check
passed. Its inputs check failed as expected on the one file that a timing run does not read::

    views-inputs: FAIL: /var/cache/rwv-views13/top_signoffviews/report.json lists no input build/verifier/results/ihp-sg13g2/verifier/eco3/6_final.gds

so the top's manifest was not written there. The partition's three views passed that check. The top's own Liberty
view now carries the partition's insertion from the hand-off views, and its clock tree paths at slow moved as
follows (release 1.2's hand-off from make_release_3 against views_single_2, rising edge, in ns):

========== ================ ================
Clock      release 1.2      one set
========== ================ ================
core_clk   3.040 to 3.762   2.710 to 3.673
rd_clk0    1.169 to 1.226   0.966 to 1.126
wr_clk     1.724 to 1.905   1.528 to 1.806
hclk       0.415 to 0.473   0.415 to 0.473
========== ================ ================

With the top's report from top_views_flow_1, the same inputs check fails on all three of the partition's views
(views_inputs_negative_1), which is what a top signed off on other views must do.

The top's timing with both sets
-------------------------------

``signoff run signoff/verifier.toml --only timing -j 4`` ran on release 1.2's databases with ``-D partition_views=``
the flow's eco results (top_views_flow_1) and build/views_r12/head_group (top_views_signoff_1), 2 min each, side by
side. The report of each lists the three Liberty files that it read, and every timing check passes in both
(parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions). Worst slacks from report.json, in ns:

===== ================ ============ ============ ============ ============
Mode  Corner           Setup, flow  Setup, one   Hold, flow   Hold, one
===== ================ ============ ============ ============ ============
func  slow_1p08V_125C  0.333955     0.333876     0.206141     0.206141
func  typ_1p20V_25C    1.912181     1.912181     0.110550     0.110550
func  fast_1p32V_m40C  2.595458     2.664167     0.054597     0.054597
shift slow_1p08V_125C  0.354548     0.354460     0.206311     0.206311
shift typ_1p20V_25C    3.724544     3.724544     0.110511     0.110511
shift fast_1p32V_m40C  5.497207     5.497229     0.054591     0.054591
===== ================ ============ ============ ============ ============

The worst paths lie in the top's own logic, so the top's figures barely move. The clock figures are the same in both
runs (clock_latency_ns 3.467, clock_skew_ns 0.202, clock_slew_ps 36.776), since they count only the top's own
registers. The paths that start or end at a partition pin move more. From the per-endpoint slacks of the two runs'
timing folders, the worst of them were these, in ns:

===== ================ ============ ============ ============ ============
Mode  Corner           Setup, flow  Setup, one   Hold, flow   Hold, one
===== ================ ============ ============ ============ ============
func  slow_1p08V_125C  0.896        1.009        0.391        0.314
func  typ_1p20V_25C    1.962        2.121        0.201        0.207
func  fast_1p32V_m40C  2.596        2.764        0.110        0.148
shift slow_1p08V_125C  15.462       15.400       0.391        0.314
shift typ_1p20V_25C    17.122       17.231       0.201        0.207
shift fast_1p32V_m40C  18.065       18.157       0.110        0.148
===== ================ ============ ============ ============ ============

In the functional mode at slow, the worst setup path is u_group1/scan_out[0] to scan_out[5] in both runs, and the worst hold path at slow with the
hand-off views is u_group2/replay_data[13] into u_replay_arbiter.g_capture[2].u_capture.spare_data[13]. The earlier
clock inside the partitions gives their outputs more setup time and the top's captures of them less hold time.

Clock insertion against flat timing
-----------------------------------

``make views-crosscheck`` times both levels' sign-off netlists and SPEF flat with the top's functional constraints
and compares each group's insertion from the partition's pin with the view's clock tree path arcs. The top's part of
a clock is its flat arrival at the partition's first clock cells (delaybuf_76_core_clk and clkbuf_0_core_clk on
core_clk) less the partition's own wire to them as the partition alone times it. The limit is 50 ps, the hold
uncertainty of both levels' constraints. In views_crosscheck_1 the hand-off views pass at every corner, always a
little early against flat timing:

================ ================== ========================= ============
Corner           Difference (ps)    Largest at                Verdict
================ ================== ========================= ============
slow_1p08V_125C  20.1 to 40.9       u_group3 core_clk, late   PASS
typ_1p20V_25C    10.9 to 23.7       u_group3 core_clk, late   PASS
fast_1p32V_m40C  5.7 to 13.5        u_group3 core_clk, late   PASS
================ ================== ========================= ============

The view takes the slew at its clock pins as ideal, while the top's clock trunk drives the 0.195 pF core_clk pin,
and that accounts for most of the difference. Given the flow's abstract at slow, the check fails
(views_crosscheck_negative_1)::

    u_group0  core_clk       6390 rise  min        1.0178       1.8444       2.1472     -302.8
    views-crosscheck: FAIL at slow_1p08V_125C: largest difference 302.8 ps, allowed 50.0 ps

Each cross-check took 4 to 4.5 min on one thread and 2.0 GB of memory.

What was not checked
--------------------

The top's whole sign-off run with the hand-off views was not made, only its timing, so the levels, macros and
faults checks and the top's manifest with the new views stand unproven until the next ``make signoff``. Neither
``make signoff`` nor ``make release`` was run with the new order. The meco1 variant has no sign-off run yet, so its
views were not written. Slow at 40.9 ps is within 10 ps of the limit, and a top with a weaker clock driver into the
partitions would need the views to follow the pin's slew.
