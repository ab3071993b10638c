Specification of Quarterhorse-RWV
=================================

Quarterhorse-RWV is the read-while-write verifier of the tape drive's channel ASIC. A trailing read element reads every
written track back moments after writing, and the verifier grades each pair from that readback while the next pairs are
still going down. It computes the syndromes of both codewords of the pair, decodes them as the read path would, compares
the readback with the written copy to catch a miscorrection, and tells the rewrite scheduler whether the pair must be
written again. For every pair that must be rewritten it also returns the written copy, so the formatter need not keep
it. The design runs at 120 MHz in IHP SG13G2 and serves 32 tracks in four head groups of eight.

What is seen at the pins and registers is given in the interface specification (Interface of Quarterhorse-RWV). This
document gives the rules behind it, the sizes and budgets, and how the block is built and verified.

Levels
------

The design has two levels. The partition ``head_group`` serves one head group of eight tracks. It is hardened once and
placed four times, as ``u_group0`` to ``u_group3``, with group 0 at the north. The top ``verifier`` holds the four
copies, the verdict and replay arbiters, the count log and the AHB-Lite register port.

============ ========= ========================== ==================== ===============================
Level        Copies    Macros                     First estimate       Planned size (measured)
============ ========= ========================== ==================== ===============================
head_group   4         4 x RM_IHPSG13_1P_512x64   17,000 instances     about 37,600 logic cells
verifier     1         2 x RM_IHPSG13_1P_256x32   14,000 instances     about 13,000 cells of its own
============ ========= ========================== ==================== ===============================

The first estimates were low. Trial synthesis at P = 4 gave a partition of about 37,600 logic cells (40,600 with
buffers and ties), because it holds about 7,600 flops and two Berlekamp-Massey lanes of about 5,300 cells, and P moves
it by under 2% (runs/cell_counts.rst). The measured counts are the planned sizes, and the design is neither padded nor
cut to the estimate. In all the block has about 163,000 logic cells and 18 SRAMs. It is signed off at the kit's corners
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

Each group's readback and written stream come in on the west edge, on the group's ``rd_clk`` and the shared ``wr_clk``.
In the partition both streams cross into ``core_clk`` in dual-clock FIFOs. Eight track units frame the pairs, compute
syndromes and compare the readback against the written copy, which the partition keeps in four SRAMs. One decoder grades
the pairs of all eight tracks in turn, and the verdict former and replay reader drive the partition's verdict and replay
links. At the top, two arbiters merge the four groups onto the east verdict and replay links.

Pair format
-----------

A pair is 480 bytes on one track, made of two interleaved Reed-Solomon codewords. The code is as follows.

======================= =================================================================================
Item                    Value
======================= =================================================================================
Code                    RS(240,234) over GF(2^8), t = 3 symbols per codeword
Field polynomial        x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
Primitive element       alpha = 0x02
Generator roots         alpha^0 to alpha^5
Byte to codeword        pair byte 2m is byte m of codeword 0, pair byte 2m + 1 is byte m of codeword 1
Byte to coefficient     byte m of a codeword is the coefficient of x^(239 - m), so bytes arrive highest power first
======================= =================================================================================

On both streams each pair is preceded on its track by one header byte, which carries the pair's 8-bit tag. The write
formatter sends one byte of every track of a group in each 64-bit written word, with byte lane t for track t, and sets
the lane's ``wr_start`` bit on the header byte. The next 480 valid bytes of that lane are the pair. The read channel
decodes the tag from the pair header on tape and marks that byte with its track's ``rd_start`` bit. Readback is matched
to a written copy by track and tag, never by arrival order, because a stopped clock or a reset loses readback bytes
without telling us how many.

The formatter staggers the tracks of a group, so track t's pairs begin 60·t bytes after track 0's. At 20 MHz 60 bytes
are 360 core cycles, so two pairs of a group never end closer than 360 cycles apart, and the shared decoder (at most 70
cycles a pair) is idle again before the next pair ends. This is why the latency below is specified for a pair that meets
no other pair.

A pair time is the header and 480 bytes, 481 byte times. That is 24.05 us or 2,886 core cycles at 20 MHz, and 60.1 us or
7,215 core cycles at 8 MHz. All bandwidth and distance figures below use it.

Grading
-------

Syndromes
  Each track unit keeps the six syndromes S_j = r(alpha^j), j = 0 to 5, of each interleave. Every byte r updates its
  interleave's syndromes in arrival order as S_j <= S_j·alpha^j + r. A written codeword has all-zero syndromes, so the
  readback's syndromes are those of its error pattern.

Compare
  While readback byte i arrives, the unit compares it with written byte i. For each interleave it records the codeword
  indices m of the first three differing bytes, in arrival order, and counts the differing bytes, saturating at 4.

Decode
  After byte 479 the syndromes, positions and counts go to the decoder. Berlekamp-Massey gives the error locator Lambda,
  and the Chien search evaluates it at all 240 positions. Position m is a root when Lambda(alpha^(m+16)) = 0, because
  alpha^-(239-m) = alpha^(m+16). A codeword decodes when the search finds exactly deg(Lambda) distinct roots and
  deg(Lambda) is at most 3. Its corrected count is then deg(Lambda), from 0 to 3. Otherwise it fails, and its count is
  reported as 0.

Miscorrection
  A decoded codeword is miscorrected when its root positions differ, as a set, from its recorded differing positions, or
  when its differing-byte count is 4 (saturated). A failed codeword is never also miscorrected. This is how the compare
  catches readback that decodes cleanly to the wrong data. For example, readback that differs from the written codeword
  in two bytes but has all-zero syndromes decodes with no roots and is miscorrected.

Rewrite
  The pair must be rewritten when it is lost, when either codeword fails, when either is miscorrected, when either
  codeword needed all three corrections (count0 or count1 is 3), or when count0 + count1 is at least the track's
  threshold. A codeword at full correction is one error away from failing, so its pair is rewritten whatever the
  threshold. The threshold register of each track has 3 bits and resets to 3. A threshold of 0 rewrites every graded
  pair. At thresholds of 3 and below the full-correction rule changes nothing, because a count of 3 already reaches
  them. Thresholds 5 to 7 all rewrite the same pairs, because a sum of 5 or 6 needs a codeword at 3. A failed codeword
  reports a count of 0, and its pair is rewritten because it failed. The threshold is read when the verdict is formed.

  Releases before 1.3 compare only the sum with the threshold. They leave a pair with a codeword at 3 alone whenever
  the sum is below the threshold (3 + 0 at threshold 4, for example), and at 7 they never rewrite by count.

  The rule reads only the counts of the pair being graded. Lost and refused verdicts keep their own replay rule below,
  whatever the last graded pair was. REWRITES and the count log follow the verdict's rewrite bit, so they include the
  pairs rewritten at full correction.

