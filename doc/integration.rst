Integration notes for Quarterhorse-RWV
======================================

The chip integrates the top level ``verifier`` as one hard block of 2,827.68 um by 4,278.96 um (12.10 mm2, width over
height 0.661). Its west edge faces the
four read channels and the write formatter, its east edge the rewrite scheduler, its north edge the AHB fabric and its
south edge the test controller. The pins and registers are given in the interface specification (Interface of
Quarterhorse-RWV), and the rules and budgets behind them in the specification (Specification of Quarterhorse-RWV). These
notes collect what the block needs from the chip and what the chip gets from the block.

Clocks
------

============ =============== ===========================================================================================
Clock        Rate            What the chip provides
============ =============== ===========================================================================================
core_clk     120 MHz         a free-running clock, balanced by the chip's tree to the block's registers (the block's own
                             insertion is at most 5.1 ns and is given in the Liberty view)
rd_clk0 to 3 8 to 20 MHz     one readback clock per group from its read channel. It may stop in either phase on loss
                             of lock or tape stop and restart unannounced
wr_clk       8 to 20 MHz     the written-stream clock of the write formatter, shared by the four groups. It may stop
                             during a backhitch
hclk         50 MHz          the AHB fabric clock
============ =============== ===========================================================================================

All four kinds of clock are mutually asynchronous, and the block needs no phase relation between them. A west clock must
never run faster than 20 MHz. The block decides that a west clock has stopped from the intervals between its edges. A
gap of one missing edge or more is always taken as a stop, and a period that grows by more than half may be. The pairs
in flight on that clock are then lost and rewritten. Speed changes that follow the tape are far slower and pass unnoticed.

In scan shift every clock pin is driven at 25 MHz, with ``test_mode`` and ``scan_en`` at 1. Both must be 0 in
functional operation.

Resets
------

``core_rst_n`` may assert and release at any time, without a relation to core_clk. The block synchronizes it, and every
core flop releases on the fourth core_clk edge after the pin rises. The west streams are taken again from the third edge
of their clock after that, so a clock that is stopped through the release delays only its own stream. Pairs that had no
verdict when the core reset asserted never get one, so the rewrite scheduler must treat them as unverified.

``rd_rst_n{g}``, ``wr_rst_n`` and ``hresetn`` may assert at any time, but each must release synchronously, on a rising
edge of its own clock and within that interface's input budget. The first byte, word or AHB access after the release is
taken. A group reset may be held while its clock is stopped. ``wr_rst_n`` resets the written streams of all four groups.

=========== =================================================================================================
Reset       Effect seen by the chip
=========== =================================================================================================
core_rst_n  no verdicts for pairs in flight, counters cleared, AHB register accesses answered with ERROR but
            those that the register file had already answered
rd_rst_n{g} the group's pairs in flight get lost verdicts, with replay
wr_rst_n    every group's pairs in flight get lost verdicts, replayed only where the written copy was complete
hresetn     the AHB slave's response and the access it holds are reset; a request that it had raised is carried
            out whole
=========== =================================================================================================

Write formatter
---------------

The written stream of a group is one 64-bit word per wr_clk edge while ``wr_valid{g}`` is high, with byte lane t for
track t. The formatter must follow these rules.

* A pair is announced by a header byte, marked by the lane's ``wr_start`` bit and carrying the pair's 8-bit tag. The next
  480 valid bytes of the lane are the pair.
* ``wr_start`` of a lane is never set inside that lane's pair.
* The tracks of a group are staggered, so track t's pairs begin 60·t bytes after track 0's. The block meets its
  latency only for pairs that end apart, and the stagger guarantees that.
* The tag of a pair should differ from the tags of the track's three previous pairs, which may still be in the block.
  When two match, a readback header starts the older one.
* ``wr_valid`` may be low between any two words, and a pair may pause.

Read channel and read distance
------------------------------

