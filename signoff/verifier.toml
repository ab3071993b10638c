include = ["signoff/verifier.limits.toml", "signoff/verifier_settings.toml"]
design = "design.json"
patience = 4

# Both levels' ECO variants, as make signoff builds them; -D top=base, eco or eco2 judges the top before its first,
# second or third ECO round.
[vars]
partition = "eco"
top = "eco3"

[files]
synth = "build/verifier/results/ihp-sg13g2/verifier/base/1_2_yosys.v"
odb = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.odb"
gds = "build/verifier/results/ihp-sg13g2/verifier/$top/6_final.gds"
