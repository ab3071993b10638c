include = "signoff/verifier.limits.toml"
design = "design.json"
patience = 4

# the partition's ECO variant, as make signoff builds it
[vars]
partition = "eco"

[files]
synth = "build/verifier/results/ihp-sg13g2/verifier/base/1_2_yosys.v"
odb = "build/verifier/results/ihp-sg13g2/verifier/base/6_final.odb"
gds = "build/verifier/results/ihp-sg13g2/verifier/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/verifier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verifier_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "head_group"
lef = "build/head_group/results/ihp-sg13g2/head_group/$partition/head_group.lef"
gds = "build/head_group/results/ihp-sg13g2/head_group/$partition/6_final.gds"
lib = { slow = "build/head_group/results/ihp-sg13g2/head_group/$partition/head_group_slow.lib", typical = "build/head_group/results/ihp-sg13g2/head_group/$partition/head_group_typ.lib", fast = "build/head_group/results/ihp-sg13g2/head_group/$partition/head_group_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the chip's core reset, asynchronous to core_clk, is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave*request_q*"]
modes = ["func"]
reason = "AHB request into core_clk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave*address_q*", "u_ahb_slave*write_q*", "u_ahb_slave*write_data_q*"]
modes = ["func"]
reason = "address, direction and write data held by the AHB slave while its request is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file*acknowledge_q*", "u_register_file*armed_q*"]
modes = ["func"]
reason = "acknowledge and core-ready back into hclk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_file*read_data_q*"]
modes = ["func"]
reason = "read data held by the register file while its acknowledge is up"

[[crossing]]
scheme = "other"
from = ["*"]
modes = ["shift"]
reason = "scan shift: each chain stays in one clock domain and test_mode takes the reset synchronizers out of the reset paths"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and its two chains are stitched after global placement"

# scan ports, half the chain clock's period outside in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# shift mode: the functional budgets, as shares of the 40 ns shift clock
[[timing.port]]
name = ["rd_data*", "rd_valid*", "rd_start*", "rd_rst_n*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["wr_data*", "wr_valid*", "wr_start*", "wr_rst_n"]
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name = ["verdict_*", "replay_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