The readback of group g brings one byte per track per rd_clk edge, with ``rd_valid{g}[t]`` for each byte and
``rd_start{g}[t]`` on the header byte, which carries the tag read from tape. The block matches readback to the written
copy by track and tag.

The readback of a pair must start after its written copy is complete and within 2.5 pair times of the start of the
written copy (a pair time is 481 byte times, 24.05 us at 20 MHz). At that longest distance the readback must keep pace
with the written stream. A readback that falls behind, breaks off or starts later is not graded. Its pair gets a lost
verdict and is replayed, so it is rewritten. A pair whose header is not seen by the time the third later pair of its
track starts writing is treated the same way.

East links
----------

The verdict link and the replay link are valid/ready links in core_clk. A word is taken on a rising edge with valid and
ready both high. An offered word stays offered and unchanged until it is taken, and every output comes from a register,
so valid never depends on ready in the same cycle.

* Every written pair of an enabled group gets exactly one verdict, and a replay follows exactly when the verdict's replay
  bit is set.
* A replay is 60 words with ``replay_last`` on the last and ``replay_id`` constant through the pair. Valid may drop
  between the words of a pair, but no other pair's word comes between them.
* A group's replays follow the order of its verdicts, and each leaves after its verdict. The order between the two links
  and between groups is free.
* Without loss, ready may be low for at most 1,100 of any 4,100 consecutive core_clk cycles, the bound at 20 MHz with
  every pair failing and readback at the longest distance. Held low longer or more often, the block runs out of slots
  and new pairs get lost verdicts without replay. Every pair still gets exactly one verdict as long as each link is
  ready in at least 100 of any 2,100 consecutive cycles.

With every pair of all 32 tracks failing, the replay link is busy for about 2,100 of the 2,886 cycles of a pair time at
20 MHz, so the rewrite scheduler must accept replay words at close to one a cycle.

Releases
--------

Release 1.2 lays both levels out again from the RTL of release 1.1 and carries spare cells at both levels. Ports,
pins, clocks, constraints and outlines are release 1.1's, and so is the function. A LOG read of an entry not yet
written since the core reset returns 0 (the interface specification gives the rule, and how a read that meets a log
write resolves). Every hand-off view changes with the new layout, the partition's too. Releases 1.0 to 1.4 are built
from their own commits, which the README lists with their runs.

Release 1.3 changes the rewrite rule by metal and via layers only, on release 1.2's final partition: a graded pair
is also rewritten and replayed when count0 or count1 is 3, whatever the track's threshold (the specification's verdict
rule, "Rewrite"). At thresholds 0 to 3 nothing changes; at 4 to 7 more pairs get the rewrite bit and are replayed,
and REWRITES and the count log count them. Lost and refused verdicts, the verdict word's fields, ports, pins, clocks,
constraints, registers and outlines are release 1.2's, and so are both levels' base layers and placement. The top's
database is release 1.2's; only its GDS changes, with the changed partition merged in. The section "Release 1.3's
metal-only change" below gives the change, the spares that it uses and the views.

Release 1.4 changes the top's register port by a functional ECO on release 1.3's routed top; the partition is release
1.3's. A reset of one side no longer changes what the other side of the register handshake is still sampling. The
chip sees three differences, all in the interface specification (Access timing). A read takes one hclk cycle more,
since its request now rises in the first data-phase cycle as a write's does. An access that the register file has
already answered when the core reset asserts ends OKAY instead of ERROR, a read with the value read. A request that the slave had
raised when ``hresetn`` asserts is carried out whole, so a write waiting at ``hresetn`` lands whole or not at all, and
the first access after ``hresetn`` may wait for it. Ports, pins, clocks, constraints, registers and outlines are
release 1.3's.

Spare cells
-----------

Both levels carry spare cells for a later metal-only change. A cluster holds the cells below, about 290 um2 with its
tie cells. Every gate input and every flop's D input is tied low, at most eight pins to a tie cell. The gates, diodes
and tie cells are dont_touch. The two diodes are unconnected, because a metal-only change can add no diode, and a new
net of 100 to 250 um into a spare's small gate breaks the antenna ratio without one (a D pin of a sg13g2_dfrbp_1
allows about 110 um of 0.2 um wire on one layer).

