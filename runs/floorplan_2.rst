The new outline judged at placement and global route (floorplan_2)
==================================================================

The new outline (partition 2,400.00 um by 1,050.84 um, top 2,827.68 um by 4,278.96 um, see the plan's Floorplan
section) was built in a development build with ``make grt-head_group NUM_CORES=8``, then the top with
``make grt-verifier NUM_CORES=8 HEAD_GROUP_VARIANT=base`` on the partition's views written after the tree
(``make abstract-head_group ABSTRACT_STAGE=4_cts``). Both were timed with ``make timing-head_group`` and
``make timing-verifier`` at each stage. Neither was routed in detail. That build no longer exists, so the figures
below are the ones read from its logs at the time.

Partition (hg_s4)
-----------------

================================ ================ ================
Figure                           first outline    new outline
                                 (hg_route_3)     (hg_s4)
================================ ================ ================
die, um                          1,972.8 x 1,205.8 2,400.0 x 1,050.8
setup after placement, ns        +0.065           +0.403
hold before the tree (fast), ns  -4.05            -2.056
hold buffers after the tree      3,512            2,349
hold buffers at global route     243              56
global-route overflow            0                0
antenna violations after repair  0                0
================================ ================ ================

The hold before the tree fell by half because the west inputs' minimum delays now follow the built trunks (-1.4 ns
on rd_clk, -2.2 ns on wr_clk, where they were minus the whole insertion budget), and with it the hold buffers after
the tree by a third. At the tree the worst setup slack was +0.057 ns and the worst fast hold -0.018 ns, both mended at
global route with no setup violation left. A second build, with the diodes beside the partition inputs placed before
legalization rather than before global route, gave 2,383 hold buffers after the tree and was stopped in global
route when the machine was replaced.

Top on the partition's early views
----------------------------------

The top, on the new east strip of 368.78 um, routed globally with no overflow. Its slacks at global route were
+0.030 ns of setup (core_clk +0.196 ns) and +0.051 ns of hold, and 47 diodes went in at the partitions' edges. Its
own cells filled 15.6% of the placed core, most of which is the partition column.

Floorplan checks
----------------

``make check-floorplan-verifier`` passed on that top's placed database and failed on a copy with one partition
input pin (rd_data1[5]) moved 2 um, so that it no longer lined up with the partition's pin (run floorplan_top_1).
``make check-floorplan`` passed on the new partition's placed database, with every input's diode within the 30 um
reach (six of them 20 to 26 um from their pins), and failed on the database placed before the diodes went in.

What was not run
----------------

Detailed routing, extraction and sign-off of this build. Those come from the clean ``make signoff`` that follows
(runs/make_signoff_2.rst).
