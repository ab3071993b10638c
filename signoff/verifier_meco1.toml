include = ["signoff/verifier_meco1.limits.toml", "signoff/verifier_settings.toml", "signoff/meco1_faults.toml"]
design = "eco/verifier_meco1.json"
patience = 4

# Release 1.3: release 1.2's top database, unchanged, with the partition after its metal-only change. Only the top's
# GDS is merged again with the changed partition's (flow/meco1.mk), and the partition is timed by the views written
# from its own sign-off run.
[vars]
partition = "meco1"
top = "meco1"
partition_views = "build/views_meco1/head_group"
partition_report = "build/signoff/head_group_meco1/report.json"

[files]
synth = "build/verifier/results/ihp-sg13g2/verifier/base/1_2_yosys.v"
odb = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.odb"
gds = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.gds"

[frozen]
start = "build/verifier/results/ihp-sg13g2/verifier/eco3/6_final.odb"
keep = ["netlist", "clock_tree", "placement", "base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the top's own layout is release 1.2's; only the partitions inside it change, by metal"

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
max = 0

# Release 1.2's count-log faults, planted in rtl/ and copied into the patched sources. Each moves the cycle in which
# a LOG read goes to the SRAM by one, and only the run that holds the LOG reads can catch it.
[[fault]]
patch = "tests/faults/log_read_late.patch"
build = "make meco1-sources"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/log_read_early.patch"
build = "make meco1-sources"
fails = "bench:run/test=ahb"