================ ===== ===========================================================================================
Cell             Count Connection
================ ===== ===========================================================================================
sg13g2_inv_2     2     inputs tied low
sg13g2_nand2_2   2     inputs tied low
sg13g2_nor2_2    2     inputs tied low
sg13g2_a21oi_1   1     inputs tied low
sg13g2_o21ai_1   1     inputs tied low
sg13g2_mux2_1    1     inputs tied low
sg13g2_xor2_1    1     inputs tied low
sg13g2_xnor2_1   1     inputs tied low
sg13g2_buf_4     1     input tied low
sg13g2_dfrbp_1   2     D tied low, CLK on the cluster's clock, RESET_B on a leaf of that clock's reset tree
sg13g2_antennanp 2     unconnected
sg13g2_tielo     4     drive the 26 tied pins
================ ===== ===========================================================================================

The partition has 36 clusters on a grid of 9 columns by 4 rows, about 266 um by 259 um apart. Where a grid point falls
on an SRAM or its halo the cluster moves to the nearest free rows, so row 0 of columns 3 to 8 lies just north of the
south SRAMs and row 3 of those columns just south of the north SRAMs. The first column's lower two clusters are
clocked by wr_clk and its upper two by rd_clk, with the reset of the stream FIFO's write side beside them. Every other
spare flop of the partition is clocked by the ungated core_clk and reset by the nearest leaf of the core reset. The
top has 12 clusters up the east strip, one every 355 um of its height at x = 2,616 um, on core_clk and the top's core
reset. Since the flops are reset like the registers around them, a change that uses one alters no clock or reset net,
and the flop releases in the same cycle as every other register of its domain. The spare flops are on no scan chain.
runs/spares_head_group.csv and runs/spares_verifier.csv list every spare with its cell, place, clock and reset, as
scripts/spare_table.py writes them from the final databases, and runs/head_group_spares.png and
runs/verifier_spares.png mark the clusters.

A metal-only change connects a spare as follows. The pins that the change uses are cut from their tie net and joined
to the new nets by wiring only, and the cells, their places, the fill and the base layers stay as they are. A new net
that runs more than about 100 um into a spare's gate also joins one of the cluster's diodes. The level is then routed
incrementally, and the frozen check of base layers and placement and the strict antenna reading of the GDS judge it.
runs/spare_trial.rst records such a change tried on a scratch copy of the partition.

Release 1.3's metal-only change
-------------------------------

The change builds the new term of the rewrite rule from three spares of cluster r2c8, the cluster nearest the verdict
former, and a spare diode of the same cluster, and puts the result in place of the old rewrite net of the graded
entry, ahead of the entry select. The held and lost legs of the verdict former are not touched, so a lost or refused
verdict is formed as before. eco/used_spares.csv lists the spares, which the spare table accepts as wired while they
stay at their place and size:

================== ================ ======= ==============================================================
Instance           Cell             Cluster New function
================== ================ ======= ==============================================================
spare_r2c8_a21oi0  sg13g2_a21oi_1   r2c8    Y = not((count0[1] and count0[0]) or rewrite)
spare_r2c8_nand21  sg13g2_nand2_2   r2c8    Y = not(count1[1] and count1[0])
spare_r2c8_nand20  sg13g2_nand2_2   r2c8    new rewrite = not(a21oi0.Y and nand21.Y)
spare_r2c8_diode0  sg13g2_antennanp r2c8    antenna diode on count1[1]
================== ================ ======= ==============================================================