A lost pair's verdict has its counts, fail and miscorrect bits at 0 and lost and rewrite at 1. Whether a lost pair is
replayed is given under "Slots, stops and resets". A graded pair is replayed exactly when its rewrite bit is set. The
verdict fields are listed in the interface specification.

Worked example
~~~~~~~~~~~~~~

Track 5 of group 2 reads back a pair with tag 0x2C whose readback differs from the written copy in three bytes. Pair
bytes 10 and 200 are codeword 0 bytes 5 and 100, with errors 0x10 and 0x03. Pair byte 77 is codeword 1 byte 38, with
error 0x5A. The track's threshold is 3.

=================== ======================================= ======================================
Step                Codeword 0                              Codeword 1
=================== ======================================= ======================================
Recorded positions  5, 100 (differing count 2)              38 (differing count 1)
Syndromes S0 to S5  13 CD DD 14 43 60 (hex)                 5A AC 3F 81 69 10 (hex)
Locator Lambda      1 + 0xB9·x + 0xC7·x^2                   1 + 0x38·x
Chien roots         m = 5 and m = 100                       m = 38, since 0x38 = alpha^201 and 201 = 239 - 38
Result              decodes, count 2, positions agree       decodes, count 1, positions agree
=================== ======================================= ======================================

The sum 2 + 1 = 3 reaches the threshold, so rewrite and replay are set. The partition's verdict word is 0x30352C, and
the top adds the group to give 0xB0352C. With a threshold of 4 the same pair gives 0x80352C at the top and no replay.
Had codeword 0 a third error, its count would be 3 and the pair would be rewritten and replayed at every threshold,
0xB03D2C at the top. Releases before 1.3 give 0x803D2C for it at thresholds 5 to 7.

If instead codeword 0 of the readback is the written codeword plus another codeword of weight 7 (the last seven bytes, m
= 233 to 239), its syndromes are all zero and it decodes with no roots. Its recorded positions are 233, 234 and 235 and
its differing count saturates at 4, so it is miscorrected. Codeword 1 keeps its error at byte 38 (count1 = 1), and the verdict is 0x32252C in the
partition.

Partition units
---------------

========================= ===================== =====================================================================
Unit                      Clock                 Job
========================= ===================== =====================================================================
readback FIFO             rd_clk to core_clk    8 entries of 8 bytes with 8 valid bits, 8 start bits and the in_reset
                                                bit, written on every rd_clk edge, Gray write pointer
written FIFO              wr_clk to core_clk    8 entries of 64 bits with valid, 8 start bits and in_reset, written on
                                                every wr_clk edge, Gray write pointer
clock monitors (2)        core_clk              watch the two FIFO write pointers and decide when rd_clk or wr_clk
                                                has stopped
track units (8)           core_clk              framing, tag match, syndromes of both interleaves, compare against the
                                                written copy, holding register
write gathering (8)       core_clk              collects eight written bytes of a track into one 64-bit SRAM word
slot manager              core_clk              four slots per track with tags, states, ageing and lost marking
SRAM controller           core_clk              four 512x64 SRAM wrappers, arbitration of writes, compare reads and
                                                replay reads
decoder queue and decoder core_clk              oldest-first queue over the eight holding registers, Berlekamp-Massey
                                                in two lanes, Chien search
verdict former            core_clk              threshold, flags, lost verdicts, verdict register with a skid buffer
replay reader             core_clk              streams the 60 words of each replayed pair
core reset stage          core_clk              one register of the core reset, in four copies
========================= ===================== =====================================================================

The FIFOs have no write enable. Every edge of the writing clock writes one entry, carrying the valid and start bits, the
data and the stream's reset level, and the core side reads every entry as soon as it is present. The reader is 6 to 15
times faster than the writer, so a FIFO never fills, and the writing side needs no read pointer. The readback byte is
written into the FIFO by the rd_clk edge that samples it, with no input register in front.

The track unit holds the running syndromes and recorded positions of the pair it is reading. At the end of a pair they
move to the track's holding register, so the next pair can start at once. While the verdict link is ready, a holding
register is empty again long before its track ends another pair. The worst wait is eight decoder passes, 560 cycles at
P = 4, and two pairs of one track end at least one pair time (2,886 cycles at 20 MHz) apart. If it is still full, which
only a held verdict link causes, the pair that ends is lost with replay.

Decoder schedule
~~~~~~~~~~~~~~~~

The decoder takes one pair at a time and grades both codewords in parallel lanes. Berlekamp-Massey is the reformulated
inversionless form, whose critical path is one GF(2^8) multiply and one add, and it runs 2t = 6 iterations. We use
seven processing elements a lane instead of the usual 3t + 1 = 10, with the locator starting at element 2t and the one
element at the syndrome and locator boundary cleared in each iteration. The locator is then an exact nonzero multiple
of the textbook one even beyond three errors, which the decode rule on the locator's degree needs, and each lane is
about 850 cells smaller. The Chien
search then evaluates P positions of each codeword per cycle, in ascending order of m. Omega is never formed, because we
only count corrections. The decoder is busy for 10 + 240/P cycles a pair.

=========================== ===========
Step                        Cycles
=========================== ===========
load                        1
Berlekamp-Massey            6
Chien load                  1
Chien search                240/P
root check and count        2
total (grade interval)      10 + 240/P
=========================== ===========

P is the package parameter ``CHIEN_POSITIONS``. It starts at 8 and is set after trial synthesis so that the partition
comes nearest 17,000 instances. The search takes ceil(240/P) cycles, so any P that does not divide 240 needs one cycle
more than the interval 10 + 240/P allows (P = 9 needs 27 search cycles against 26.7). P is therefore one of the divisors
of 240 from 4 to 16.

=== ============== ============== ================== ====================
P   Search cycles  Grade interval Latency budget     Latency requirement
=== ============== ============== ================== ====================
4   60             70             79                 80
5   48             58             67                 68
6   40             50             59                 60
8   30             40             49                 50
10  24             34             43                 44
12  20             30             39                 40
15  16             26             35                 36
16  15             25             34                 35
=== ============== ============== ================== ====================

Top units
---------

The verdict arbiter takes the four partition verdict links round robin, starting from the group after the last one
granted, and passes one verdict a cycle. It adds the group number in bits 23:22, counts the verdicts of each group
(graded, rewrites, decode failures, miscorrections, lost, clock stops and dropped headers), writes the count log and
drives the east verdict link. The replay arbiter grants one group at a time for a whole pair, until ``replay_last`` is
taken, and drives the east replay link. Both east links end in a registered skid buffer, so that no output depends on
``verdict_ready`` or ``replay_ready`` in the same cycle.

