include = ["signoff/verifier_eco2.limits.toml", "signoff/verifier_settings.toml", "signoff/eco2_faults.toml"]
design = "eco/verifier_eco2.json"
patience = 4

# Release 1.4: release 1.3's top after its second functional ECO (flow/eco2.mk), with release 1.3's partition, timed
# by the views written from the partition's sign-off run.
[vars]
partition = "meco1"
top = "func_eco2"
partition_views = "build/views_meco1/head_group"
partition_report = "build/signoff/head_group_meco1/report.json"

# The patched RTL is synthesized again, and equivalence compares the patched database with that netlist.
[files]
synth = "build/eco2/synth/results/ihp-sg13g2/verifier/base/1_2_yosys.v"
odb = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.odb"
gds = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.gds"

[frozen]
start = "build/verifier/results/ihp-sg13g2/verifier/eco3/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ahb_slave.access_address_q*", "u_ahb_slave.launched_q*", "eco2_clock_buffer_*"]
reason = "the round's eleven new registers, the AHB slave's access address and its request flag, hang on a branch of their own from the hclk root (eco2_clock_buffer_0 to _2), since the tree's leaves and first level are full; every other sink, buffer and place of release 1.3's tree stays. Placement is judged by the goals, since the round removes the gates of the old cones and moves no start cell"

# The round's own targets: the new cones with their ties, fanout buffers and the new registers' hclk branch (212
# cells, and any antenna diodes the routing needs), the old cones' gates removed (150), no start cell resized or
# moved, and the rerouted nets those whose pins changed (387) with the neighbours that the detailed router moves.
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