A count is 2 bits wide, so count0[1] and count0[0] is count0 = 3, and the new rewrite is the old one
or either count at 3. The inputs that the three gates take are cut from their tie nets; the rest of the cluster stays
tied. ``make meco1`` makes the change: flow/head_group/meco1.py reads release 1.2's final partition DEF into a scratch
session, holds every net but the changed ones as special wiring, routes only the changed nets, releases a held net
that the router cannot clear and routes it beside them, and splices the new wiring into a copy of release 1.2's final
database as flow variant meco1. It fails if the spares that it wires differ from the list in eco/. No cell is added,
removed, resized or moved, filler cells included, and no diode is inserted. The flow draws no metal fill on this
platform, so there is none to draw again. ``make meco1-compare`` compares every other net's wiring and every clock net
of the changed partition with release 1.2's, and fails on any difference.

The partition's timing views of release 1.3 are written once, from the partition's sign-off parasitics without
driving cells and with one corner per session (``make views-meco1-liberty``, into build/views_meco1/head_group). The
top's sign-off (signoff/verifier_meco1.toml), flat timing's cross-check of the views and the hand-off all read these
files, and ``make views-meco1`` writes the rest of both levels' views into build/views_meco1 (the files of the
section "Hand-off views"). A chip that integrated release 1.2 takes the new GDS and views of the top; the top's LEF,
netlist, SPEF and constraints are release 1.2's, since its database is unchanged.

AHB
---

The register port is an AHB-Lite slave on hclk, with a 4 KB region (``haddr[11:0]``) and 32-bit accesses only. Other
sizes get an ERROR response. An access holds ``hreadyout`` low while it crosses to core_clk and back, for at most 12
hclk cycles. An access gets ERROR while the core is in reset, or when the core reset asserts while it waits, unless
the register file has already answered it (the interface specification, Access timing). The fabric must therefore
allow wait states on every access and handle ERROR around a core reset. After ``hresetn`` the first access may wait
for the request that the reset left up, for at most 24 hclk cycles in all.

Test
----

The block has 14 scan chains on ``scan_in[13:0]`` and ``scan_out[13:0]``, each in one clock domain, shifted at 25 MHz.
Chain 0 is the top's core_clk chain, chain 1 its hclk chain, and chain 2 + 3g + c is chain c of group g (0 core_clk,
1 rd_clk, 2 wr_clk). In test mode the reset synchronizers pass their pins through, so the chip's test controller drives
the resets directly.

The count log's two registers of release 1.1, ``u_count_log.wrapped_q`` and ``u_count_log.unwritten_q``, are scan
registers of the top's core_clk chain since release 1.2, which synthesizes them from the RTL. The spare flops of both
levels are on no chain. Their D inputs are tied low, so they hold 0 through a scan test whatever the resets do. The
eleven registers that release 1.4's ECO adds to the AHB slave, the access address and the request flag, are on no
chain either (scan_eco2_1, checks_layout_eco2_3).

Pins
----

============ =======================================================================================================
Side         Pins
============ =======================================================================================================
west         for each group, from group 0 at the north: rd_clk, rd_rst_n, rd_data, rd_valid, rd_start, wr_data,
             wr_valid, wr_start, lined up with that group's partition. wr_clk and wr_rst_n near mid height
east         core_clk, core_rst_n, the verdict link and the replay link, at mid height
north        the AHB-Lite pins, over the east part of the block
south        test_mode, scan_en, scan_in, scan_out
============ =======================================================================================================

Pin positions are in the LEF. Signal pins are on layers up to TopMetal1.

Timing at the pins
------------------

Every budget counts from the mean arrival of the clock at the block's port registers, which the chip's tree is balanced
to. An input budget is the part of the period that the chip may use before the data must be at the pin, and an output
budget is the part that the chip needs after the block has driven the pin.

=============================================== ========== ============================================================
Pins                                            Clock      Budget for the chip
=============================================== ========== ============================================================
rd_data, rd_valid, rd_start, rd_rst_n           rd_clk{g}  inputs by 40% of the period (20.0 ns at 20 MHz)
wr_data, wr_valid, wr_start, wr_rst_n           wr_clk     inputs by 45% of the period (22.5 ns)
AHB inputs and hresetn                          hclk       inputs by 40% (8.0 ns)
hrdata, hreadyout, hresp                        hclk       45% (9.0 ns) for the chip after the block's output
verdict_ready, replay_ready                     core_clk   inputs by 50% (4.167 ns)
verdict and replay outputs                      core_clk   50% (4.167 ns) for the chip after the block's output
=============================================== ========== ============================================================