The count log holds the last 512 verdicts in two 256x32 SRAMs, with entry bit 0 selecting the SRAM. A log write and an
AHB read of the other SRAM can then go in the same cycle. On the same SRAM the log write goes first.

The register file lives in core_clk. The AHB-Lite slave runs on hclk and reaches it through a four-phase handshake. The
slave captures the address, control and write data of an access, holds them stable, raises a request and holds
``hreadyout`` low. The request reaches core_clk through a two-flop synchronizer, the register file performs the access,
holds the read data stable and raises the acknowledge, which returns to hclk through another synchronizer. The slave
then completes the access and drops the request, and the core side drops the acknowledge. Only the request and
acknowledge are synchronized, and everything else is held while they cross. The interface specification bounds an access
at 12 hclk cycles, which covers the two synchronizers in each direction and the return to zero of the previous access.

An access gets an ERROR response when its address phase falls while the core is in reset, or when the core reset asserts
while it waits. The slave learns the core reset through its own synchronizer. The core side ignores a request that is
already high when the core reset ends until that request falls, so a stale request never performs an access.

Neither reset of one side may change what the other side is still sampling. From release 1.4, ``hresetn`` clears only
the slave's response and the access it holds for the AHB side. A request that is up when ``hresetn`` asserts stays up
with its address, control and write data unchanged until the core acknowledges it, so the core carries it out whole,
and the slave raises the next request, loading its word, only once the previous acknowledge has fallen. The two
synchronizers into hclk are not reset by ``hresetn``. The core reset clears the acknowledge but not the read data, so an
acknowledge already on its way to the slave still answers for the value read, and the slave drops its request
without an acknowledge only while the core is not ready, when the core takes nothing from it. An access that the
register file answered just before the core reset may therefore end OKAY, a read with the value it read. Release 1.4's
request rises in the first data-phase cycle for a read as for a write, one hclk cycle later for a read than in earlier releases.

Latency budget
--------------

The latency is counted from the rd_clk edge that samples a pair's last byte at the west pins to the core_clk edge that
presents its verdict at the east pins, for a pair that meets no other pair. The requirement is 20 + 240/P core cycles,
50 at P = 8.

================================================================== ===========
Step                                                               Cycles
================================================================== ===========
write pointer through two synchronizer flops, FIFO read register   4
last syndrome and compare update, move to holding register         2
decoder load and Berlekamp-Massey                                  7
Chien load                                                         1
Chien search                                                       240/P
root check and count                                               2
partition verdict register                                         1
top verdict arbiter register, east output register                 2
total                                                              19 + 240/P
================================================================== ===========

The budget leaves one cycle of margin. The crossing uses it, because the first synchronizer flop misses a pointer change
that arrives just before its edge, and the count is then one cycle longer. The partition's own share is 17 + 240/P. The
grade interval is measured separately, with the eight tracks of one group ending their pairs together so that the
decoder is kept busy.

Memories
--------

==================================== ============================= ================================================
Memory                               Count                         Use
==================================== ============================= ================================================
RM_IHPSG13_1P_512x64_c2_bm_bist      4 per partition, 16 in all    written copies of four pairs per track
RM_IHPSG13_1P_256x32_c2_bm_bist      2 in the top                  count log, 512 entries of 32 bits
==================================== ============================= ================================================

SRAM k of a partition holds tracks 2k and 2k + 1. Its 9-bit address is {track bit, slot[1:0], word[5:0]}, so each slot
has 64 words and a pair uses words 0 to 59. Word w of a slot holds pair bytes 8w to 8w + 7, byte 8w + k in bits 8k + 7
to 8k. The header byte is not stored, since the slot keeps the tag.

Each SRAM sits behind a wrapper with its BIST inputs tied off and A_DLY tied to 1. The wrapper registers the data output
beside the macro, because a read takes about 6.5 ns of the 8.333 ns period at the slow corner (6.8 ns with the 5% derate).
The extra cycle falls on the prefetch and replay paths, not on the latency path. The SRAMs' fast view is characterized at
-55 C and serves the fast corner.

Write gathering
~~~~~~~~~~~~~~~

Written bytes of a track are gathered eight at a time into one 64-bit word, which is written to the SRAM in one cycle.
The track unit prefetches the written copy for its compare in the same words, eight bytes ahead of the readback. Each
port request is a written word, a compare read or a replay read. Written words go first, then compare reads, then replay
reads, and within a class the lower track goes first.

Bandwidth
~~~~~~~~~

At 20 MHz on both west clocks a byte of each track arrives every 6 core cycles. One SRAM serves two tracks, so in every
48 cycles it takes 2 word writes and 2 compare reads, and replay reads get the other 44 cycles, about 92%. A pair's 60
replay words then take about 66 cycles. In the worst case every pair of all 32 tracks fails, so 32 replays leave in each
pair time, one pair at a time on the east link. They need about 32 x 66 = 2,100 of the 2,886 cycles.

With masked byte writes instead, each SRAM would take 2 writes every 6 cycles, replay would get 62.5% of the cycles, a
pair would take 96 cycles and 32 pairs 3,072 cycles, more than a pair time. Write gathering is what makes the worst case
fit.

Slots, stops and resets
-----------------------

Slots
~~~~~

Each track has four slots, kept in allocation order. A slot holds one pair's written copy in the SRAM, its tag, its
state and a lost flag.

========== =============================================================== ==============================================
State      Meaning                                                         Left when
========== =============================================================== ==============================================
free       holds nothing                                                   a wr_start takes it
writing    the written copy is arriving                                    the 480th byte is written (to written)
written    the copy is complete and waits for its readback                 a matching readback header (to reading)
reading    readback is arriving and being compared                         byte 479 is read (to decoding)
decoding   in the holding register, decoder queue, decoder or verdict      the verdict is issued (to replaying if replay
           former                                                          is set, else to free)
replaying  waiting for or sending its replay                               replay_last is accepted (to free)
========== =============================================================== ==============================================

A lane's ``wr_start`` takes the track's oldest free slot. If no slot is free, the pair is not stored and gets a lost
verdict without replay (lost, rewrite, no replay). Each track holds one such refused verdict while it waits for the
verdict link, and a further refused pair of that track in that time gets none. This happens only when the east link is
held not ready for a long time.

A readback header of track t whose tag matches a slot of t in state written starts readback of that slot, the oldest one
if two match. Every older slot of t still in state written is then lost and replayed, because its header was missed. A
header that matches no slot in state written, including one still writing, is dropped and counted (the partition's
``status_header_dropped`` pulse). An ``rd_start`` in the middle of a pair being read ends that pair as lost with replay,
and is then taken as a new header.

