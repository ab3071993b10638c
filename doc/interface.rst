Interface of Quarterhorse-RWV
=============================

The verifier (level ``verifier``) takes the readback and written streams of four head groups on its west edge, returns one
verdict for every written pair and the written copy of every pair that must be rewritten on its east edge, and is configured
and observed over AHB-Lite on its north edge. Each head group is served by one copy of the partition ``head_group``.
This page gives what is seen at the pins. The rules behind the verdicts are in the specification (the plan), sections
"Grading" and "Slots, stops and resets".

Top-level ports
---------------

West, for each group g from 0 to 3, and the shared written-stream clock.

=================== ===== ====== ============================================================
Port                Dir   Width  Meaning
=================== ===== ====== ============================================================
rd_clk{g}           in    1      readback clock of group g, 8 to 20 MHz, may stop in either phase
rd_rst_n{g}         in    1      readback reset of group g, active low, released on a rising rd_clk{g} edge
rd_data{g}          in    64     byte of track t in bits 8t+7 to 8t
rd_valid{g}         in    8      bit t: track t's byte is valid
rd_start{g}         in    8      bit t: track t's byte is a pair header and holds the tag
wr_clk              in    1      written-stream clock, 8 to 20 MHz, shared by the four groups
wr_rst_n            in    1      written-stream reset, active low, released on a rising wr_clk edge
wr_data{g}          in    64     written byte of track t of group g in bits 8t+7 to 8t
wr_valid{g}         in    1      the word is valid in every lane
wr_start{g}         in    8      bit t: lane t's byte is a pair header and holds the tag
=================== ===== ====== ============================================================

East, all in core_clk.

=================== ===== ====== ============================================================
Port                Dir   Width  Meaning
=================== ===== ====== ============================================================
core_clk            in    1      core clock, 120 MHz
core_rst_n          in    1      core reset, active low, asynchronous in both directions
verdict_valid       out   1      a verdict is offered
verdict_ready       in    1      the verdict is taken on a rising edge with both high
verdict_data        out   24     verdict fields, below
replay_valid        out   1      a replay word is offered
replay_ready        in    1      the word is taken on a rising edge with both high
replay_last         out   1      the word is the 60th and last of its pair
replay_data         out   64     pair bytes 8w to 8w+7 of word w, byte 8w+k in bits 8k+7 to 8k
replay_id           out   13     {group, track, tag} of the pair, constant through the pair
=================== ===== ====== ============================================================

North, AHB-Lite in hclk (50 MHz): hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready,
hrdata[31:0], hreadyout and hresp, with their AMBA meanings. hresetn is released on a rising hclk edge.

South, test: test_mode, scan_en, scan_in[13:0] and scan_out[13:0]. Both test inputs must be 0 in functional operation.
Chain 0 is the top's core_clk chain, chain 1 its hclk chain, and chain 2 + 3g + c is chain c of group g (0 core_clk,
1 rd_clk, 2 wr_clk).

Streams
-------

A pair is 480 bytes on one track, preceded by a header byte that carries its 8-bit tag. On the written stream, every
``wr_clk`` edge with ``wr_valid{g}`` high takes one byte of each of the eight tracks. A lane whose ``wr_start{g}`` bit is
set carries a header, and the next 480 valid bytes of that lane are the pair. The write formatter staggers the tracks of a
group, so track t's pairs begin 60·t bytes after track 0's. On the readback stream, every ``rd_clk{g}`` edge takes the bytes
whose ``rd_valid{g}`` bits are high, and a byte whose ``rd_start{g}`` bit is also high is a header.

Readback of a pair must start after its written copy is complete and within 2.5 pair times of the start of the written copy.
Readback is matched to a written copy by track and tag. A byte whose valid bit is low is ignored, so either stream may pause
in the middle of a pair.

Verdicts
--------

Every written pair of an enabled group gets exactly one verdict, whether it was graded, lost or refused a slot, as
long as each east link is ready in at least 100 of any 2,100 consecutive core_clk cycles.

====== ============ =============================================================================
Bits   Field        Meaning
====== ============ =============================================================================
7:0    tag          tag from the pair's header
10:8   track        track within the group
12:11  count0       symbols corrected in codeword 0 (0 when it failed or the pair is lost)
14:13  count1       symbols corrected in codeword 1
15     fail0        codeword 0 did not decode
16     fail1        codeword 1 did not decode
17     miscorrect0  codeword 0 decoded to other data than was written
18     miscorrect1  codeword 1 decoded to other data than was written
19     lost         the pair was not graded (clock stop, reset, broken readback, no free slot)
20     rewrite      the pair must be rewritten
21     replay       the written copy of the pair will follow on the replay link
23:22  group        head group
====== ============ =============================================================================