No input may change before its clock edge. On the west inputs the block allows for data that changes as the clock edge
reaches the pin, and has the hold delay for it inside, sized for 1.4 ns (rd_clk) and 2.2 ns (wr_clk) between the pin
and the capture flops. For west-input hold to stand, the chip must keep the data at a west pin from changing before
the clock edge has reached that pin (a minimum input delay of 0 at the pin), and the block keeps its own insertion from
the pin under those two figures. On the east links and AHB the budgets above hold from the mean
clock arrival at the port registers. The block's clock insertion is at most 5.1 ns on core_clk, 2.7 ns on each rd_clk,
4.6 ns on wr_clk and 2.0 ns on hclk, and the Liberty views give the actual values.

Scan enable
-----------

``scan_en`` drives the scan-enable pin of every scan flop and the test enable of every clock gate in the block, 32,581
flops and 248 gates over both levels in release 1.4. Both sign-off modes hold it by case analysis, so ``make
check-scan-enable-slow`` and ``check-scan-enable-fast`` time it on its own, with both levels flat in shift mode and
scan_en released. The chip must bring scan_en to the pin by 20.0 ns after the shift clock's mean arrival at the block's
core_clk registers (half the 40 ns shift period, as for scan_in), and must not change it before that arrival. In
release 1.4, from the pin to the scan-enable pins the block takes 1.044 to 12.584 ns at the slow corner and 0.358 to
4.633 ns at the fast corner, which leaves 6.366 ns of setup slack at slow and 0.669 ns of hold slack at fast (run
scan_enable_eco2_3). A change of scan_en therefore need not wait a whole shift cycle before the capture edge, because a
change launched on the last shift edge and at the pin within the budget is settled at every flop by the capture edge.
The block's scan_en tree meets every slew and capacitance limit, the worst slew being 1.509 ns at slow against
2.507 ns (scan_enable_eco2_3).

====== ============================== ================ ===============
Corner Pin to scan-enable pins (ns)   Setup slack (ns) Hold slack (ns)
====== ============================== ================ ===============
slow   1.044 to 12.584                6.366            2.033
fast   0.358 to 4.633                 14.649           0.669
====== ============================== ================ ===============

Power
-----

The block's supply nets are VDD and VSS. Its supply pins are its TopMetal2 straps, which carry the chip's grid and are
joined inside to the partitions' TopMetal1 straps and to the top's own grid. The chip connects its TopMetal2 grid to
these straps, and routes no other TopMetal2 over the block. The static drop inside the block is held to 3% of the supply
on each rail, measured from the TopMetal2 straps. The drop of the chip's grid up to the straps is the chip's own.

Antennas
--------

Each signal pin of the abstract gives the antenna areas of the block's side of its net, so the chip's antenna repair
and check can count them. Where the cells behind a pin join its wire only above the pin's own layer, the gate and
diffusion areas are given by layer. The top's inputs reach only buffers, delay cells and antenna diodes inside the block
(lef_antenna_1), and every input of a partition has an antenna diode beside it.

The kit's antenna deck found no violation in release 1.0's GDS of the top (antenna_kit_1). The project's stricter
reading of the deck, which counts a net as protected only by a diode or driver already joined at each metal, finds no
gate over the kit's ratio of 200 in release 1.4's GDS of either level, and OpenROAD's antenna report reads at most
189.27 in the partition and 189.07 at the top (both in checks_layout_eco2_3). Sign-off's notes on the kit let a
ratio up to 220 stand in the stricter reading.

Hand-off views
--------------

