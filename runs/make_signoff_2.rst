make signoff on the new outline (make_signoff_2)
================================================

``make signoff NUM_CORES=8`` on a fresh clone, with an empty build folder (a link to a folder of its own under
/var/cache), on the 15-core machine. It is the first build of the new outline past global route. Two faults stopped
it early and were fixed before it was started again.

* At 10:20 on commit 91d90cd the flow's synthesis step stopped at once: it writes a database that reads the SRAM's
  run-time LEF, which only the floorplan step made. Synthesis now makes that LEF first (faeee71). CI's placement of
  the partition would have stopped the same way.
* At 10:43 on faeee71 the partition routed clean, but sign-off's extraction, which the ECO reads, found 179 of 50,429
  nets without full parasitics. They were exactly the inputs whose diode is named after a bus bit
  (``port_diode_cfg_threshold[10]``), which the SPEF writes with escaped brackets and the reader then leaves unmatched.
  The diodes are now named without brackets (``port_diode_cfg_threshold_10``, da1e690).

The run was then started again at 11:51 on da1e690 from the partition's detailed placement, the first step whose
inputs had changed, with the earlier steps' results of the same commit kept. The RTL, constraints, flow scripts and
sign-off configurations that it read are those of da1e690. The log is the clone's build/make_signoff.log.

Timeline
--------

============================== ============= ===========================================================
Step                           UTC           Result
============================== ============= ===========================================================
partition, detailed placement  11:51 - 13:16 188 port diodes, 2,366 hold buffers after the tree and 25 at
to GDS                                       global route, no overflow, setup +0.24 ns at global route;
                                             detailed route 0 violations (60 min)
partition ECO and views        13:17 - 14:03 sign-off's parasitics, ECO (below), report, GDS, one view per
                                             corner
partition sign-off             14:03 -       beside the top's flow; every check but DRC had ended by 16:00,
                                             all passing but clocks (below)
top, synthesis to global route 14:03 - 14:21 1,196 diodes at the partitions' edges, no overflow, setup
                                             +0.06 ns, 7 hold buffers
top, detailed route to GDS     14:21 - 15:41 0 violations after 75 minutes; one antenna net left after the
                                             flow's repairs; flow's report -0.68 ns setup (TNS -1.09)
top ECO rounds                 15:42 -       in progress when this record was written
============================== ============= ===========================================================

Partition
---------

The flow's own report after routing read +0.13 ns of setup; sign-off's extraction read -0.336 ns (TNS -4.378 ns) at the
slow corner and -0.052 ns of hold at the fast one, as in make_signoff_1 (-0.293 ns). The ECO repaired both on sign-off's
parasitics::

    ECO source slow: setup -0.3360 ns (TNS -4.378), hold -0.0246 ns (TNS -0.139)
    ECO setup slow: setup 0.3114 ns (TNS 0.000), hold -0.0246 ns (TNS -0.139)
    ECO hold slow: setup 0.1826 ns (TNS 0.000), hold 0.1917 ns (TNS 0.000)
    ECO hold fast: setup 1.2227 ns (TNS 0.000), hold 0.0420 ns (TNS 0.000)
    ECO: 50683 cells locked, 337 free
    ECO: 672 nets lose their wires

=========================== ==================== ====================
Figure                      first outline        new outline
                            (make_signoff_1)     (make_signoff_2)
=========================== ==================== ====================
die, um                     1,972.8 x 1,205.8    2,400.0 x 1,050.8
die area, mm2               2.379                2.522 (goal 2.59)
routed utilization          59.05%               54.03% (band 53-55%)
standard-cell area, um2     995,084              985,074
hold buffers                4,220 (6.93%)        3,133 (5.19%)
=========================== ==================== ====================

Utilization and hold buffers are from ``make utilization`` and ``make hold-buffers`` on the ECO's database (runs
utilization_2 and hold_buffers_3, runs/hold_buffers.rst).

The partition's sign-off run failed ``clocks`` on one pin::

    FAIL  clocks       20 of 22 items passed, 674 s
            fail slew/func/typ_1p20V_25C: 152.81 ps (at most 150), u_write_fifo/read_data[4]$_DFF_PN0_/CLK; 1 of 7580 pins over

