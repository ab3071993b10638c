Partition hold buffers by cause
===============================

``make hold-buffers`` (scripts/hold_buffers.py) reads a routed partition and sorts its hold buffers by what their chain
delays: a west input (rd_* and wr_* ports), another input, an SRAM input pin, the scan data pin of a flop (SCD), or
register-to-register data. A buffer counts once, by the pin at the end of its chain.

The first layout carried 4,220 of them (hold_buffers_1, on the routed partition of make_signoff_1, after its ECO),
6.9% of its cell area. Half delayed the west inputs, whose minimum input delays were then minus the whole insertion
budget (-2.4 ns on rd_clk, -4.2 ns on wr_clk), where the built trees reached the capture flops 1.0 to 1.9 ns after the
pin. The constraints now take minus the built insertion with 0.26 ns of margin (-1.4 ns and -2.2 ns), as the plan's
section on port budgets derives.

======================== ================= ================= =================
Cause                    first layout,     new outline,      new outline,
                         after the ECO     before the ECO    after the ECO
                         (hold_buffers_1)  (hold_buffers_2)  (hold_buffers_3)
======================== ================= ================= =================
west inputs              2,136             1,162             1,174
scan data                1,082             539               798
register to register     677               773               825
SRAM inputs              300               296               296
other inputs and outputs 25                36                40
total                    4,220             2,806             3,133
share of cell area       6.93%             4.68%             5.19%
======================== ================= ================= =================

Runs hold_buffers_2 and hold_buffers_3 read the new partition's routed database before and after its ECO in
make_signoff_2 (979,711 and 985,074 um2 of standard cells). The west inputs' buffers fell by 962, close to the
thousand that the outline's sizing allowed for. The ECO, timed on sign-off's parasitics, added 327 more, 259 of them
on scan data. Scan data ended 284 lower than in the first layout, and register-to-register paths 148 higher. Both
follow the tree, which was built anew on the new outline, and we have not traced them further.

Run hold_buffers_4 read make_signoff_3's partition, the one signed off in hg_signoff_6 (985,263 um2 of standard
cells). Its ECO with the clock-pin edit left the same 3,133 buffers in the same classes as hold_buffers_3.

Flat timing at both corners checks hold across both levels on every west input (runs/make_signoff_2.rst). What was
not done: the scan chains are still stitched by location before the tree, and a restitch by clock leaf, which could
remove more of the scan-data buffers, was not tried.
