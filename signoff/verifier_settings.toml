# Modes, macros, timing settings and planted faults of the top

[[mode]]
name = "func"
sdc = ["constraints/verifier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verifier_shift.sdc"]

# The kit's extra DRC rules are left out at the top, as a release run leaves them out above 10,000 cells. Read flat,
# the top holds four copies of the partition, and those decks would take several hours; the partition's own whole run
# passes them on the same GDS.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# run-time copy of the kit's LEF with the input gate areas halved for the flow's antenna repair
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "build/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# The partition is timed by its hand-off Liberty views (make views-head_group-liberty), the very files that the chip
# gets. Each top configuration sets partition_views and partition_report, the partition's sign-off run, in its own
# [vars], since an included file cannot set them for both.
[[macro]]
name = "head_group"
lef = "build/head_group/results/ihp-sg13g2/head_group/$partition/head_group.lef"
gds = "build/head_group/results/ihp-sg13g2/head_group/$partition/6_final.gds"
lib = { slow = "$partition_views/head_group_slow.lib", typical = "$partition_views/head_group_typ.lib", fast = "$partition_views/head_group_fast.lib" }
report = "$partition_report"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "Every register is a word at a word address and is accessed only with hsize 2, so haddr[1:0] is not decoded; NONSEQ and SEQ transfers are served alike, so htrans[0] is not read; no register has a writable bit above bit 3 (CONTROL bits 3:0, THRESHOLD bits 2:0), so hwdata[31:4] is not stored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the chip's core reset, asynchronous to core_clk, is released through a two-flop reset synchronizer"

# The top is synthesized flat, so the handshake registers take the names of the module outputs they drive.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_file.acknowledge", "u_register_file.core_ready"]
modes = ["func"]
reason = "four-phase AHB request into core_clk, and its acknowledge and core-ready back into hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address", "u_ahb_slave.write", "u_ahb_slave.write_data"]
modes = ["func"]
reason = "address, direction and write data held by the AHB slave while its request is up, and taken by the register file only once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
modes = ["func"]
reason = "read data held by the register file while its acknowledge is up, and taken by the AHB slave only once the synchronized acknowledge rises"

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
