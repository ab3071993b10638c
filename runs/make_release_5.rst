Release 1.3 built in one build folder (make_release_5 and the steps after it)
=============================================================================

``make release NUM_CORES=8`` ran from a fresh clone of 6ee756c with build/ a link to an empty folder, from 19:21 UTC
on 2026-12-23, in an environment as CI's (empty HOME, PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE only). It rebuilt
release 1.2's layout of both levels and applied the metal-only change. It was stopped by hand at 21:29, after two
faults of the release recipe had shown, and the rest of the chain then ran target by target in the same build folder
at the commits that fixed them. This is therefore not a run of ``make release`` from a clean checkout of the release
commit; that run has not been made. The logs are outside the repository and were read after each step.

Faults of the recipe
--------------------

* Under the recipe's ``make -j2`` the changed partition's report and GDS merge (``do-6_report do-gds`` in one call of
  the flow) ran side by side, and the merge failed because 6_final.def did not yet exist. 02e852d runs them one after
  the other.
* The top's first ECO extraction (``signoff run signoff/verifier.toml -D top=base --only parasitics``) failed: "there
  is no file build/views/head_group/head_group_slow.lib". Since the single set of partition views, sign-off of the
  top names the partition's Liberty from its sign-off views, which the recipe writes only after the partition's
  sign-off. The top's ECO rounds belong to release 1.2's layout, whose extraction named the flow's abstracts; 02e852d
  names those again for the ECO rounds only. The extraction gives the same SPEF either way, and the top's final
  database came out byte for byte release 1.2's (below).

A third fault was found by sign-off, not by the recipe: the splice of the change had dropped the router's
minimum-area patches, and hg_meco1_signoff_2 failed its routing check on 20 minimum-area faults on the changed nets.
7cdd835 reads the patches from the wire's data and fails on a patch without area (meco1_splice_negative_1); the
change was routed and spliced again, and hg_meco1_signoff_3 passes. Last, b277434 makes the netlist xprop check of the
changed top read the patched partition's synthesis instead of release 1.2's.

Steps
-----

=========================================== ==============================================================================
Step                                        Result
=========================================== ==============================================================================
release 1.2's partition (final, eco)        rebuilt; eco 6_final.odb SHA-256 0cc35f8eb86fec84..., make_release_3's
release 1.2's top (base, eco, eco2, eco3)   rebuilt at 02e852d (21:30 to 22:11); eco3 6_final.odb SHA-256
                                            d09394e2409464bb..., make_release_3's
the change (meco1_route_2)                  at 7cdd835: 14 nets routed, worst gate ratio 109.23 with one spare diode, 38
                                            patches kept, 0 violations of the router; meco1_compare_2 passes
partition sign-off and release bars         hg_meco1_signoff_2 failed on the lost patches; hg_meco1_signoff_3 (--record)
                                            SIGNOFF PASS, 31 passed; release bars: release_hg_meco1_1 and _2 failed
                                            (patches, then the record row not yet written), _3 was killed by the
                                            out-of-memory killer, release_hg_meco1_4 SIGNOFF PASS, 32 passed
top sign-off and release bars               verifier_meco1_signoff_1 stopped on the frozen check (the top's database is
                                            its start); verifier_meco1_signoff_2 (--record, no [frozen]) SIGNOFF PASS,
                                            31 passed; release_verifier_meco1_1 SIGNOFF PASS, 32
                                            passed
project checks on the changed top           checks_layout_meco1_1, xprop_meco1_2, checks_signed_meco1_1,
                                            meco1_compare_2 and top_unchanged_1: all pass
changed endpoints (meco1_paths_2)           33 endpoints at each corner: slow setup worst +0.610 -> +0.605 ns, fast hold
                                            worst +0.175 -> +0.175 ns (runs/meco1.rst)
hand-off views (views_meco1_1)              make views-meco1: the top's 17 files and the partition's 17 in
                                            build/views_meco1; GDS checks, SDC read-back and inputs pass
=========================================== ==============================================================================

For a later rebuild: the changed partition's 6_final.odb has SHA-256 fb70418e0e14fb1d... and its 6_final.gds 8785f0ce15941ca5...; the
top's merged GDS of variant meco1 e3c418c5f89fac46... (read off this build after the steps above).
