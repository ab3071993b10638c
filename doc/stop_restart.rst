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

The table below is from the RTL. Sign-off's gatesim check runs the same bench on the synthesized and final netlists,
but no such run of this bench is named yet, so the netlist column reads "not run". It is filled by the same script from
the logs of a named gate-level run.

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
