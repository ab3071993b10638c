# verifier: the top, with the four placed head_group partitions, the arbiters, the count log and the AHB port

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = verifier
export DESIGN_NICKNAME = verifier

export SRAM_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist
export PARTITION_MASTER = head_group
# The partition's views come from the flow variant that make names (its ECO for sign-off), else from its own route.
PARTITION_VIEWS = build/head_group/results/ihp-sg13g2/head_group/$(or $(HEAD_GROUP_VARIANT),base)

# libraries and corners
# The 256x32 SRAM is only in the PDK, and its views are used from there. The partition's views exist once
# make abstract-head_group has run; synthesis treats the partition as a black box and needs none.
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The log SRAM's LEF is a run-time copy with its input gate areas halved, as in the partition.
export ADDITIONAL_LEFS = build/macros/$(SRAM_MASTER).lef $(wildcard $(PARTITION_VIEWS)/head_group.lef)
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM_MASTER).gds $(wildcard $(PARTITION_VIEWS)/6_final.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib $(wildcard $(PARTITION_VIEWS)/head_group_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib $(wildcard $(PARTITION_VIEWS)/head_group_fast.lib)
export ADDITIONAL_TYP_LIBS = $(SRAM_KIT)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib $(wildcard $(PARTITION_VIEWS)/head_group_typ.lib)
export CORNERS = slow fast
# Synthesis reads every RTL file, the partition's SRAM wrapper too, so it needs that macro as a known cell. The
# partition itself stays a black box of its RTL there, not a cell of its Liberty view.
export LIB_FILES = $(filter-out %/head_group_slow.lib,$(SLOW_LIB_FILES)) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = head_group
export SYNTH_CANONICALIZE_TCL = flow/verifier/synth_canonicalize.tcl
# The top's own logic is small and shallow, so it is synthesized flat.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SDC_FILE = flow/verifier/flow.sdc
export FLOW_SDC_FILE = flow/verifier/flow.sdc

# floorplan
# The outline comes from scripts/size_floorplan.py, from the partition's abstract and the top's netlist.
export TARGET_UTILIZATION = 0.54
export ROUTED_GROWTH = 0.18
export WEST_STRIP = 30
export PARTITION_CHANNEL = 20
export CORE_MARGIN = 4
export SRAM_PIN_HALO = 15
export SRAM_SIDE_HALO = 5
export SRAM_SOFT_DEPTH = 25
export EAST_PIN_SPAN = 600
# Beside the turned log SRAMs, the east strip keeps a lane for the partitions' links and configuration nets that
# pass them on the way to the arbiters and the register file.
export EAST_LINK_LANE = 200
-include $(WORK_HOME)/floorplan.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/common/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/verifier/macros.tcl
export POST_MACRO_PLACE_TCL = flow/verifier/channels.tcl
export TAPCELL_TCL = flow/common/cut_rows.tcl
export PDN_TCL = flow/verifier/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# The routability mode reads every tile over the partitions as overflowed (58% of the die), since their abstracts
# block Metal1 to TopMetal1, and only inflates the top's cells round after round. The top's own nets stay in the
# strips and the channels.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = flow/verifier/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk hclk
# Spare cells (flow/common/spares.tcl), after global placement: 12 clusters up the east strip, one every 355 um of
# its height, their flops on the ungated core_clk.
export POST_GLOBAL_PLACE_TCL = flow/common/spares.tcl
export SPARE_GRID = 1 12
export SPARE_EAST_OF = head_group
export PRE_DETAIL_PLACE_TCL = flow/verifier/strip_cells.tcl
export POST_DETAIL_PLACE_TCL = flow/common/post_place.tcl

# clock tree and repair
# The partitions get trunks of their own (PRE_CTS_TCL and POST_CTS_TCL), and the tree builder makes only the top's
# register trees. CTS_ARGS replaces the flow's cluster and distance settings, so they are given as flags.
export PRE_CTS_TCL = flow/verifier/clock_trunks.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 \
  -clk_nets {core_clk hclk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/verifier/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# routing
# The partitions' abstracts block every layer up to TopMetal1, so the top's nets stay in the strips and channels.
export PRE_GLOBAL_ROUTE_TCL = flow/verifier/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/antenna_margin.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ANTENNA_FINAL_TCL = flow/common/antenna_final.tcl
export POST_DETAIL_ROUTE_TCL = $(ANTENNA_FINAL_TCL)
export ANTENNA_FINAL_MARGIN = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