``make views-eco2`` collects the hand-off views of release 1.4's top in build/views_eco2, the files of the first table
below. They come from the signed-off database (the flow variant func_eco2) and from the netlist and parasitics that
the top's sign-off run exported and extracted. The partition is release 1.3's, and its Liberty views are the only
timing views of the partition outside the flow: ``make release`` writes them right after the partition's sign-off run
(``make views-meco1-liberty``, into build/views_meco1/head_group), and the top's sign-off, the top's views and the
checks below all read them there. The target runs no step of the flow, and none of the views is committed. The chip
integrates the views of ``verifier``, whose GDS holds the partitions. ``make -j4 views`` makes the same files for
release 1.2's chain, the top's in build/views and the partition's in build/views/head_group (the second table), since
flat timing of the top needs the partition's netlist and SPEF; ``make views-verifier`` and ``make views-head_group``
make one level each.

============================================= =====================================================================
File in build/views_eco2                      Contents
============================================= =====================================================================
verifier.gds                                  the signed-off layout, with the four partitions, the two log SRAMs and
                                              the partitions' 16 SRAMs merged in
verifier.lef                                  the abstract: the outline above, 848 signal pins
                                              up to TopMetal1, VDD and VSS on TopMetal2, obstructions on every layer.
                                              Each signal pin with cells behind it gives the partial metal and cut
                                              areas of its net inside the block and the gate and diffusion areas of
                                              those cells, by layer where the cells join only above the pin's own
                                              layer.
verifier_slow.lib, _typ.lib, _fast.lib        timing model of the top at slow_1p08V_125C, typ_1p20V_25C and
                                              fast_1p32V_m40C
verifier.v                                    final netlist, with the scan chains and antenna diodes, whose names
                                              match the SPEF
verifier_CORNER.spef                          the parasitics that sign-off extracted at each of the three corners
verifier_MODE_CORNER.sdc                      constraints for ``func`` and ``shift`` at each corner
reports/gds_check.txt, sdc_readback.txt       the two checks below
MANIFEST                                      size and SHA-256 of every other file, the partition's folder left out
============================================= =====================================================================

============================================= =====================================================================
File in build/views/head_group                Contents
============================================= =====================================================================
head_group.gds                                the signed-off layout of the partition, with its four SRAMs merged in
head_group.lef                                the abstract: 2,400 by 1,050.84 um, 297 signal pins, VDD and VSS,
                                              with antenna values on every signal pin as in the top's abstract
head_group_slow.lib, _typ.lib, _fast.lib      timing model of the partition at the three corners, written as the
                                              top's is
head_group.v                                  final netlist, whose names match the SPEF
head_group_CORNER.spef                        the parasitics that sign-off extracted at each of the three corners
head_group_MODE_CORNER.sdc                    constraints for ``func`` and ``shift`` at each corner
reports/gds_check.txt, sdc_readback.txt       the two checks below
MANIFEST                                      size and SHA-256 of every other file
============================================= =====================================================================

The port budgets count from the mean clock arrival at the registers, which the project's constraints compute with a
helper of the sign-off tool when they are read. The hand-off SDC carries the result instead. Each input and output delay
names the register clock pin nearest the mean arrival (``-reference_pin``), so the SDC needs only the netlist and the
SPEF. That register can differ between corners, so each mode has one file per corner, at both levels. The SDC sets
propagated clocks. It must be timed with on-chip variation and with recovery, removal and clock-gating checks on, as
sign-off times it. The top's SDC times each partition by its Liberty view, so flat timing must add the partition's own
crossings (the Gray pointers into core_clk and the reset into the stream clocks, as scripts/flat_timing.tcl does).

Each Liberty view of either level is written in a session with its corner alone, from the level's flow constraints with
``scan_en`` left free and without driving cells, so that the chip's own drivers are not counted twice. Its clock tree
path arcs give the insertion down to every register, at the top those inside the partitions included. In views_4, the
views of release 1.0 (make_signoff_4), they were as follows for the top, as in views_2 before it and in
views_levels_1 on the same databases.