``rewrite`` is set when ``lost``, ``fail0``, ``fail1``, ``miscorrect0`` or ``miscorrect1`` is set, or when count0 or
count1 is 3, or when count0 + count1 is at least the track's threshold. ``replay`` is set on a rewrite whenever the pair's written copy is
complete and was stored. It is clear for a pair that found no free slot and for a pair whose written copy was cut by a
``wr_clk`` stop or ``wr_rst_n``.

A pair that meets no other pair gets its verdict within 20 + 240/P core_clk cycles (50 at P = 8) of the ``rd_clk`` edge
that takes its last byte. One group grades one pair every 10 + 240/P cycles when its pairs end together.

Replay
------

A replay is the 60 words of a pair's written copy, in order, with ``replay_last`` on the last. The link carries one pair
at a time: once a group's first word is offered, the words of that pair follow before any other pair's. A replay of a
group never leaves before that pair's verdict has left the group, and a group's replays follow the order of its
verdicts. The order between the verdict and replay links, and between groups, is free.

Registers
---------

Every register is 32 bits wide and lives in core_clk. Only 32-bit accesses (``hsize`` = 2) are supported, and any
other size gets an ERROR response. The two low address bits are ignored.

=============== ======================== ====== =========== ================================================
Offset          Name                     Access Reset       Meaning
=============== ======================== ====== =========== ================================================
0x000           ID                       RO     0x52570001  identification
0x004           CONTROL                  RW     0x0000000F  bits 3:0 enable group g
0x008           STATUS                   RO     0           bits 3:0 rd_clk{g} stopped, bit 4 wr_clk stopped (a
                                                            clock that has not run since the core reset reads as
                                                            running)
0x00C           LOG_POINTER              RO     0           bits 8:0 next log entry written, bits 23:16 wrap count
0x100 + 0x20g   GRADED{g}                RW     0           every verdict of group g, lost and refused ones
                                                            included
+ 0x04          REWRITES{g}              RW     0           verdicts with rewrite
+ 0x08          DECODE_FAILURES{g}       RW     0           verdicts with fail0 or fail1
+ 0x0C          MISCORRECTIONS{g}        RW     0           verdicts with miscorrect0 or miscorrect1
+ 0x10          LOST{g}                  RW     0           verdicts with lost
+ 0x14          CLOCK_STOPS{g}           RW     0           times the group stopped (rd_clk{g} or wr_clk, overlapping stops once)
+ 0x18          DROPPED_HEADERS{g}       RW     0           readback headers that matched no written pair
0x200 + 4n      THRESHOLD{n}             RW     3           bits 2:0, rewrite threshold of track n = 8g + t
0x800 + 4e      LOG{e}                   RO     0           count log entry e, 0 to 511
=============== ======================== ====== =========== ================================================

The counters count up and wrap at 2^32. A write of any value clears a counter. A counter event in the same cycle as the
clearing write is counted, so the counter then reads 1. A write to a read-only register is ignored. A read of an unmapped
offset returns 0 and a write to it is ignored, both with an OKAY response.

A disabled group takes no new pairs. Its written headers take no slot and get no verdict. Pairs already being read back
or graded when the enable falls finish normally. A readback header that comes while the group is disabled matches
nothing and is not counted, so its written pair is lost with replay by ageing. A threshold is read when the verdict is
formed.

The count log holds the last 512 verdicts. Entry e holds {wrap count[7:0], verdict_data[23:0]} of a verdict, written at
LOG_POINTER, which then advances and wraps to 0 after 511 (incrementing the wrap count). An entry not yet written since
the core reset reads as 0: until LOG_POINTER first wraps from 511 to 0, a read of entry e returns 0 whenever e is at
or above LOG_POINTER, and every entry reads as written once it has wrapped. A read is judged against LOG_POINTER as it
stands when the read reaches the log SRAM, after any log write that the read waited for (see "Where requests meet"),
so an entry written in the same core_clk cycle as the read's request is returned, and one written in any later cycle is
not. Releases before 1.1 returned the SRAM's uninitialized contents for an entry not yet written.

Access timing
-------------

A register access holds ``hreadyout`` low while it crosses to core_clk and back. A read or write takes at most 12 hclk
cycles at 120 MHz core_clk. An access gets an ERROR response (two cycles, the first with ``hreadyout`` low) when its
address phase falls while the core is in reset, or when the core reset asserts while it waits. The one exception is an
access that the register file has already answered when the core reset asserts. It ends OKAY: a write was carried out
before the reset, and a read returns the value it read. With hclk at 50 MHz, a waiting access gets ERROR when the core
reset asserts within two hclk cycles of its address phase, and may end either way when the reset asserts later. A read
never ends OKAY with a value that the register did not hold.

