include = ["signoff/head_group.limits.toml", "signoff/head_group_settings.toml"]
design = "designs/head_group.json"

# The routed partition is signed off after its ECO; -D partition=base judges the database before it.
[vars]
partition = "eco"

[files]
synth = "build/head_group/results/ihp-sg13g2/head_group/base/1_2_yosys.v"
odb = "build/head_group/results/ihp-sg13g2/head_group/$partition/6_final.odb"
gds = "build/head_group/results/ihp-sg13g2/head_group/$partition/6_final.gds"
