include = ["signoff/head_group_meco1.limits.toml", "signoff/head_group_settings.toml", "signoff/meco1_faults.toml"]
design = "eco/head_group_meco1.json"

# Release 1.3: the rewrite rule changed by metal only on release 1.2's final partition (flow/meco1.mk). Equivalence
# compares the changed netlist with a synthesis of the patched RTL.
[files]
synth = "build/meco1/synth/results/ihp-sg13g2/head_group/base/1_2_yosys.v"
odb = "build/head_group/results/ihp-sg13g2/head_group/meco1/6_final.odb"
gds = "build/head_group/results/ihp-sg13g2/head_group/meco1/6_final.gds"

[frozen]
start = "build/head_group/results/ihp-sg13g2/head_group/eco/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: three spare gates of cluster r2c8 and its diodes are joined to the rewrite and count nets, so every cell, fill included, the clock tree and the base layers stay as release 1.2 has them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