``hresetn`` resets only the AHB slave's response and the access it holds. A request that the slave has already raised
is carried out whole by the core, and a write waiting when ``hresetn`` asserts therefore either lands whole or has no
effect. An access whose address phase is on the first ``hclk`` edge after ``hresetn`` rises is accepted. It may first
wait for the request that ``hresetn`` left up, and then takes at most 24 hclk cycles (12 in the bench's sweeps,
eco2_bench_1).

The AHB side learns that the core reset has ended through a synchronizer, so the register port leaves core reset
later than the core logic. With core_clk at 120 MHz and hclk at 50 MHz, an access whose address phase comes ten or
more hclk cycles after ``core_rst_n`` rises is carried out, and an earlier one may get ERROR. A write that gets ERROR
has no effect.

Where requests meet
-------------------

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
Two tracks of one SRAM want it in one cycle      A written word goes first, then a compare read, then a replay
                                                 read. Within a class the lower track goes first. A write or
                                                 compare read waits at most three cycles, which no stream can
                                                 notice.
Pairs of several tracks of a group end on one     They enter the decoder queue together and are graded lower track
rd_clk edge                                      first, so their graded verdicts leave in track order.
Log write and AHB read of one log SRAM           The log write goes first, and the read follows in the next cycle.
                                                 The read returns the entry after that write.
Log write and AHB read of different SRAMs        Both go in the same cycle.
AHB read of LOG{e} at LOG_POINTER before the     A log write to entry e in the cycle of the read's request goes first,
first wrap, and a log write to entry e           and the read returns that entry. A log write to e in any later cycle
                                                 comes after the read, which returns 0. After the first wrap the
                                                 read returns the entry of the previous lap instead of 0.
AHB read of LOG_POINTER and a log write          A log write in the cycle of the read's request is not yet counted.
                                                 One in any earlier cycle is.
Counter event and clearing write                 The counter reads 1 afterwards.
A stop or reset while a pair is graded           The pair keeps its place and leaves with ``lost`` set. It gets
                                                 one verdict.
Core reset during an AHB access                  The access ends with ERROR, or with OKAY if the register file
                                                 had answered it (Access timing).
Verdicts of four groups at the top               Round robin from the group after the last one granted, one verdict
                                                 a cycle.
Replays of four groups at the top                Round robin per pair. A grant holds until ``replay_last`` is taken.
Replay or verdict link held low                  Verdicts and replays wait in their slots. Slots stay occupied, so
                                                 a new pair of a track whose four slots are full gets a ``lost``
                                                 verdict without replay. Each track holds one such verdict, and a
                                                 further refused pair of that track while it waits gets none.
================================================ ==================================================================

Resets
------

============ ==================== ==========================================================================
Reset        Domain               Effect
============ ==================== ==========================================================================
core_rst_n   core_clk, all levels every core_clk register, the FIFO pointers on both sides and the clock
                                  monitors. Pairs in flight vanish without verdicts. Released at every core
                                  flop on the fourth core_clk edge after the pin rises. The west streams are
                                  taken again from the third edge of their clock after that.
rd_rst_n{g}  rd_clk{g}            readback of group g is ignored while low. Its pairs in flight are lost as
                                  for a stop. The first byte after the release is taken.
wr_rst_n     wr_clk, every group  written streams are ignored while low. Pairs in flight are lost as for a
                                  stop. The first word after the release is taken.
hresetn      hclk                 the AHB slave only
============ ==================== ==========================================================================

Partition ports
---------------

``head_group`` has the west ports of one group without the group number (``rd_clk``, ``rd_rst_n``, ``rd_data``,
``rd_valid``, ``rd_start``, ``wr_clk``, ``wr_rst_n``, ``wr_data``, ``wr_valid``, ``wr_start``). On its east edge it has
the following, all in core_clk and registered on both sides of the boundary.

===================== ===== ====== ============================================================
Port                  Dir   Width  Meaning
===================== ===== ====== ============================================================
core_clk              in    1      core clock
core_rst_n            in    1      core reset from the top's reset stage, one core_clk register deep
verdict_valid         out   1      as the top's, without the group field
verdict_ready         in    1
verdict_data          out   22
replay_valid          out   1
replay_ready          in    1
replay_last           out   1
replay_data           out   64
replay_id             out   11     {track, tag}
cfg_threshold         in    24     threshold of track t in bits 3t+2 to 3t
cfg_enable            in    1      the group's enable
status_rd_stopped     out   1      the rd_clk monitor sees the clock stopped
status_wr_stopped     out   1      the wr_clk monitor sees the clock stopped
status_header_dropped out   1      one cycle for each readback header that matched no written pair
===================== ===== ====== ============================================================

Its south edge has test_mode, scan_en, scan_in[2:0] and scan_out[2:0] (chain 0 core_clk, 1 rd_clk, 2 wr_clk).
