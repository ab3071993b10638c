Hand-off views of the new outline (views_2)
===========================================

``make -j4 views`` ran in make_signoff_3's clone at 6b762a5, on the top's variant eco3 with the long-net edit, the
partition's eco, and the sign-off runs verifier_signoff_4 and hg_signoff_6 in build/signoff/verifier and
build/signoff/head_group. It ran no step of the flow, took 4 min 29 s beside the strict antenna check and the top's
whole sign-off run, and ended with exit status 0.

The manifest lists 24 files of 391,768,382 bytes. The GDS is 121.5 MB, the top's SPEF 26.0 MB a corner and the
partition's 58.5 MB, the top's Liberty views 545 kB each and the LEF 137 kB. Before writing the manifest the target
found every copy equal to its origin, and each origin equal to what the sign-off runs read::

    views-inputs: PASS: 8 inputs of build/signoff/verifier/report.json and 8 copies, 0 failed
    views-inputs: PASS: 2 inputs of build/signoff/head_group/report.json and 4 copies, 0 failed

GDS and LEF
-----------

::

    views-lef: verifier, 2827.68 by 4278.96 um, 850 pins
    views-gds: head_group placed 4 times
    views-gds: RM_IHPSG13_1P_256x32_c2_bm_bist placed 2 times
    views-gds: RM_IHPSG13_1P_512x64_c2_bm_bist placed 16 times
    views-gds: PASS build/views/verifier.gds

Every cell reference resolves. The eight kit SRAM leaf cells that are empty in the kit's own GDS are empty here too.

SDC read back
-------------

Each hand-off SDC, read in sta with the hand-off netlist, SPEF and partition views only, gave the sign-off
constraints' worst slacks (reports/sdc_readback.txt)::

                           setup (ns)                      hold (ns)
    mode  corner             sign-off   hand-off       ps    sign-off   hand-off       ps
    func  slow_1p08V_125C    0.210117   0.210117    0.000    0.141231   0.141231    0.000
    func  typ_1p20V_25C      1.834809   1.834809    0.000    0.086932   0.086932    0.000
    func  fast_1p32V_m40C    2.624588   2.624588    0.000    0.044395   0.044395    0.000
    shift slow_1p08V_125C    0.210193   0.210193    0.000    0.141175   0.141175    0.000
    shift typ_1p20V_25C      3.641682   3.641682    0.000    0.086915   0.086915    0.000
    shift fast_1p32V_m40C    5.465533   5.465533    0.000    0.044422   0.044422    0.000

Clock insertion in the Liberty views
------------------------------------

The top's views, each written with one corner loaded, give these clock tree paths (rising edge, early to late, in ns).
The four rd_clk ports lie within 2 ps of one another, and the table gives their span.

========== ================ ================ ================
Clock      slow             typical          fast
========== ================ ================ ================
core_clk   3.014 to 3.769   1.955 to 2.448   1.325 to 1.717
rd_clk{g}  1.149 to 1.230   0.739 to 0.803   0.514 to 0.553
wr_clk     1.730 to 1.908   1.106 to 1.235   0.762 to 0.850
hclk       0.485 to 0.548   0.322 to 0.363   0.230 to 0.260
========== ================ ================ ================

Not done here: the views were built from a run that is not a clean checkout (make_signoff_3), and the release run that
builds them again from one has not been made.
