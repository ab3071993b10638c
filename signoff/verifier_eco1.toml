# Release 1.1: release 1.0's top after its first functional ECO, with release 1.0's partition
include = ["signoff/verifier_eco1.limits.toml", "signoff/verifier_settings.toml"]
design = "eco/verifier_eco1.json"
patience = 4

[vars]
partition = "eco"
top = "func_eco1"

# The patched RTL is synthesized again, and equivalence compares the patched database with that netlist.
[files]
synth = "build/eco1/synth/results/ihp-sg13g2/verifier/base/1_2_yosys.v"
odb = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.odb"
gds = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.gds"

[frozen]
start = "build/verifier/results/ihp-sg13g2/verifier/eco3/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_count_log.wrapped_q$_DFFE_PN0P_", "u_count_log.unwritten_q$_DFFE_PN0P_"]
reason = "the ECO's two new registers, the count log's wrap register and its held compare result, join the count log's own core_clk leaf; every other sink, buffer and place of release 1.0's tree stays"

# The ECO's own targets, from its plan (the specification's section on release 1.1): 68 new cells, no cell of release
# 1.0 removed, resized or moved, and at most 250 nets rerouted, 122 whose pins change and the neighbours that the
# detailed router moves.
[[goal]]
figure = "cells_added"
max = 68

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
max = 250
