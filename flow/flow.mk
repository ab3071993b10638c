# Physical flow targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
RTL_FILES ?= rtl/rwv_pkg.sv $(filter-out rtl/rwv_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# sg13g2_slgcp_1 is instantiated by rtl/clock_gate.sv, so it must stay usable. The platform appends its own list
# after a design's, so the list is given on the command line.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS_STOCK = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = $(ORFS_STOCK) RTL_FILES="$(RTL_FILES)"
HEAD_GROUP_FLOW = $(ORFS) DESIGN_CONFIG=flow/head_group/config.mk WORK_HOME=build/head_group
VERIFIER_FLOW = $(ORFS) DESIGN_CONFIG=flow/verifier/config.mk WORK_HOME=build/verifier
HEAD_GROUP_RESULTS = build/head_group/results/ihp-sg13g2/head_group/base
# Both levels are signed off from their ECO variants (flow/eco.mk), and the top places the partition's.
HEAD_GROUP_VARIANT ?= eco
VERIFIER_VARIANT ?= eco3
export HEAD_GROUP_VARIANT VERIFIER_VARIANT
HEAD_GROUP_SIGNED = build/head_group/results/ihp-sg13g2/head_group/$(HEAD_GROUP_VARIANT)
VERIFIER_SIGNED = build/verifier/results/ihp-sg13g2/verifier/$(VERIFIER_VARIANT)
VERIFIER_RESULTS = build/verifier/results/ihp-sg13g2/verifier/base
STDCELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# SRAM views for the flow's antenna repair
# The strict antenna reading of the GDS counts the macro's own wiring behind each input pin, about 45 of the ratio
# of 200 on one address pin, which the LEF leaves out. Halving the gate area makes the flow's repair keep the
# wiring outside to half the ratio.
SRAM_ANTENNA_SCALE = 0.5
build/macros/%.lef: $(SRAM_LEF)/%.lef scripts/antenna_lef.py
	mkdir -p $(@D)
	$(PYTHON) scripts/antenna_lef.py $< $@ --scale $(SRAM_ANTENNA_SCALE)

# partition
.PHONY: synth-head_group floorplan-head_group place-head_group cts-head_group abstract-head_group
# The flow's synthesis step also writes a database, which reads the SRAM's run-time LEF.
synth-head_group: build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	$(HEAD_GROUP_FLOW) synth

$(HEAD_GROUP_RESULTS)/1_2_yosys.v: $(RTL_FILES) flow/head_group/config.mk build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	$(HEAD_GROUP_FLOW) synth

# The outline follows the synthesized netlist.
build/head_group/floorplan.mk: $(HEAD_GROUP_RESULTS)/1_2_yosys.v flow/head_group/config.mk scripts/size_floorplan.py \
  build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	$(PYTHON) scripts/size_floorplan.py --netlist $< --top head_group --config flow/head_group/config.mk \
	  --liberty $(STDCELL_LIBERTY) --sram-lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --output $@

floorplan-head_group: build/head_group/floorplan.mk
	$(HEAD_GROUP_FLOW) floorplan

place-head_group: build/head_group/floorplan.mk
	$(HEAD_GROUP_FLOW) place

cts-head_group: build/head_group/floorplan.mk
	$(HEAD_GROUP_FLOW) cts

.PHONY: grt-head_group route-head_group final-head_group
# through global route only, to judge a floorplan or a setting before detailed routing
grt-head_group: build/head_group/floorplan.mk
	$(HEAD_GROUP_FLOW) $(HEAD_GROUP_RESULTS)/5_1_grt.odb

route-head_group: build/head_group/floorplan.mk
	$(HEAD_GROUP_FLOW) route

# The flow's finish step always merges the GDS again (its prerequisite check-klayout is no file), and a new GDS would
# send both levels' later stages round again, so it runs only when the GDS is missing or older than the route.
final-head_group: route-head_group
	if [ ! -f $(HEAD_GROUP_RESULTS)/6_final.gds -o $(HEAD_GROUP_RESULTS)/5_route.odb -nt $(HEAD_GROUP_RESULTS)/6_final.gds ]; then \
	  $(HEAD_GROUP_FLOW) finish; \
	fi

# One session for each corner, so that no view takes another corner's clock-to-output. Each view gets a library
# name of its own, so that the top loads all three without STA-1140. ABSTRACT_STAGE=4_cts gives early views.
ABSTRACT_STAGE ?= 6_final
abstract-head_group: $(if $(filter 4_cts,$(ABSTRACT_STAGE)),cts-head_group,final-head_group)
	for corner in slow typ fast; do \
	  $(HEAD_GROUP_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=$$corner || exit 1; \
	  sed -i "s/^library (head_group)/library (head_group_$$corner)/" $(HEAD_GROUP_RESULTS)/head_group_$$corner.lib; \
	done

# top
.PHONY: synth-verifier floorplan-verifier place-verifier cts-verifier grt-verifier route-verifier final-verifier
# The netlist only: the synthesized database needs the partition's abstract, which CI's build does not have yet.
synth-verifier:
	$(VERIFIER_FLOW) $(VERIFIER_RESULTS)/1_2_yosys.v

$(VERIFIER_RESULTS)/1_2_yosys.v: $(RTL_FILES) flow/verifier/config.mk build/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	$(VERIFIER_FLOW) synth

build/verifier/floorplan.mk: $(VERIFIER_RESULTS)/1_2_yosys.v $(HEAD_GROUP_SIGNED)/head_group.lef flow/verifier/config.mk scripts/size_floorplan.py \
  build/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	$(PYTHON) scripts/size_floorplan.py --netlist $< --top verifier --config flow/verifier/config.mk \
	  --liberty $(STDCELL_LIBERTY) --sram-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --partition-lef $(HEAD_GROUP_SIGNED)/head_group.lef --output $@

floorplan-verifier: build/verifier/floorplan.mk
	$(VERIFIER_FLOW) floorplan

place-verifier: build/verifier/floorplan.mk
	$(VERIFIER_FLOW) place

cts-verifier: build/verifier/floorplan.mk
	$(VERIFIER_FLOW) cts

grt-verifier: build/verifier/floorplan.mk
	$(VERIFIER_FLOW) $(VERIFIER_RESULTS)/5_1_grt.odb

route-verifier: build/verifier/floorplan.mk
	$(VERIFIER_FLOW) route

final-verifier: route-verifier
	if [ ! -f $(VERIFIER_RESULTS)/6_final.gds -o $(VERIFIER_RESULTS)/5_route.odb -nt $(VERIFIER_RESULTS)/6_final.gds ]; then \
	  $(VERIFIER_FLOW) finish; \
	fi

# Both levels from synthesis to their final databases, GDS and the partition's views, for make signoff
# Each level is routed, extracted by sign-off and repaired by its ECO. The top is floorplanned and timed with the
# views of the partition's ECO.
.PHONY: signoff-flow
signoff-flow:
	$(MAKE) --no-print-directory final-head_group
	$(MAKE) --no-print-directory eco-head_group
	$(MAKE) --no-print-directory final-verifier
	$(MAKE) --no-print-directory eco-verifier

# CI: the partition from synthesis through global placement, then the flow's own checks on that database
# The checks print a verdict line that make tests, so a check that could not run also fails the target.
HEAD_GROUP_LOGS = build/head_group/logs/ihp-sg13g2/head_group/base
CHECK_STAGE ?= 3_place
.PHONY: ci-place check-floorplan cell-count
ci-place: build/head_group/floorplan.mk
	$(HEAD_GROUP_FLOW) $(HEAD_GROUP_RESULTS)/3_3_place_gp.odb
	$(HEAD_GROUP_FLOW) run RUN_SCRIPT=flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=3_3_place_gp.odb
	grep -q "^CI checks passed" $(HEAD_GROUP_LOGS)/ci_checks.log

check-floorplan: build/head_group/floorplan.mk
	$(HEAD_GROUP_FLOW) $(HEAD_GROUP_RESULTS)/$(CHECK_STAGE).odb
	$(HEAD_GROUP_FLOW) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(HEAD_GROUP_RESULTS)/$(CHECK_STAGE).odb CHECK_LEVEL=head_group
	grep -q "^FLOORPLAN CHECK PASSED" $(HEAD_GROUP_LOGS)/check_floorplan.log

VERIFIER_LOGS = build/verifier/logs/ihp-sg13g2/verifier/base
.PHONY: check-floorplan-verifier
check-floorplan-verifier: build/verifier/floorplan.mk
	$(VERIFIER_FLOW) $(VERIFIER_RESULTS)/$(CHECK_STAGE).odb
	$(VERIFIER_FLOW) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(or $(CHECK_ODB),$(VERIFIER_RESULTS)/$(CHECK_STAGE).odb) CHECK_LEVEL=verifier
	grep -q "^FLOORPLAN CHECK PASSED" $(VERIFIER_LOGS)/check_floorplan.log

cell-count: $(HEAD_GROUP_RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/cell_count.py $< --top head_group --limits signoff/head_group.limits.toml

# Slack by clock of one stage's database, for example make timing-head_group STAGE=4_cts
STAGE ?= 3_place
.PHONY: timing-head_group timing-verifier
timing-head_group:
	$(HEAD_GROUP_FLOW) run RUN_SCRIPT=flow/common/timing_summary.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) \
	  CHECK_ODB=$(STAGE).odb

timing-verifier:
	$(VERIFIER_FLOW) run RUN_SCRIPT=flow/common/timing_summary.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) \
	  CHECK_ODB=$(STAGE).odb

# Trial synthesis of the partition at several Chien widths
# Every width reads one snapshot of rtl/, so that edits landing while the trial runs do not mix into its table.
CHIEN_WIDTHS ?= 4 5 6 8
CHIEN_RTL = build/flow/chien_rtl
CHIEN_OTHER_FILES = $(addprefix $(CHIEN_RTL)/,$(filter-out rwv_pkg.sv,$(notdir $(RTL_FILES))))
CHIEN_TRIALS = $(foreach width,$(CHIEN_WIDTHS),build/flow/chien_$(width)/results/ihp-sg13g2/head_group/base/1_2_yosys.v)
.PHONY: chien-trial
$(CHIEN_RTL)/snapshot: $(RTL_FILES)
	rm -rf $(CHIEN_RTL)
	mkdir -p $(CHIEN_RTL)
	cp $(RTL_FILES) $(CHIEN_RTL)/
	cd rtl && sha1sum $(notdir $(RTL_FILES)) >../$@

build/flow/chien_%/results/ihp-sg13g2/head_group/base/1_2_yosys.v: $(CHIEN_RTL)/snapshot flow/head_group/config.mk
	mkdir -p build/flow/chien_$*
	sed -E 's/(CHIEN_POSITIONS = )[0-9]+/\1$*/' $(CHIEN_RTL)/rwv_pkg.sv >build/flow/chien_$*/rwv_pkg.sv
	$(ORFS_STOCK) DESIGN_CONFIG=flow/head_group/config.mk WORK_HOME=build/flow/chien_$* \
	  RTL_FILES="build/flow/chien_$*/rwv_pkg.sv $(CHIEN_OTHER_FILES)" synth

chien-trial: $(CHIEN_TRIALS)
	$(PYTHON) scripts/cell_count.py $^ --top head_group --labels $(addprefix P=,$(CHIEN_WIDTHS))

# A Tcl or Python script in a level's flow environment: make run-head_group SCRIPT=...
.PHONY: run-head_group run-verifier
run-head_group:
	$(HEAD_GROUP_FLOW) run RUN_SCRIPT=$(SCRIPT) RUN_LOG_NAME_STEM=run_$(notdir $(basename $(SCRIPT)))
run-verifier:
	$(VERIFIER_FLOW) run RUN_SCRIPT=$(SCRIPT) RUN_LOG_NAME_STEM=run_$(notdir $(basename $(SCRIPT)))

# Pictures of the placed levels, drawn by KLayout from the DEF
PYTHON_EXE ?= python3
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_WIDTH = 1000
.PHONY: image-head_group image-verifier
image-head_group:
	$(HEAD_GROUP_FLOW) 3_place.odb.def
	$(PYTHON_EXE) flow/common/layout_image.py $(HEAD_GROUP_RESULTS)/3_place.odb.def runs/head_group_placed.png \
	  $(IMAGE_WIDTH) $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

image-verifier:
	$(VERIFIER_FLOW) 3_place.odb.def
	$(PYTHON_EXE) flow/common/layout_image.py $(VERIFIER_RESULTS)/3_place.odb.def runs/verifier_placed.png \
	  $(IMAGE_WIDTH) $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(HEAD_GROUP_SIGNED)/head_group.lef

# Pictures of the routed levels, from the final DEF with the signal layers drawn
.PHONY: image-head_group-routed image-verifier-routed
image-head_group-routed:
	$(PYTHON_EXE) flow/common/layout_image.py --routed $(HEAD_GROUP_SIGNED)/6_final.def runs/head_group_routed.png \
	  $(IMAGE_WIDTH) $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# The top from its GDS, so that the partitions and SRAMs are drawn with their own wiring
image-verifier-routed:
	$(PYTHON_EXE) flow/common/layout_image.py --gds $(VERIFIER_SIGNED)/6_final.gds runs/verifier_routed.png $(IMAGE_WIDTH)
	$(PYTHON_EXE) flow/common/layout_image.py --gds $(VERIFIER_SIGNED)/6_final.gds runs/verifier_routed_small.png 360