Two ageing rules make sure that a missed header or a broken readback never holds a slot.

* Not started. When a new pair of track t starts writing, every slot of t whose pair is the third earlier pair or older
  and is still written becomes lost, with replay.
* Stalled readback. When the written byte count of the pair now being written on track t reaches 360, every slot of t
  whose pair is the third earlier pair or older and is still reading becomes lost, with replay. The readback stream of
  that track then drops bytes until its next ``rd_start``. This frees a slot whose readback broke off mid-pair (clock
  running, valid low) well before the fourth later pair needs it.

A slot is freed once its verdict has been issued and, if replay is set, once its replay has been sent in full.

Read distance
~~~~~~~~~~~~~

Readback of a pair must start within 2.5 pair times of the start of its written copy, and after its written copy is
complete. Four slots support this distance. Take pair n of a track with its written header at time 0 and back-to-back
pairs, and count in pair times T.

============================================== ============ =============================================
Event                                          Time         Margin
============================================== ============ =============================================
written copy complete                          1 T          readback may start from here
latest readback header                         2.5 T        0.5 T before the not-started ageing at 3 T
last readback byte                             2.5 T + 480  about 120 bytes before the stalled ageing at
                                               bytes        3 T + 360 bytes
verdict and replay done, worst case            3.5 T + 310  about 1,130 cycles at 20 MHz before pair n + 4
                                               cycles       needs the slot at 4 T
============================================== ============ =============================================

The worst case for the verdict and replay is every pair failing with the four groups in step. Every 360 cycles one pair
of each group ends, and the four replays of about 66 cycles each leave within about 264 cycles. Adding the decoder and
the verdict pipeline gives about 310 cycles, against 0.5 T = 1,443 cycles at 20 MHz. At 8 MHz the margin in core cycles
is larger. Note that at the longest distance a readback has to keep pace with the written stream. If the read clock runs
slower, the pair is still reading when the stalled ageing comes and is lost with replay, so it is rewritten but never
lost without replay.

A held east link costs slots, not verdicts, as long as refused pairs can still leave. A backed-up block refuses at most
32 pairs a pair time (2,886 cycles at 20 MHz), and each refused pair needs one verdict cycle before its track's next
``wr_start``, since a track holds one refused verdict. A link ready in at least 100 of any 2,100 consecutive core cycles
gives about 137 ready cycles a pair time, and it also bounds each hold to 2,000 cycles. A bound on each hold alone is not
enough: 2,000 cycles low and one high, repeated, pass one verdict in 2,001 cycles, far fewer than the 32 refusals a pair
time, and no design with bounded storage keeps up with that.

Clock monitors
~~~~~~~~~~~~~~

Each partition has a monitor for its rd_clk and one for wr_clk. The monitor watches the FIFO write pointer, which counts
edges of the watched clock in Gray code, through two flops in core_clk. It measures the core cycles between changes of
the sampled count and keeps the longest of the last four intervals, L. The clock is stopped when the count has not
changed for floor(3L/2) core cycles. That limit is never above 32, and it is 32 while no interval is known, after a core
reset or a restart. The clock is running again after two further changes. Watching starts at the clock's first edge after
the core reset, so a clock that has not run since then reads as running.

For a clock of p core cycles per edge the sampled intervals lie within one cycle of p, so L is at most p + 1. One
missing edge gives a gap of at least 2p - 1, which exceeds floor(3(p + 1)/2) for every p above 5, and p is 6 to 15.

============ ==== ================ ==== ====== ============================
Clock        p    Intervals        L    Limit  One missing edge
============ ==== ================ ==== ====== ============================
20 MHz       6    5 to 7           7    10     gap 11 to 13, detected
8 MHz        15   14 to 16         16   24     gap 29 to 31, detected
============ ==== ================ ==== ====== ============================

A fixed limit of 32 would miss a stop of four edges at 20 MHz (24 cycles), and such a readback could be graded good. A
gap of one missing edge or more is always taken as a stop, and a period that grows by more than half may be. Either is
safe because the pairs in flight are rewritten.

Stops
~~~~~

A group is stopped while its rd_clk or wr_clk is stopped. Since wr_clk is shared, a wr_clk stop stops every group.

rd_clk stop or rd_rst_n
  Every pair of the group without a verdict that has started readback or is written is marked lost, exactly once, with
  replay. A pair still being written is marked lost too, but its written copy continues and completes, and its lost
  verdict and replay follow when the copy is complete. The readback stream of every track of the group drops bytes until
  the track's next ``rd_start``. The written stream is untouched.

wr_clk stop or wr_rst_n
  Every pair without a verdict is marked lost, exactly once. A pair whose written copy is complete is replayed. A pair
  whose written copy was cut gets a lost verdict without replay. Both streams of every track drop bytes until their next
  start marker, ``wr_start`` on the written stream and ``rd_start`` on the readback.

A pair already in the holding register, the decoder queue or the decoder keeps its place and leaves with the lost flag
set, so it still gets exactly one verdict. A pair whose verdict has been issued is not affected, and its replay
continues. Pairs written while the group is stopped follow the normal rules, so they are graded if their readback comes
after the restart and aged out if it does not.

Service resumes within 64 core cycles of the restarted clock's first edge. A header or ``wr_start`` that arrives 64
cycles after that edge is handled normally. At 8 MHz the monitor sees its two changes about 18 cycles after the first
edge.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Each reset can be asserted alone, in mid-traffic. No port accepts a transfer while the logic behind it is in reset.

=========== ===================== ============================================= ======================================
Reset       Domain                Effect                                        First transfer after the release
=========== ===================== ============================================= ======================================
core_rst_n  core_clk, both levels every core_clk register, the FIFO pointers    core flops release on the fourth
                                  on both sides and the clock monitors. Pairs   core_clk edge after the pin rises.
                                  in flight vanish without verdicts. AHB        West streams are taken from the
                                  register accesses get ERROR                   third edge of their clock after that
rd_rst_n{g} rd_clk{g}             resets no register. Readback entries written  the first byte after the release
                                  while it is low are discarded, and the
                                  group's pairs are lost as for an rd_clk stop
wr_rst_n    wr_clk, every group   resets no register. Written entries written   the first word after the release
                                  while it is low are discarded, and every
                                  group's pairs are lost as for a wr_clk stop
hresetn     hclk                  the AHB slave only. From release 1.4 a        an access whose address phase is on
                                  request already up keeps its word and is      the first hclk edge after the release
                                  carried out by the core
=========== ===================== ============================================= ======================================

