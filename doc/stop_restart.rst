Stop-restart results
====================

A read channel stops its rd_clk in either phase when it loses lock or the tape stops, and restarts it without notice.
The write formatter stops wr_clk during a backhitch. Each partition watches both clocks through the Gray write pointers
of its FIFOs, as the specification's "Clock monitors" section describes. Once a monitor sees its clock stopped, every
pair of the group without a verdict is marked lost and flagged for rewrite, and the stream drops bytes up to its next
start marker. Service must resume within 64 core cycles of the restarted clock's first edge, and the groups whose
clocks keep running must go on grading as the reference model does.

How the bench runs a stop
-------------------------

The stop runs of the testbench (``stop_rd``, ``stop_wr`` and ``stop_all``) stop a clock after an edge that leaves no
header or last byte due on the next one, and only while a pair of the stopped group is in flight. The clock is held
high or low for one to five missing edges or for a long stop, and in one case ``rd_rst_n1`` is asserted while the clock
is held and released after the restart. ``stop_wr`` also brings wr_clk back at 8 MHz after a long stop, stops it for one
to five edges there and returns it to 20 MHz. The reference model marks the pairs that each stop hits, and every
verdict and replay is checked against it as in every other run.

We time the restart with probes, one on every edge of the restarted clock from the restart edge itself up to the first
edge at least 64 core cycles later, which makes 12 probes at 20 MHz and 6 at 8 MHz. The first probe is put on the pins
while the clock is held.

* A readback probe is a header whose tag no pair carries. When the partition takes it, it is dropped and counted in
  DROPPED_HEADERS{g}, which the bench reads before and after the probes.
* A written probe is a ``wr_start`` on track 0 of group k mod 4 on edge k. Each one cuts the one before on its track,
  so it gets a lost verdict without replay, and the last one of each group starts a pair that is read back and graded.
* With ``rd_rst_n`` held across the restart, the probes start on the first edge after the release, and every one of
  them must be taken.

The resume time of a case is the delay from the restart edge, or the release, to the first probe from which every later
probe was handled. It is measured in core cycles and can only take the times of the clock's edges, multiples of 6 cycles
at 20 MHz and 15 at 8 MHz. Note that the dropped-header count tells how many readback probes were taken but not which.
The bench takes the missing ones to be the first, because once the stop has flushed the stream only a further stop can
drop a header, and CLOCK_STOPS{g} would count it. A probe that is taken and then flushed by a stop seen late still counts
as handled, both as a readback probe and as a written probe that the next one cuts anyway.

Each case prints one line in the log, shown here wrapped::

  CASE stop_rd 3 clocks=rd_clk1 mhz=20 phase=low kind=after_last hold_ns=50 missing_edges=1 in_flight=17 reading=7
  flagged=17 cut=0 graded_before_seen=0 running=34 running_graded=16 running_lost=18 running_aged=0 running_wrong=0
  resume_cycles=0 bound=64 probes=rd1:12/12 result=pass

The counts are these.

================== ==================================================================================================
Field              Meaning
================== ==================================================================================================
in_flight          pairs of the stopped groups that the model would have graded when the clock stopped, less those
                   graded before the stop was seen
reading            of these, the pairs whose readback had started and not ended
flagged            of these, the verdicts with ``lost`` and ``rewrite`` set, which must be all of them
cut                of these, lost verdicts without replay (a written copy cut by a wr_clk stop)
graded_before_seen pairs read in full before the stop and graded before the monitor saw it, which the specification
                   allows
running            pairs of the groups that kept running, in flight when the clock stopped
running_graded     of these, the pairs graded as the model grades them
running_lost       of these, the pairs lost because a later stop or reset of their own group hit them
running_aged       of these, the pairs lost with no stop of their own group
running_wrong      verdicts of the case, in either kind of group, that are missing or not the model's; must be 0
resume_cycles      the resume time, at most 64
================== ==================================================================================================

A case fails, and the run ends with BENCH FAIL, when a pair in flight gets no verdict or one without ``rewrite``, when a
verdict of the case is not the model's, when the case has no pair in flight, when the probes were not all seen, or when
the resume time is over 64 cycles. Each run also prints ``FIGURE resume_cycles_max`` with the longest resume time of its
cases. Sign-off records it as ``bench_resume_cycles_max``, from ``stop_rd`` as the first run that prints it, and as
``bench_max_resume_cycles_max`` over the three runs.

Results
-------

The RTL column of the table below is from the top's sign-off run verifier_signoff_5 (make_signoff_4). Sign-off's gatesim check runs
the same bench on the synthesized and final netlists, from three random starts and from all ones, and the netlist
column gives the eight gate-level runs of that same sign-off run, on the top's netlists with the four partitions'
netlists in them. The partition's own gatesim check runs the bench with the partition's netlists inside the top's RTL,
and it passed in hg_signoff_7 as it had in hg_signoff_6 and gatesim_hg_2 (all 280 case lines, each resume figure 0 cycles).

