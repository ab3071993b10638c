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

# No [frozen] table and no goals on its figures: the top's database is release 1.2's byte for byte, and sign-off's
# frozen check stops on a start that is the final layout itself. make meco1-top-unchanged checks the top's files
# against release 1.2's by SHA-256 in its place (signoff/pending).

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
