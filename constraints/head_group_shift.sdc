# head_group, scan shift mode

# clocks
# The tester drives every clock pin at 25 MHz.
set shift_period 40.0
set core_period $shift_period
set stream_period $shift_period
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rd_clk -period $shift_period [get_ports rd_clk]
create_clock -name wr_clk -period $shift_period [get_ports wr_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins held in shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset released while it shifts, and test_mode takes the resets straight from the pins.
set_case_analysis 1 [get_ports {core_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# readback stream (west), 40% of rd_clk outside
# The top times these inputs from its own rd_clk pin, and the flops here see that edge up to 1.14 ns later at the
# slow corner. The minimum is minus that insertion and 0.26 ns of margin, so the hold delay is built here.
set readback_inputs [get_ports {rd_rst_n rd_data[*] rd_valid[*] rd_start[*]}]
set_input_delay {*}[at_mean_arrival rd_clk] -max [expr {0.40 * $stream_period}] $readback_inputs
set_input_delay {*}[at_mean_arrival rd_clk] -min -1.4 $readback_inputs

# written stream (west), 45% of wr_clk outside
# As above, with wr_clk's insertion from the top's pin (up to 1.94 ns) and the same margin
set written_inputs [get_ports {wr_rst_n wr_data[*] wr_valid wr_start[*]}]
set_input_delay {*}[at_mean_arrival wr_clk] -max [expr {0.45 * $stream_period}] $written_inputs
set_input_delay {*}[at_mean_arrival wr_clk] -min -2.2 $written_inputs

# core links, configuration and status (east), 75% of core_clk outside
# Every core_clk port between the levels is registered on both sides, and the top keeps 75% of the period.
set core_inputs [get_ports {core_rst_n verdict_ready replay_ready cfg_threshold[*] cfg_enable}]
set core_outputs [get_ports {verdict_valid verdict_data[*] replay_valid replay_last replay_data[*] replay_id[*] status_*}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.75 * $core_period}] $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.75 * $core_period}] $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_outputs

# scan ports (south), chain 0 core_clk, 1 rd_clk, 2 wr_clk, half the period outside
set chain 0
foreach clock {core_clk rd_clk wr_clk} {
  set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}[at_mean_arrival $clock] -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# stream FIFOs into core_clk: Gray write pointers into synchronizers, entries held until the pointer is seen
# Gray pointer crossing, bounded to one functional core_clk period
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks rd_clk] -to [get_clocks core_clk]
# Gray pointer crossing, hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks core_clk]
# Gray pointer crossing, bounded to one functional core_clk period
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks wr_clk] -to [get_clocks core_clk]
# Gray pointer crossing, hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks wr_clk] -to [get_clocks core_clk]

# core reset into the rd_clk and wr_clk domains
# With the resets held while shifting, the core reset reaches no rd_clk or wr_clk register, so no bound is set here.