.. include:: stop_restart_cases.rst

Every case resumed on the restart edge itself, so each figure is 0 cycles. In every case each pair in flight in the
stopped groups got exactly one verdict, lost and flagged for rewrite, and every pair of the running groups got the
model's verdict. The short stops at 8 MHz hit few pairs (one in most of them, written and not yet read), because a slow
group starts a pair on each track only once every 61 us. The long and last-byte stops cut readback in progress.

Check of the bound
------------------

The bound was seen to fail once, in a scratch copy of the project that was not committed (run stop_fault_1). There each
partition ignored both streams while its clock monitor showed the clock stopped, and the monitor needed twelve edges
after a restart instead of two to see the clock running. All three stop runs then ended with BENCH FAIL, every case over
the bound. From ``stop_rd`` and ``stop_all``::

  MISMATCH 164991.300 ns: no probe header of group 2 is counted up to 75 cycles after the restart
  CASE stop_rd 0 ... resume_cycles=66 bound=64 probes=rd1:1/12 result=FAIL
  CASE stop_rd 2 ... resume_cycles=76 bound=64 probes=rd2:0/6 result=FAIL
  MISMATCH 199141.300 ns: stop case 0: service resumes 66 cycles after the restart, more than 64
  FIGURE resume_cycles_max 76

========= ======================= =======================
Run       resume_cycles_max (RTL) resume_cycles_max (fault)
========= ======================= =======================
stop_rd   0                       76
stop_wr   0                       76
stop_all  0                       66
========= ======================= =======================

Resets
------

Each reset of the design is applied alone, in mid-traffic, by the ``resets`` run, and some again by ``ahb`` and
``stop_rd``. Every run also starts with all of them asserted together, which tests none of them alone. The run names
below are those of design.json, and the recovery and removal timing of the same resets is in the reset timing table
of the specification.

=============== =================== ========================================================================================
Reset           Runs                What is checked
=============== =================== ========================================================================================
``core_rst_n``  resets, ahb         Asserted in mid-traffic. Pairs in flight get no verdict, the east links offer nothing
                                    while the core is in reset, and every counter restarts from 0. A readback header in each
                                    group and a ``wr_start`` in each group while it is low are not counted and take no
                                    slot. After the release the second edge of each west clock is still ignored and the
                                    third is taken, checked with probe headers and a written pair that starts there. Register
                                    accesses get ERROR with their address phase in reset, and when the reset asserts while
                                    one waits (``ahb``). An access right after the release may get ERROR without effect, and
                                    one from ten hclk cycles after it is carried out. In ``resets`` it is also asserted
                                    while wr_clk and rd_clk1 are stopped with entries in the FIFOs.
``rd_rst_n{g}`` resets              Asserted in each group in turn in mid-traffic. The group's pairs in flight are lost as
                                    for a stop, a readback header while it is low is not counted, and a header on the first
                                    edge after the release is counted (DROPPED_HEADERS{g} exact).
``rd_rst_n1``   stop_rd             Asserted while rd_clk1 is stopped and released after the restart. Every probe header
                                    from the first edge after the release is counted, and the pairs in flight are flagged.
``wr_rst_n``    resets              Asserted in mid-traffic. Every group's pairs in flight are lost, those cut without
                                    replay. A ``wr_start`` in each group while it is low takes no slot, and new pairs from
                                    the first edge after the release are graded.
``hresetn``     resets              Asserted while a register read waits. The slave shows ``hreadyout`` high and OKAY on
                                    every hclk edge while it is low, a write driven then does not land, and an access on
                                    the first hclk edge after the release is carried out. THRESHOLD0, a core register, keeps
                                    its value.
=============== =================== ========================================================================================

No port accepts a transfer while the logic behind it is in reset. The bench checks this at every port, in every run
where the reset occurs: the east links in every core_clk cycle of a core reset, every register access whose address
phase falls in a core reset, the AHB slave in every hclk cycle of ``hresetn``, and the west streams through the model,
which counts no header and starts no pair for an edge taken in reset, so that a header or slot the design took anyway
shows as a counter or verdict mismatch.

Each of these checks was seen to fail on a scratch copy of the project with a planted fault, which was not committed
(run reset_fault_1, ``resets`` and ``ahb`` on the RTL with the fault).

================================================================= ========================================================
Planted fault                                                     What the bench reported
================================================================= ========================================================
the AHB slave answers OKAY to an access in core reset             ``access to 000 with its address phase in core reset
                                                                  gets OKAY`` (resets), the same for 004 (ahb)
the partition takes readback and written entries flagged in_reset ``DROPPED_HEADERS after the readback resets`` reads 3
                                                                  where 1 is due, in every group, and five verdicts for
                                                                  no written pair
``hreadyout`` low in the AHB slave's reset                        ``AHB slave not idle (hreadyout high, OKAY) while
                                                                  hresetn is low``, 40 times
================================================================= ========================================================
