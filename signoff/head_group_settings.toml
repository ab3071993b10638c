# Modes, macros, crossings and port budgets of the partition

[[mode]]
name = "func"
sdc = ["constraints/head_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/head_group_shift.sdc"]

# run-time copy of the kit's LEF with the input gate areas halved for the flow's antenna repair
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

# the top's log SRAM, needed only by the bench, which runs the partition inside the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_fifo*write_gray*", "u_write_fifo*write_gray*", "u_read_fifo.write_binary[3]", "u_write_fifo.write_binary[3]"]
modes = ["func"]
reason = "Gray write pointers of the readback and written FIFOs into core_clk, one two-flop synchronizer per bit; synthesis merges the Gray pointer's top bit with the binary count's, which is the same bit"

[[crossing]]
scheme = "qualified"
from = ["u_read_fifo*g_entry*stored*", "u_write_fifo*g_entry*stored*"]
modes = ["func"]
reason = "FIFO entries, loaded into the read register only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["u_core_reset*"]
modes = ["func"]
reason = "the registered core reset enters the rd_clk and wr_clk domains through the FIFOs' reset synchronizers"

[[crossing]]
scheme = "other"
from = ["*"]
modes = ["shift"]
reason = "scan shift: each chain stays in one clock domain and test_mode takes the reset synchronizers out of the reset paths"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the three chains are stitched after global placement"

# partition port budgets (the partition's limits lock none)

[[timing.port]]
name = ["rd_rst_n", "rd_data*", "rd_valid*", "rd_start*"]
input_pct = [-2.8, 40]

[[timing.port]]
name = ["wr_rst_n", "wr_data*", "wr_valid", "wr_start*"]
input_pct = [-4.4, 45]

[[timing.port]]
name = ["verdict_ready", "replay_ready"]
input_pct = [0, 50]

[[timing.port]]
name = ["core_rst_n", "verdict_*", "replay_*", "cfg_*", "status_*"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
