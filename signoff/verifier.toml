include = ["signoff/verifier.limits.toml", "signoff/verifier_settings.toml"]
design = "design.json"
patience = 4

# Both levels' ECO variants, as make signoff builds them; -D top=base, eco or eco2 judges the top before its first,
# second or third ECO round.
[vars]
partition = "eco"
top = "eco3"
partition_views = "build/views/head_group"
partition_report = "build/signoff/head_group/report.json"

[files]
synth = "build/verifier/results/ihp-sg13g2/verifier/base/1_2_yosys.v"
odb = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.odb"
gds = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.gds"

# Each fault moves the cycle in which a LOG read goes to the SRAM, and so the LOG_POINTER it is judged on, by one
# cycle (late, and early by taking the SRAM ahead of the log write). The LOG sweeps alone pass both, so the run that
# holds the LOG reads must fail on its reads placed against LOG_POINTER.
[[fault]]
patch = "tests/faults/log_read_late.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/log_read_early.patch"
fails = "bench:run/test=ahb"