That flop sits 848 um from the buffer that drives its leaf net, in a cluster of five whose other flops lie 230 um
from it. The tree builder clusters the sinks of a small gated clock by location and left the one that placement had
pulled east on a leaf wire of its own length. Timed with sign-off's libraries and parasitics in sta, the three clock
pins over 150 ps at the slow corner all lay 848 to 920 um from their drivers (197, 163 and 153 ps at slow, 153, 124 and
115 ps at typical), and the next, at 634 um, read 126 ps. The fix is an edit in the partition's ECO
(flow/common/eco_clock_pins.tcl): a sg13g2_buf_8 halfway along the wire to every clock pin over 500 um from its driver,
eight pins here, ahead of the ECO's repairs. It is chosen by distance because the ECO's own reading of sign-off's SPEF
leaves some clock-buffer pins unannotated (1,001 STA-1648 warnings, on instance names with escaped brackets inside a
module's name), so their slew cannot be read there. That weakness of the ECO's timing remains. In make_signoff_1 its starting slack equalled
sign-off's own reading of the same database (-0.293 ns), so the missing pins have moved no worst path there, but it
was not compared in this run.

The edit was tried at once on the same routed partition, as a variant of its own (``ecoclk``, run hg_eco_clk_1, 4
threads), so that the run above went on. It buffered the eight pins (505 to 920 um from their drivers), then repaired
as before::

    ECO: 8 clock pins over 500 um from their drivers
    ECO hold slow: setup 0.2600 ns (TNS 0.000), hold 0.1917 ns (TNS 0.000)
    ECO hold fast: setup 1.2396 ns (TNS 0.000), hold 0.0501 ns (TNS 0.000)
    ECO: 50683 cells locked, 345 free
    ECO: 687 nets lose their wires

It routed clean and gave 54.04% utilization and the same 3,133 hold buffers. Sign-off's timing, power and layout checks
on it (run hg_record_1, ``signoff run signoff/head_group.toml -D partition=ecoclk --only design,bench,size,placement,
routing,power,slack,clocks,electrical,sdc,constrained,exceptions,goals,record --record``) all passed, ``clocks`` with
22 of 22 items, and wrote the partition's figures into runs/signoff.csv::

    PASS  clocks       22 of 22 items passed, 680 s
    PASS  slack        36 of 36 items passed, 327 s
    figures: ... die_area_um2=2.522e+06 core_area_um2=2.4768e+06 cell_area_um2=9.8526e+05 wire_length_um=3.0807e+06
    power_mw=42.972 period_ns=8.333 setup_slack_ns=0.18029 hold_slack_ns=0.040008 ...

=========================== ==================== ====================
Figure                      ``eco`` (one pin     ``ecoclk`` (edit,
                            over the slew limit) hg_record_1)
=========================== ==================== ====================
clock-pin slew, typical     152.81 ps on 1 pin   every pin under 150 ps
setup, slow (ECO estimate)  +0.183 ns            +0.260 ns
setup, slow (sign-off)      met                  +0.180 ns
hold, fast (sign-off)       met                  +0.040 ns
power on the workload       not read here        42.97 mW
=========================== ==================== ====================

The ``eco`` variant of the next ``make signoff`` runs this same edit on the same routed database, so it should
reproduce ``ecoclk`` and these figures. The partition's DRC and LVS, its gate-level runs and the checks not listed
above were not run on ``ecoclk``. LVS passed on ``eco`` in this run, and its DRC with the kit's extra rules was still
running when this record was written.

Top
---

The top was built on the partition's views of the ``eco`` variant above. Its floorplan is the new one (2,827.68 um by
4,278.96 um), global route had no overflow on any layer (Metal2 29%, Metal4 21%, TopMetal1 10% of capacity), and
detailed routing ended with no violations. Its ECO rounds, its sign-off run and the checks that read its results
(flat timing at both corners and both Liberty revisions, clock trees, channels, antennas, scan shift, floorplan) had
not run when this record was written. The picture runs/verifier_routed.png is this top before its ECO rounds, drawn
from its GDS with the partitions and SRAMs merged in.