========== ================ ================ ================
Clock      slow (ns)        typical (ns)     fast (ns)
========== ================ ================ ================
core_clk   3.014 to 3.769   1.955 to 2.448   1.325 to 1.717
rd_clk{g}  1.149 to 1.230   0.739 to 0.803   0.514 to 0.553
wr_clk     1.730 to 1.908   1.106 to 1.235   0.762 to 0.850
hclk       0.485 to 0.548   0.322 to 0.363   0.230 to 0.260
========== ================ ================ ================

These are rising edges, early to late, with the partitions' insertion from their own views, so they run wider than
the flat clock-tree check (core_clk 2.856 to 3.546 ns at slow in clock_4, on sign-off's parasitics). The partition's
own views of release 1.1's partition gave the following (views_levels_1).

========== ================ ================ ================
Clock      slow (ns)        typical (ns)     fast (ns)
========== ================ ================ ================
core_clk   1.781 to 2.652   1.165 to 1.711   0.816 to 1.190
rd_clk     0.846 to 1.020   0.543 to 0.662   0.385 to 0.457
wr_clk     0.754 to 0.943   0.484 to 0.614   0.343 to 0.423
========== ================ ================ ================

The top's netlist is timed with the partition's Liberty views (in build/views_meco1/head_group for release 1.4), as
the top's sign-off timed it.
Up to release 1.2 the top's sign-off read the flow's abstracts instead, which are written on the flow's parasitics
with the partition's input drivers in place. On release 1.2's partition their early core_clk insertion at slow is
2.147 ns against 1.812 ns in the hand-off view (views_single_1). The flow's abstracts now serve only the top's own
flow, its placement, clock balance and ECO rounds, so the top's layout does not change.

Another variant of the partition gets its views in a folder of its own, from its own sign-off run, and the top's
configuration for it names that folder in ``partition_views``, for example::

    make -j3 views-head_group-liberty HEAD_GROUP_VARIANT=meco1 \
      VIEWS_SIGNOFF_head_group=build/signoff/head_group_meco1 VIEWS=build/views_meco1

``make views-crosscheck CORNER=slow`` (also typ and fast, and in ``make signoff``) compares the clock tree path arcs
of the partition's view with flat timing of both levels' sign-off netlists and SPEF. For each group and for core_clk,
rd_clk and wr_clk, the insertion from the partition's pin to its registers, early and late on both edges, must agree
within 50 ps, the hold uncertainty of the constraints. The top's part of each clock is its flat arrival at the
partition's first clock cells, less the partition's own wire to them as the partition alone times it. The views of
release 1.2's partition read 20 to 41 ps below flat timing at slow, 11 to 24 ps at typical and 6 to 14 ps at fast
(views_crosscheck_1). The view takes the slew at the partition's pin as ideal and cannot follow the slew that the top
gives it, which is most of the difference. The flow's abstract fails at slow, its early rising core_clk insertion
2.147 ns against 1.844 ns flat (302.8 ps, views_crosscheck_negative_1).

``make views`` fails unless every view of both levels passes four checks.

* Every copy must equal its origin, and the databases, views and constraints that the views come from must be the
  files that the level's sign-off run read, by the SHA-256 in its report. Each folder must hold its views and nothing
  else.
* Every cell reference in each GDS must resolve to a cell with content, apart from eight of the kit's SRAM cells that
  are empty in the kit's own GDS, and each partition and SRAM must hold the geometry of its own GDS.
* Each abstract must have every port of its database as a pin and the die as its size, with a gate area on every
  connected input and a diffusion area on every connected output.
* Each SDC, read back in sta with the netlist, SPEF and views alone, must give the worst setup and hold slacks of the
  sign-off constraints within 1 ps.

``make views-gds-self-test``, ``views-lef-self-test`` and ``views-sdc-self-test`` show the last three failing on bad
copies at both levels (views_self_test_1).

Note that the top's GDS holds the shapes of the standard cells that the partition uses, and of the leaf cells that
both SRAMs share, twice at the same place. The flow's merge adds the cells of one name from each GDS that it reads into
one cell, which changes no geometry.
