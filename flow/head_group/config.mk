# head_group: one head group of eight tracks, hardened once and placed four times

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = head_group
export DESIGN_NICKNAME = head_group

export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist

# libraries and corners
# The platform's Liberty copies of this SRAM give the output max_capacitance as 6.4e-14 pF, which stops the resizer
# (RSZ-0169). The PDK's own views of the same macro give 0.064 pF and are otherwise equal.
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The SRAM's LEF is a run-time copy with its input gate areas halved (make's build/macros rule), so that the
# antenna repair allows for the macro's own wiring behind each pin, which the LEF does not count.
export ADDITIONAL_LEFS = build/macros/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBERTY)/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBERTY)/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIBERTY)/$(SRAM_MASTER)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SDC_FILE = flow/head_group/flow.sdc
export FLOW_SDC_FILE = flow/head_group/flow.sdc

# floorplan
# The outline comes from scripts/size_floorplan.py, run on the synthesized netlist with these figures.
export TARGET_UTILIZATION = 0.54
export ROUTED_GROWTH = 0.29
# Wide and flat, so that four stacked beside the top's east strip give the top its aspect. The height follows from
# the routed area, hold buffers and ECO cells included.
export CORE_WIDTH = 2391.36
export CORE_MARGIN = 4
export SRAM_PIN_HALO = 15
export SRAM_SIDE_HALO = 5
export SRAM_SOFT_DEPTH = 25
-include $(WORK_HOME)/floorplan.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/common/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/head_group/macros.tcl
# Halos go in after the macro placer, which stops on placement blockages even with every macro fixed.
export POST_MACRO_PLACE_TCL = flow/common/macro_halos.tcl
export TAPCELL_TCL = flow/common/cut_rows.tcl
export PDN_TCL = flow/head_group/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = flow/head_group/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk rd_clk wr_clk
# Spare cells (flow/common/spares.tcl), after global placement: 36 clusters, 9 columns by 4 rows. The first column's
# four clusters take the stream clocks, wr_clk in its lower two beside the written stream's FIFO and rd_clk in its
# upper two beside the readback's; every other spare flop takes the ungated core_clk.
export POST_GLOBAL_PLACE_TCL = flow/common/spares.tcl
export SPARE_GRID = 9 4
export SPARE_CLOCKS = 0 0 wr_clk 0 1 wr_clk 0 2 rd_clk 0 3 rd_clk
export PRE_DETAIL_PLACE_TCL = flow/head_group/port_diodes.tcl
export POST_DETAIL_PLACE_TCL = flow/common/post_place.tcl

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# Setup is repaired 0.2 ns beyond sign-off's bar. The kit's later standard-cell Liberty (revision 0.1.4) is about
# 2.4% slower than the flow platform's (0.1.3) on the partition's longest paths, 0.18 ns on a 7.6 ns data path, and
# flat timing with it missed slow setup by 0.081 ns where sign-off read +0.039 ns (flat_3).
export SETUP_SLACK_MARGIN = 0.2

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/common/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/antenna_margin.tcl
# Repair at global route with a wider hold margin than after the tree: hold read up to 0.05 ns worse once
# extracted than on global-route parasitics (77 endpoints at the fast corner, mostly SRAM inputs and scan data).
export GRT_HOLD_SLACK_MARGIN = 0.08
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The last antenna step of detailed routing repairs every gate over 95% of the kit's cumulative ratio, whatever the
# flow's own repairs found, and routes again (flow/common/antenna_final.tcl); the ECO rounds end the same way.
export ANTENNA_FINAL_TCL = flow/common/antenna_final.tcl
export POST_DETAIL_ROUTE_TCL = $(ANTENNA_FINAL_TCL)
export ANTENNA_FINAL_MARGIN = 5
# Plain fill only, since the decap cells break M1.b next to some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
