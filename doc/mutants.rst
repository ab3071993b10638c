Mutant survivors
================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at each level, and the
testbench must catch 26 and 14 of them. The partition is tested by the top's bench, with the mutant in all four copies,
and the top draws its own mutants from every instance. A mutant that survives is answered by a test that catches it,
or by the reason why no input at the ports can tell it apart. The RTL is never changed for a mutant. The draw comes
from the RTL, so a mutant keeps its number while the bench changes.

Runs
----

Each run is ``signoff run signoff/head_group.toml --only mutants --out build/signoff_mutants_hg``, or the same with
signoff/verifier.toml and build/signoff_mutants_top (build/signoff_mutants_top_4 and build/signoff_mutants_hg_4 for the
last two), on the RTL of this branch.

============= ========= ========================================= ======== ======== =======================
Run           Level     Bench                                     All      Control  Survivors
============= ========= ========================================= ======== ======== =======================
mutants_hg_1  partition as the stop-restart work began            29 of 30 15 of 20 12; 91, 94, 97, 99, 103
mutants_top_1 top       stop-restart cases (3d1ee7f)              29 of 30 17 of 20 24; 90, 97, 98
mutants_hg_2  partition reset checks (b82c03b)                    29 of 30 16 of 20 12; 91, 97, 99, 103
mutants_hg_3  partition decoder-queue order, seven-pair distance  29 of 30 18 of 20 12; 97, 103
mutants_top_3 top       decoder-queue order, seven-pair distance  29 of 30 18 of 20 24; 90, 97
mutants_top_4 top       slot_reuse run added                      29 of 30 19 of 20 24; 90
mutants_hg_4  partition slot_reuse run added                      29 of 30 18 of 20 12; 97, 103
============= ========= ========================================= ======== ======== =======================

Both levels meet the bars in every run. A top run on b82c03b stopped before it wrote its report and is not counted.
The five survivors left (partition 12, 97 and 103, top 24 and 90) cannot be told apart at the ports. The partition's
run list took slot_reuse as well (mutants_hg_4), which left its survivors as they were.

Survivors
---------

========= ====== ======================================================= ================================================
Level     Mutant Change                                                  Outcome
========= ====== ======================================================= ================================================
partition 12     sync_cell.sv:14, the second stage of the read FIFO's    No input tells it apart in functional mode.
                 synchronizer for Gray bit 2 is never reset              Both stages share the core reset, which releases
                                                                         on the fourth core_clk edge after the pin rises,
                                                                         so the first stage holds 0 for at least three
                                                                         edges and the second is 0 at the release, as
                                                                         with its reset. Only with test_mode high, where
                                                                         the pin passes straight through, and core_clk
                                                                         stopped across the reset could the stale bit
                                                                         show. The functional bench holds test_mode low.
partition 91     track_unit.sv:102, ``consume`` inverted in the early    Caught (mutants_hg_3, by ahb). A pair of track 0
                 end of a pair, track 0                                  completes one cycle late, so when all tracks of
                                                                         a group end on one edge it is graded after the
                                                                         others. The bench now checks that such pairs
                                                                         are graded lower track first.
partition 94     slot_manager.sv:158, one slot's lost flag is not        Caught since 3d1ee7f (mutants_hg_2, by stop_rd).
                 cleared when the slot is taken again                    A later pair in that slot is lost.
partition 97     track_unit.sv:171, codeword 0's recorded positions of   No input tells it apart. An odd byte's position
                 track 5 also take odd bytes                             goes only into the slot at codeword 0's current
                                                                         differ count, and the next even difference
                                                                         writes that slot again before counting it. The
                                                                         Chien lane reads only the slots below the differ
                                                                         count, so the slots that can differ are never
                                                                         read.
partition 99     track_unit.sv:102, ``compare_index == 479`` stuck at 0, Caught as 91 (mutants_hg_3, by ahb).
                 track 5
partition 103    track_unit.sv:174, track 0 writes codeword 0's slot 1   No input tells it apart. Slot 1 then holds the
                 at every difference but the second                      first differing position for two differences and
                                                                         the third for three, so every slot below the
                                                                         differ count still holds a differing byte. With
                                                                         at most three differences a decoded codeword's
                                                                         roots are exactly the differing bytes, because
                                                                         the code corrects three, so each such slot
                                                                         matches a root either way. Four or more
                                                                         saturate the count, which never equals the
                                                                         degree.
top       24     count_log.sv:43, ``read_conflict`` stuck at 0 in        No input tells it apart at the specified clocks.
                 ``read_go``                                             A log read that meets a log write to its own
                                                                         SRAM goes anyway, the write wins, and the
                                                                         register file takes a wrong word. The read is
                                                                         still retried in the next cycle, and its word
                                                                         replaces the wrong one a core cycle later. The
                                                                         AHB slave takes read data two hclk edges after
                                                                         the acknowledge rises, at least 40 ns later, so
                                                                         it always gets the retried word.
top       90     track_unit.sv:185, ``differ`` of group 2's track 5 is   No input tells it apart. ``begin_pair`` clears
                 never reset                                             it, and it reaches the recorded positions and
                                                                         the holding register only through ``consume``
                                                                         and ``complete``, which need a pair begun since
                                                                         the reset.
top       97     slot_manager.sv:224, group 2, track 4: the end of any   Caught (mutants_top_4, by slot_reuse). It shows
                 replay of the track frees slot 1 while slot 1 waits     only when a new pair takes slot 1 while slot 0
                 to replay                                               is busy and the pair in slot 1 still waits to
                                                                         replay. Graded verdicts of one track come a pair
                                                                         time apart, longer than the link may be held,
                                                                         but lost ones need not. Pairs 2, 3 and 4 of the
                                                                         track sit in slots 2, 0 and 1, and readback
                                                                         headers nine bytes apart end each of them in
                                                                         turn, so their lost verdicts leave in that
                                                                         order. Every readback starts after its copy is
                                                                         complete and at most 2.2 pair times behind. The
                                                                         replay link is held until pair 4's verdict has
                                                                         left and again from the end of pair 2's replay,
                                                                         681 cycles in all (verifier_bench_4). A new pair
                                                                         then takes slot 1 under the mutant, and pair 4's
                                                                         replay leaves with the new pair's tag and first
                                                                         words. A copy of the RTL with the change written
                                                                         into its source fails the run the same way in a
                                                                         local simulation.
top       98     slot_manager.sv:224, group 1, track 4: ``replay_slot == Caught (mutants_top_3, by distance), which now
                 2`` inverted                                            writes seven pairs a track. Slot 2 stays in
                                                                         replay after its own replay until another slot
                                                                         of the track ends one, so the seventh pair of
                                                                         the track finds no free slot and is lost
                                                                         without replay.
========= ====== ======================================================= ================================================
