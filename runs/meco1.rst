Release 1.3: the metal-only change of the rewrite rule (runs of make_release_5's build)
=====================================================================================

The change and its checks ran in the build folder of make_release_5 (runs/make_release_5.rst) on release 1.2's
rebuilt databases, whose final partition and top are byte for byte make_release_3's. Figures below name their run;
runs/runs.csv holds every run's row.

What was wired
--------------

flow/head_group/meco1.py edits release 1.2's final partition in a scratch session read from its DEF. The old rewrite
net of the verdict former (net14092, driven by place14096) keeps its driver and now feeds only spare_r2c8_a21oi0/B1;
the gate's A1 and A2 take count0[1] and count0[0] (a tap of net17680), spare_r2c8_nand21 takes count1[1] and
count1[0] (net17662), and spare_r2c8_nand20 joins both outputs into the new net meco1_rewrite, which takes the three
loads of the old rewrite net (_5412_/A, _4622_/A2, _4616_/A), ahead of the entry select. The inputs taken are cut
from the cluster's tie nets spare_r2c8_lo0, lo1 and lo2. Every other net is held as special wiring, and only the
changed nets are routed. Where the router's check named a held net it could not clear, that net was released and
routed beside them: net14188 and spare_r2c8_lo2 after the first round, _1940_ and u_verdict_former.held[11] after the
second. count1[1] read 192.03 at its worst gate without a diode, so spare_r2c8_diode0 joins it (worst gate 109.23).
The wiring of the 14 nets, 38 minimum-area patches included, is spliced into a copy of release 1.2's database
(meco1_route_2).

The first splice dropped the patches, since dbWire.getShape returns an empty box for them; sign-off's routing check
found 20 minimum-area faults on 9 of the 14 nets (hg_meco1_signoff_2). The patches are now read from the wire's data,
a patch without area fails the route and the splice (meco1_splice_negative_1 on the first wiring), and the routing
check passes (hg_meco1_signoff_3).

![changed region](head_group_meco1_region.png)

The picture (``make image-meco1-region``, from the changed partition's DEF) shows the 63.8 um by 67.6 um around cluster
r2c8 with the four wired spares in red.

Checks of the change
--------------------

============================== =======================================================================================
Run                            Result
============================== =======================================================================================
meco1_route_2                  14 nets routed, 0 violations of the router, worst gate ratio 109.23 (one spare diode)
meco1_compare_2                PASS: 50,946 nets and all 2,555 clock nets keep their pins and wiring, patches
                               included; 10 changed and 3 added nets, all among the 14 routed; held[11] routed again
                               to its old wiring
meco1_compare_negative_1       the spare trial's incrementally routed database fails the same comparison: 183 nets
                               moved, 152 of them clock nets
hg_meco1_signoff_3             SIGNOFF PASS head_group_meco1, 31 passed: cells added, removed, resized and moved 0,
                               nets rerouted 13; routing, DRC, LVS and equivalence with the patched RTL's synthesis
                               pass; setup +0.131 ns, hold +0.035 ns
spare_table13_10               PASS: all 720 spares of the partition in place, the 4 listed ones wired as listed
hold_buffers_5                 3,134 hold buffers, release 1.2's cells unchanged
============================== =======================================================================================

Changed endpoints before and after (meco1_paths_2)
--------------------------------------------------

``make meco1-paths`` finds every register input with a path through one of the 14 routed nets on the changed netlist
(33 endpoints at each corner), and times the same pins on release 1.2's partition, each on its sign-off extraction
(release 1.2's by ``signoff run signoff/head_group.toml --only parasitics``), slow setup and fast hold, with the
platform Liberty and the partition's functional constraints. The worst setup slack among them goes from +0.610 to
+0.605 ns, the worst hold slack stays +0.175 ns; 22 setup slacks move by 5 ps or more (the largest loss is 0.485 ns,
on u_decoder.u_chien1/fail's scan input, from +6.477 to +5.992 ns), 3 hold slacks do. No hold fix was needed, so no
spare buffer or inverter was used. A first run (meco1_paths_1) read the constraints before declaring the clock tree
built, so every input's hold path started at the ideal clock edge and read -0.556 ns at fast; that run is not used.

========================================================== ============= ============= ============= =============
Endpoint                                                   Setup before Setup after  Hold before  Hold after  
========================================================== ============= ============= ============= =============
``g_track[1].u_track_unit/_2049_/SCD``                     +5.511        +5.428        +0.628        +0.642       
``u_decoder.u_chien0/count[1]$_DFFE_PN0P_/D``              +4.573        +4.574        +0.352        +0.351       
``u_decoder.u_chien0/fail$_DFFE_PN0P_/SCD``                +6.549        +6.068        +0.373        +0.485       
``u_decoder.u_chien1/count[0]$_DFFE_PN0P_/D``              +3.674        +3.674        +0.309        +0.309       
``u_decoder.u_chien1/count[1]$_DFFE_PN0P_/D``              +3.629        +3.622        +0.394        +0.394       
``u_decoder.u_chien1/fail$_DFFE_PN0P_/SCD``                +6.477        +5.992        +0.390        +0.502       
``u_verdict_former.held[11]$_DFFE_PN0P_/D``                +2.626        +2.730        +0.254        +0.254       
``u_verdict_former.held[12]$_DFFE_PN0P_/D``                +2.902        +2.900        +0.260        +0.260       
``u_verdict_former.held[13]$_DFFE_PN0P_/D``                +3.014        +3.012        +0.413        +0.413       
``u_verdict_former.held[14]$_DFFE_PN0P_/D``                +2.428        +2.428        +0.593        +0.593       
``u_verdict_former.held[16]$_DFFE_PN0P_/D``                +2.518        +2.628        +0.258        +0.258       
``u_verdict_former.held[17]$_DFFE_PN0P_/D``                +2.621        +2.727        +0.256        +0.256       
``u_verdict_former.held[17]$_DFFE_PN0P_/SCD``              +7.388        +7.388        +0.175        +0.175       
``u_verdict_former.held[19]$_DFFE_PN0P_/D``                +2.671        +2.789        +0.287        +0.287       
``u_verdict_former.held[21]$_DFFE_PN0P_/D``                +2.014        +1.919        +0.287        +0.288       
``u_verdict_former.u_output.out_data[11]$_DFFE_PN0P_/D``   +0.614        +0.609        +0.251        +0.251       
``u_verdict_former.u_output.out_data[12]$_DFFE_PN0P_/D``   +0.685        +0.681        +0.258        +0.258       
``u_verdict_former.u_output.out_data[13]$_DFFE_PN0P_/D``   +0.962        +0.951        +0.247        +0.247       
``u_verdict_former.u_output.out_data[14]$_DFFE_PN0P_/D``   +0.671        +0.666        +0.262        +0.262       
``u_verdict_former.u_output.out_data[16]$_DFFE_PN0P_/D``   +0.635        +0.629        +0.285        +0.285       
``u_verdict_former.u_output.out_data[17]$_DFFE_PN0P_/D``   +0.610        +0.605        +0.273        +0.273       
``u_verdict_former.u_output.out_data[19]$_DFFE_PN0P_/D``   +0.892        +0.888        +0.247        +0.247       
``u_verdict_former.u_output.out_data[20]$_DFFE_PN0P_/D``   +1.071        +1.065        +0.239        +0.239       
``u_verdict_former.u_output.out_data[21]$_DFFE_PN0P_/D``   +0.919        +0.921        +0.261        +0.261       
``u_verdict_former.u_output.spare_data[11]$_DFFE_PN0P_/D`` +0.888        +0.877        +0.275        +0.275       
``u_verdict_former.u_output.spare_data[12]$_DFFE_PN0P_/D`` +1.319        +1.310        +0.278        +0.278       
``u_verdict_former.u_output.spare_data[13]$_DFFE_PN0P_/D`` +0.840        +0.831        +0.481        +0.481       
``u_verdict_former.u_output.spare_data[14]$_DFFE_PN0P_/D`` +1.313        +1.304        +0.261        +0.261       
``u_verdict_former.u_output.spare_data[16]$_DFFE_PN0P_/D`` +0.950        +0.935        +0.256        +0.257       
``u_verdict_former.u_output.spare_data[17]$_DFFE_PN0P_/D`` +0.924        +0.907        +0.277        +0.277       
``u_verdict_former.u_output.spare_data[19]$_DFFE_PN0P_/D`` +0.777        +0.776        +0.291        +0.291       
``u_verdict_former.u_output.spare_data[20]$_DFFE_PN0P_/D`` +0.905        +0.890        +0.261        +0.261       
``u_verdict_former.u_output.spare_data[21]$_DFFE_PN0P_/D`` +0.751        +0.749        +0.297        +0.297       
========================================================== ============= ============= ============= =============