The read channel, the write formatter and the AHB fabric release their resets synchronously on a rising edge of their
own clock, and assert them at any time. ``hresetn`` is the asynchronous reset of the AHB slave's flops, and its recovery
and removal are timed from the pin with the AHB input budget, so an access in the first cycle after the release is
accepted.

``rd_rst_n`` and ``wr_rst_n`` drive no asynchronous pin and no pointer enable. Each FIFO entry carries the level of its
stream's reset, sampled by the same edge as the data (the in_reset bit), and the core side discards every entry with
that bit set, which acts as a reset of the stream. We do it this way because a reset that asserts asynchronously near a
clock edge, used to reset or to hold a Gray pointer, can leave the pointer jumping by several bits, so the other side
reads stale entries and possibly a second header that takes a second slot. Sampled as data, a metastable reset is one
bit of one entry, and it settles before the entry is read at least two core cycles later. The pointers keep counting on
every edge, so they never jump. Only the first flagged entry marks the stream's pairs lost, so pairs written while a
reset is held follow the normal rules, as in a stop. A reset held while its clock is stopped writes no entries and needs
no path of its own, because the clock monitor already flushes the stream, and the first entry after the restart is
flagged. An earlier version also brought each group reset pin to core_clk through a synchronizer, but a bound of one core
period from a pin that already has 40% or 45% of a 50 ns stream period as input delay cannot be met, and the path adds
nothing, so it was removed.

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` comes from the chip's reset controller without a relation to core_clk. It asserts asynchronously and must
release in the same core_clk cycle at every core flop of all five level instances. The top passes it through a two-flop
reset synchronizer and one stage register, which feeds the four partitions and the top's own final stage. Each partition
registers it once more, in four copies kept from merging, one for each region, and buffers each copy to the asynchronous
resets of its flops. Every core flop therefore sees the same pipeline depth, and releases on the fourth core_clk edge
after the pin rises. Each last stage reaches its flops within one cycle, so recovery and removal are timed in a single
core_clk period at both corners. Every stage is itself reset asynchronously by the one before, so the assertion reaches
every core flop at once, whether core_clk runs or not.

The core reset reaches the rd_clk and wr_clk sides of the FIFOs through reset synchronizers in those domains, so both
pointers start equal. In test mode every reset synchronizer and stage passes the pin straight through, so that shifting
never resets a chain.

The slack of every reset source at both corners in the last full run follows.

.. include:: reset_timing.rst

Clocks and modes
----------------

All clocks are mutually asynchronous. The modes are ``func`` and ``shift``. In ``shift`` every clock pin is driven at
25 MHz (40 ns), and ``test_mode`` and ``scan_en`` are 1. In ``func`` both are 0.

============ ================= ================= =========== ============== ======================= ==========
Clock        Ports             Period (func)     Period      Insertion max  Split top + partition   Skew max
                                                 (shift)
============ ================= ================= =========== ============== ======================= ==========
core_clk     core_clk          8.333 ns          40 ns       5.1 ns         2.6 + 2.3 = 4.9 ns      0.8 ns
rd_clk{g}    rd_clk0 to 3      50 ns (8-20 MHz)  40 ns       2.7 ns         0.4 + 2.0 = 2.4 ns      0.5 ns
wr_clk       wr_clk            50 ns (8-20 MHz)  40 ns       4.6 ns         2.2 + 2.0 = 4.2 ns      0.5 ns
hclk         hclk              20 ns (50 MHz)    40 ns       2.0 ns         top only, planned       0.5 ns
============ ================= ================= =========== ============== ======================= ==========

The setup uncertainty is 0.25 ns and the hold uncertainty 0.05 ns, with 5% derates early and late on cells and nets.
Setup is checked at the slow corner and hold at the slow and fast corners. The west clocks are timed at their fastest
rate.

The split follows the floorplan. Each rd_clk pin lines up with its partition's pin, so the top needs only 0.4 ns. The
one wr_clk pin feeds all four partitions, whose wr_clk pins span 3.2 mm of height, and core_clk reaches the four partitions' east edges and
the top logic from the middle of the east edge, so both need more than 2 ns at the top. The top tree is balanced to the
partitions' clock pins using the latency that their timing views give.

Ports and budgets
-----------------

The port list and the meaning of every pin are in the interface specification. Budgets count from the mean clock arrival
at the port registers, because the chip balances its clock tree to the block's registers. Insertion therefore does not
eat into a budget. An east output must fit its register's clock-to-output and its output buffer and wire into
8.333 - 4.167 - 0.25 = 3.92 ns after the mean core_clk arrival, however long the tree is.

============================================= ========= ================ ================ ========================
Ports                                         Clock     Outside, max     Outside, min     Inside, less uncertainty
============================================= ========= ================ ================ ========================
rd_data, rd_valid, rd_start, rd_rst_n         rd_clk    40%, 20.0 ns in  0 (top)          29.75 ns
wr_data, wr_valid, wr_start, wr_rst_n         wr_clk    45%, 22.5 ns in  0 (top)          27.25 ns
AHB inputs and hresetn                        hclk      40%, 8.0 ns in   0                11.75 ns
AHB outputs (hrdata, hreadyout, hresp)        hclk      45%, 9.0 ns out  0                10.75 ns
verdict and replay links, both directions     core_clk  50%, 4.167 ns    0                3.92 ns
partition core_clk ports, both directions     core_clk  75%, 6.25 ns     0                1.83 ns in the partition
============================================= ========= ================ ================ ========================

Inside the top every core_clk port between the levels is registered on both sides. The partition keeps 25% of the
period for its side of such a path, and the top has the other 75% less uncertainty, 6.0 ns.

The sources of the west inputs launch on the clock as it is at our pin, while the capture flops sit down the trees. In
the first layout, the built rd_clk reached the partition's flops 1.02 to 1.14 ns after the top's pin and wr_clk 1.80 to
1.94 ns after it, at the slow corner (make_signoff_1). For hold we take the data as changing when the clock is at the
pin, so the partition constraints give the west inputs a minimum input delay of minus the built insertion and 0.26 ns of
margin, -1.4 ns for the readback and -2.2 ns for the written stream. The partition flow builds the delay next to the west
pins, and the flat timing checks hold across both levels at both corners. The margin covers the change of the trees on
the new outline. These two figures, not the insertion budgets in the clock table, bound the west clocks' insertion from
the top's pin. The chip must keep two things true for this to hold: the data at the west pins must not change before the
clock edge reaches our pin (a minimum input delay of 0 at the pin), and the block's insertion from the pin must stay
under 1.4 ns (rd_clk) and 2.2 ns (wr_clk), which is ours to keep. For setup the budget from the mean arrival is the
pessimistic case, and it is generous on a 50 ns period.

Clock-domain crossings
----------------------

Every crossing has a synchronizer behind a wrapper or is held stable while a synchronized signal announces it. Each is
bounded by ``set_max_delay -ignore_clock_latency`` of one core_clk period (8.333 ns) with a hold false path, never by
clock groups. The bound keeps the skew between the bits of a Gray pointer below one period of the reading clock, so a
sample is never more than one count off. It also settles every FIFO entry and held word before it is used, because that
happens at least one full core_clk period after the first synchronizer flop can have captured the signal that announces
it.

======================================================== ===================== =====================================
Crossing                                                 From, to              Synchronization
======================================================== ===================== =====================================
readback FIFO write pointer (Gray), clock monitor input  rd_clk{g}, core_clk   two flops per bit
readback FIFO entries                                    rd_clk{g}, core_clk   read only after the pointer shows them
written FIFO write pointer (Gray), clock monitor input   wr_clk, core_clk      two flops per bit
written FIFO entries                                     wr_clk, core_clk      read only after the pointer shows them
core reset to the FIFO write sides                       core_clk, rd_clk and  reset synchronizer (reset_sync)
                                                         wr_clk
core_rst_n pin                                           pin, core_clk         reset synchronizer at the top
AHB request                                              hclk, core_clk        two flops (sync_cell)
AHB acknowledge                                          core_clk, hclk        two flops (sync_cell)
core reset state to the AHB slave                        core_clk, hclk        two flops (sync_cell)
AHB address, control and write data                      hclk, core_clk        held while the request is high,
                                                                               through hresetn too (release 1.4)
AHB read data and response                               core_clk, hclk        held while the acknowledge is high,
                                                                               through the core reset too (release
                                                                               1.4)
======================================================== ===================== =====================================

The in_reset bit is not a crossing. It is sampled in its own stream's domain, with the data and the same input budget.

Floorplan
---------

The outline is set by two requirements. The routed partition must fill 54% of its placeable area (the core less the
SRAMs and their hard halos) within one point, and the top, four partitions stacked with the east strip, must be about
two wide by three tall (width over height between 0.6 and 0.75). The first layout missed both: its partition was 1,972.8
um by 1,205.8 um and routed at 59.05%, and its top was 2,498 um by 4,899 um (0.51). Both were corrected at RTL freeze,
and the outline is fixed in the limits as goals: at most 2.59 mm2 for the partition, and at most 12.8 mm2 with an aspect
of 0.6 to 0.75 for the top.

Partition
~~~~~~~~~

The partition's four SRAMs are 784.48 um by 191.34 um each, with all signal pins on one long edge. They stand in two
rows of two, pushed to the east edge and flush with the north and south edges, which takes 1,569 um of the width. The
north row has its pin edge facing south and the south row is mirrored, so both pin edges face the central band. Each
SRAM has a hard halo of 15 um along its pin edge and 5 um elsewhere, and a soft placement blockage 25 um deep in front of
the pin edge. West of the SRAMs the logic has the full height of the core. The FIFOs, the clock monitors, the rd_clk and
wr_clk logic and the hold delay of the west inputs sit next to the west pins, and the track units, the decoder and the
verdict former fill the rest of the west area and the central band, with the replay reader near the east edge. The SRAMs
block Metal1 to Metal4, so the syndrome and Chien XOR trees are kept away from the pin edges by the soft blockages.

The area comes from the routed netlist of the first layout. It had 995,084 um2 of standard cells (hold buffers, the
clock tree, ECO cells and antenna diodes included, fill left out) on a synthesized netlist of 760,979 um2, counting each
flop as its scan twin, so routing added 31%. Hold buffers were 6.9% of it (4,220 cells), and half of those (2,136)
delayed the west inputs for the whole insertion budget. The west inputs' minimum delays now follow the built trees
(below), which we expect to remove about 1,000 of them, so scripts/size_floorplan.py allows 29% for routing.

=================================================== ==================
Partition area                                      um2
=================================================== ==================
synthesized cells, flops as scan flops              760,979
routed estimate, +29%                               981,663
placeable area at 54%                               1,817,895
four SRAMs with their hard halos, 794.5 x 206.3     655,732
core needed                                         2,473,627
=================================================== ==================

The width is chosen for the top's aspect. Four partitions of width W and height H stack to 4H + 60 um, and the top is
W + 420 um wide (the west strip, a channel and the east strip below). With W x H fixed by the area, an aspect of about
two to three gives W of about 2,400 um. The core is then 2,391.36 um wide and 1,035.72 um (274 rows) tall, and the die
2,400.00 um by 1,050.84 um (2.522 mm2). The rows keep 807 um west of the SRAMs and a central band of 1,035.72 - 2 x 191.34
= 653 um between them.

The partition has 157 west pins, the readback on the upper half and the written stream on the lower half, one every 6.3
um. Its 132 east pins (configuration and status at the north, then core_clk and core_rst_n, the verdict and replay links)
lie in the central band, between the SRAM rows, one every 4.6 um. The 8 test pins are on the south edge under the west
area. Every input pin has an antenna diode beside it inside the partition, so a gate behind the pin is protected
however the top's wire reaches it.

Top
~~~

The four partitions stack on the west edge, group 0 at the north, with 20 um plain channels between them, so they take
4 x 1,050.84 + 3 x 20 = 4,263 um of the height. A 30 um strip along the west edge holds the top's input buffers and the
wr_clk and rd_clk trunks. East of a 20 um channel, the east strip holds the top logic: the AHB slave and register file
at the north under the AHB pins, and the arbiters at mid height beside the east link pins and core_clk. The two log
SRAMs (416.64 um by 118.78 um) are turned a quarter, so that their pins face west into the strip, and stand one above the
other against the east edge just above the east pins. No net then has to cross an SRAM, whose Metal4 supply pins and
straps leave no track over it.

The east strip is sized for what it carries. Its own cells need about 150 um of width at 54% over the full height (a
routed estimate of 264,673 um2 from the synthesized top), but beside the log SRAMs it must also pass the links and
configuration nets of the groups that lie beyond them, about 270 nets, which at about three vertical tracks per micron on
Metal2, Metal4 and TopMetal1, kept half free, take some 180 um. The strip is therefore the turned SRAM with its halos
(169 um) and a 200 um lane, 369 um wide. In the first layout it was 467 um, sized for an SRAM that was not turned, and the
top's cells filled 12% of it.

The width adds up to 30 + 2,400 + 20 + 369 = 2,819 um and the core margin, so the die is 2,827.68 um by 4,278.96 um
(12.10 mm2, width over height 0.661).

========= ================================================================= ======
Side      Top pins                                                          Count
========= ================================================================= ======
west      readback and written stream of each group, lined up with its       622
          partition's west pins, and wr_clk and wr_rst_n near mid height
east      core_clk, core_rst_n, verdict and replay links, at mid height      108
north     AHB-Lite, over the east strip                                      88
south     test_mode, scan_en, scan_in, scan_out                              30
========= ================================================================= ======

Power
-----

Each level has its own grid on the supply nets VDD and VSS.

============ ==========================================================================================================
Level        Grid
============ ==========================================================================================================
head_group   Metal1 rails, Metal5 straps across each SRAM to its Metal4 supply pins, TopMetal1 straps that are the
             partition's supply pins
verifier     Metal1 rails and TopMetal1 straps in its own area, TopMetal1 straps every 15 um across the two turned log
             SRAMs, TopMetal2 straps
             that carry the chip's grid and connect to the partitions' TopMetal1 straps
============ ==========================================================================================================

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run vertically on Metal4 over the full height of each macro. TopMetal1
is vertical too and would never cross them, so horizontal Metal5 straps across each macro join them to the TopMetal1
straps. Signals route on Metal2 to Metal5 in the partition and on Metal2 to TopMetal1 at the top.

The static drop is limited to 3% on each rail in all. A cell in a partition sees the top's drop to the partition's pins
plus the partition's own drop, so the budget is shared out as 2% in the partition, from its TopMetal1 pins, and 1% in
the top, from its TopMetal2 straps. Both are checked at the power of the workload run.

Scan
----

Every flop is a scan flop, and each chain stays in one clock domain, so no lockup latch is needed. The flow swaps in the
scan flops before the power grid and stitches the chains by location after global placement. A chain never ends on a
synchronizer's first stage.

======== ============================ ====================
Chains   Level                        Clock
======== ============================ ====================
0        verifier                     core_clk
1        verifier                     hclk
2 + 3g   head_group g                 core_clk
3 + 3g   head_group g                 rd_clk{g}
4 + 3g   head_group g                 wr_clk
======== ============================ ====================

In ``shift`` the reset synchronizers and reset stages pass their pin straight through, and the clock gates are enabled
by ``scan_en``, so every flop shifts. The rd_clk and wr_clk chains of a partition hold the FIFOs and their pointers,
about 650 and 600 flops, and the core_clk chains hold the rest. The chain lengths will be recorded once the chains are
stitched.

Verification
------------

The specification and the reference model come before the RTL. The slot, verdict and replay protocol is model-checked
before its RTL is written. Results are recorded in runs/ and the README, each with the run that gave it.

Models
~~~~~~

============================= ===================================================================================
Model                         What it checks
============================= ===================================================================================
Murphi slot_messages          the messages between the written stream, readback stream, slot manager, decoder
                              path, verdict former and replay reader, at two tracks of two slots with a small tag
                              set, with missed, misread and repeated headers, mid-pair starts, stalled readback,
                              stops, resets and a held east link. A message that a state does not expect is an
                              error. It checks one verdict per written pair, one replay carrying its own pair's
                              data for each replay bit, the order of verdicts and replays, one owner per slot, no
                              replay of a freed slot under an old tag, and no deadlock
Murphi slot_pipeline          the slot manager and decoder queue cycle by cycle, with the holding registers, the
                              queue, a decoder shortened to two cycles, the verdict former's skid and the replay
                              reader, and only the stalls and bypasses stated here. It adds that a pair in the
                              decoder path when a stop hits leaves lost with one verdict, and that no holding
                              register is overrun
Python reference model        the field, encoding, syndromes, Berlekamp-Massey and Chien search, the compare and
                              grading of a pair with its verdict fields, and the slot rules of one track driven by
                              event lists. It writes the bench's case file of 136 pairs (clean, within correction,
                              decode failures and miscorrections), and its self-test checks the code, re-grades
                              the case file and runs the slot rules on short event sequences
============================= ===================================================================================

``make model`` runs the Murphi models outside CI. Each must finish in five minutes, and what a reduced model leaves out
is stated with it. Data values, SRAM arbitration and the clock monitors' timing are left out of both, where a stop is
one event. Each counterexample becomes a bench case. Both models pass (slot_messages 8,542,421 states in 173 s,
slot_pipeline 815,631 states in 138 s, four threads). The cycle model is cut down to one tag and to a whole written copy
in the cycle of its ``wr_start``, so it leaves out misread and dropped headers, the stalled-readback ageing and pairs cut
while writing, which the message model covers. Deadlock is checked by draining every reachable state with streams
running, links ready and no new pairs, which is weaker than general liveness.

The models settled these points, which the rules above include:

* A ``wr_start`` in the middle of a pair being written cuts that copy. The pair is lost without replay, and a new pair
  starts.
* A group reset acts in stream order, after every entry written before it, because it travels in band with the data.
* Each track holds one refused verdict, so exactly one verdict per pair needs each east link ready in at least 100 of
  any 2,100 consecutive core cycles (Read distance). Held longer, a second refused pair of a track could go without a
  verdict (model counterexample 3).
* A verdict counts as issued once it is in the verdict former's output register or skid, and a stop leaves it alone.
* Lost verdicts may leave in any order against graded ones. Graded verdicts leave in decoder-queue order, and each
  group's replays in the order of its verdicts.
* Every ``wr_start`` counts toward ageing, refused ones included.

Bench runs
~~~~~~~~~~

The self-checking top-level testbench is written from this specification and the interface specification, independently
of the RTL. Every run checks that each written pair gets exactly one verdict, that undisturbed pairs match
the reference grade and threshold, and that a replay carries the pair's exact written bytes, after its verdict, in 60
words with ``replay_last`` on the last.

============ ===========================================================================================================
Run          What it checks
============ ===========================================================================================================
workload     all four groups with staggered tracks and readback about one pair time behind. It measures the longest
             contention-free latency and, with each group's eight tracks ending together in turn, the grade interval of
             every group, and prints
             ``FIGURE verdict_latency_cycles``, ``FIGURE grade_interval_cycles`` and ``FIGURE chien_positions``. Pairs
             that end on one edge must be graded lower track first. It also gives the activity for power
errors       errors within and beyond correction and miscorrections, thresholds 0 to 7 set over AHB, rewrite flags.
             Then, at thresholds 4 to 7, pairs with a codeword at full correction beside pairs of at most two
             corrections a codeword, and for count0, count1 and both at 3 a refused pair, three pairs cut by the next
             header and pairs cut by a wr_clk stop whose lost verdicts are formed while the decoder still shows the
             last such grade. None of these may take a replay from it
headers      missed, misread and repeated headers, a header matching a pair still being written, a mid-pair rd_start,
             the dropped-header counter
distance     readback 2.5 pair times behind in all four groups with every pair failing, seven pairs a track in three
             groups so that every slot is taken again. No pair is refused a slot and every pair is replayed
resets       each reset alone in mid-traffic, and a transfer or access in the first cycle after each reset ends
ahb          register reads and writes, counter clearing, the count log against the verdicts seen, unsupported sizes,
             unmapped offsets, and a core reset during a waiting access
stop_rd      each rd_clk stopped mid-pair in either phase, alone, short stops of one to five missing edges at 20 and
             8 MHz, long stops, a stop while a pair of the group is being written and one with rd_rst_n held across
             the restart. Service resumes within 64 cycles
stop_wr      wr_clk stopped mid-pair in either phase, for one to five missing edges at 20 and 8 MHz and for long
             stops, one of them coming back at the other rate. Cut copies get no replay and complete copies get one
stop_all     every rd_clk and wr_clk stopped together, and one rd_clk stopped for more than three pair times while
             writing goes on, so ageing frees the slots
east_hold    verdict_ready and replay_ready held low for less than 2,000 cycles, then released, and the replays of one
             track split around a stop. Nothing is lost or duplicated
stall        a track's readback breaks off mid-pair with its clock running. The pair is lost with replay, and later pairs
             of the track are still stored
slot_reuse   three pairs of one track, in slots 2, 0 and 1, lost with replay in that order by readback headers a few
             bytes apart, with the replay link held twice and for less than 2,000 cycles in all. A new pair of the
             track starts after the first replay and must take the freed slot, so the replays still waiting keep their
             tags and bytes
============ ===========================================================================================================

The three stop runs print a ``CASE`` line for each stop and ``FIGURE resume_cycles_max``, and the stop-restart results
document tabulates them.

Sign-off and own scripts
~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command checks each level: the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, setup, hold, recovery and removal in both modes at the slow and fast corners with extracted
parasitics, port budgets and skew at the port registers, electrical rules, placement, routing, antennas, the power grid,
static IR drop, DRC and LVS. The limits are the specification's, one file per level. The project's own scripts add a
scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, and a check in CI that holds the placed partition and the flow's settings to
this floorplan and scan plan. The goals on the grade interval and the latency are judged from the workload run's
figures.

Release 1.1: unwritten LOG entries
----------------------------------

Release 1.0 returns the SRAM's uninitialized word for a LOG entry that has not been written since the core reset,
which a chip-level simulation sees as an unknown on ``hrdata``. Release 1.1 returns 0 for such an entry (the register
table and the count log paragraph of the interface specification). It is made as an ECO on release 1.0's signed-off
top, so that release 1.0's RTL, bench and flow stay as they are and still rebuild its databases. The RTL and bench
changes are patches in ``eco/`` that make applies to a copy under ``build/eco1``. The partition does not change, so its
release 1.0 sign-off and views stand.

Function
~~~~~~~~

The count log gets two registers. ``wrapped_q`` is set when the log pointer first wraps from 511 to 0 and is cleared
only by the core reset. ``unwritten_q`` takes the compare result in the cycle in which a LOG read goes to the SRAM and
holds it until the register file takes the data two cycles later. The compare is ``!wrapped_q && entry >= pointer``
on the pointer of that cycle, which already counts a log write that the read had to wait for. So a verdict logged in
the cycle of the read's request is returned, as "Where requests meet" promises, and one logged in the cycle after the
read went to the SRAM is not. The read data is cleared on the count log's leg of the register file's read
multiplexer, after the bank select. The path from the AHB slave's address through the register decode into the
read-data flops, the top's worst setup path in release 1.0 (+0.210 ns at slow, flat timing), gains no gate.

Note that the log SRAM's read data is registered beside the macro (the SRAM wrapper), so the leg into the read-data
flops starts at those registers and has most of the period to spare. The SRAM's own read path ends at the wrapper's
registers and is not touched.

Patch
~~~~~

No tool computes a functional patch, and copying the read-data flops' fan-in cones from a new netlist would replace
the whole read multiplexer. The patch therefore adds only new cells to release 1.0's final top and removes or moves
none (``eco/log_read_edits.tcl``). It finds its anchors by register name and checks the structure that synthesis made
at each bank select before it touches it.

============================ ===== ==================================================================================
Cells                        Count Function
============================ ===== ==================================================================================
sg13g2_dfrbpq_1              2     ``wrapped_q`` and ``unwritten_q``, on the count log's own core_clk leaf and reset
sg13g2_inv_1, sg13g2_a21o_1  2     wrap set: the pointer's top bit high and its next state low, so the pointer wraps
sg13g2_nand2b_1              1     bit 0 of the compare, entry[0] or not pointer[0]
sg13g2_xor2_1, sg13g2_mux2_1 16    bits 1 to 8 of a ripple compare, the entry bit where the bits differ, else the
                                   lower bits' result
sg13g2_nor2b_1               1     not wrapped and entry at or above the pointer
sg13g2_mux2_1                1     hold of the compare, loaded when the read goes to the SRAM
sg13g2_or2_1                 32    clearing gates on the inverted word after each bit's bank select
sg13g2_buf_4                 4     ``unwritten_q`` to the 32 clearing gates, eight each
sg13g2_buf_1                 9     the entry bits, each beside the scan input that its address register drives
Total                        68
============================ ===== ==================================================================================

The entry bits are the AHB slave's address registers, whose nets start the top's worst setup path. A load and a wire
added to those nets cost that path 53 ps in a first try. So the scan input that each address register drives (the
SCD pin of the next flop of its chain) moves behind a new buffer placed beside that pin, and the compare reads the
buffer's net. The address nets keep
their loads and nearly their wires, and only the shift path gains a buffer.

The patch changes the pins of 122 nets. The new cells other than the clearing gates drive 36 new nets. The o21ai of
each bank select drives a new net into its clearing gate (32), and the gate drives the o21ai's old net, whose driver so
changes (32). The other 22 are nets of release 1.0 that gain or change a load: nine entry bits, nine pointer bits, the pointer's top bit's next state, the read-go net,
one clock leaf and one reset net. Each new load on a pointer bit goes on the net of its buffer tree with the fewest
loads, so that no net exceeds the kit's fanout of 8. The detailed router also moves wires of neighbouring nets, which
the partition's timing ECO showed at 1.65 nets rerouted for each net destroyed (1,132 for 687). So the ECO's goals on
sign-off's frozen check are 68 cells added, none removed, resized or moved, and at most 250 nets rerouted (122 times
1.65, rounded up). The two new registers are on no scan chain.
