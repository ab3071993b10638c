# Project checks beside the sign-off command, included by the top Makefile

PYTHON ?= python3
CHECKS_WORK ?= build/checks
LEVEL ?= head_group
CORNER ?= slow
CHECK_TIMEOUT ?= 7200
# the sign-off runs of the top and the partition, whose netlists and parasitics the checks on sign-off results read
TOP_SIGNOFF ?= verifier
PARTITION_SIGNOFF ?= head_group
# the top's synthesized netlist, and a final database for the top's layout checks in place of its placed one
TOP_SYNTH_NETLIST ?= build/verifier/results/ihp-sg13g2/verifier/base/1_2_yosys.v
TOP_CHECK_ODB ?=

.PHONY: xprop scan-shift flat-timing scan-enable reset-table stop-restart-table clock-tree channels utilization antenna antenna-self-test checks
.PHONY: spare-table spare-table-self-test antenna-report antenna-report-self-test

# each level's final database, and the plan of spare cells that its placement wrote
LEVEL_FINAL_ODB = $(if $(filter verifier,$(LEVEL)),$(VERIFIER_SIGNED),$(HEAD_GROUP_SIGNED))/6_final.odb
LEVEL_BASE = build/$(LEVEL)/results/ihp-sg13g2/$(LEVEL)/base
spares_plan = build/$(1)/results/ihp-sg13g2/$(1)/base/spares_plan.json

# four-state reset check on the RTL of XPROP_DESIGN, or on NETLIST (the top's; the partition's netlist is added to
# it), with the bench in XPROP_BENCH, which must make at least XPROP_READS register reads when that is set
XPROP_DESIGN ?= design.json
XPROP_BENCH ?= tb
xprop:
	$(PYTHON) scripts/xprop_check.py --timeout $(CHECK_TIMEOUT) --work $(CHECKS_WORK)/xprop --design $(XPROP_DESIGN) \
	  --bench $(XPROP_BENCH) $(if $(XPROP_READS),--reads $(XPROP_READS)) $(if $(NETLIST),--netlist $(NETLIST))

# scan shift through every chain of LEVEL, from its final or placed database
# UNSCANNED lists patterns of registers kept off the chains on purpose, each of which must match one, and
# PARTITION_UNSCANNED those of the partition's netlist in the top's flat shift. The spare flops are on no chain.
SPARE_UNSCANNED = spare_*_dff*
scan-shift:
	$(PYTHON) scripts/scan_shift.py --level $(LEVEL) --timeout $(CHECK_TIMEOUT) --work $(CHECKS_WORK)/scan \
	  $(foreach pattern,$(UNSCANNED),--unscanned '$(pattern)') \
	  $(foreach pattern,$(PARTITION_UNSCANNED),--partition-unscanned '$(pattern)')

# Flat timing reads both levels' final netlists from sign-off's own export, whose names match its SPEF (the flow's
# 6_final.v leaves the antenna diodes out), the top's from the sign-off run TOP_SIGNOFF. A missing export fails, since
# the flow's files would be timed in its place without a word. Earlier stages (DRY_RUN) take the flow's netlist,
# written from the stage's database where the flow left none.
# DRY_RUN=1 reads the placed databases without parasitics or a clock tree, which tests the reading and linking
# only and is never a sign-off result.
FLAT_STAGE ?= $(if $(filter 1,$(DRY_RUN)),3_place,6_final)
FLAT_WORK = $(CHECKS_WORK)/flat
# the flow platform's libraries, as the flow and sign-off read them; kit for the kit's later standard-cell revision
LIBERTY_SOURCE ?= platform
# Each corner and library has a folder of its own for its netlists and lists, so that the four runs can go side by
# side; the logs stay together in FLAT_WORK, where reset-table reads them.
FLAT_RUN_WORK = $(FLAT_WORK)/$(CORNER)_$(LIBERTY_SOURCE)
flat-timing:
	mkdir -p $(FLAT_RUN_WORK)
	@for level in head_group verifier; do \
	  results=build/$$level/results/ihp-sg13g2/$$level/$$([ $$level = head_group ] && echo $(HEAD_GROUP_VARIANT) || echo $(VERIFIER_VARIANT)); \
	  signoff=build/signoff/$$([ $$level = head_group ] && echo $(PARTITION_SIGNOFF) || echo $(TOP_SIGNOFF)); \
	  netlist=$(FLAT_RUN_WORK)/$${level}_$(FLAT_STAGE).v; \
	  rm -f $$netlist; \
	  if [ "$(FLAT_STAGE)" = 6_final ]; then \
	    [ -f $$signoff/layout/final.v ] || { echo "flat-timing: FAIL: $$signoff/layout/final.v does not exist"; exit 1; }; \
	    cp $$signoff/layout/final.v $$netlist; \
	  elif [ -f $$results/$(FLAT_STAGE).v ]; then \
	    cp $$results/$(FLAT_STAGE).v $$netlist; \
	  elif [ -f $$results/$(FLAT_STAGE).odb ]; then \
	    printf 'read_db %s\nwrite_verilog %s\n' $$results/$(FLAT_STAGE).odb $$netlist >$(FLAT_RUN_WORK)/write_$$level.tcl; \
	    timeout $(CHECK_TIMEOUT) openroad -no_init -exit $(FLAT_RUN_WORK)/write_$$level.tcl >$(FLAT_RUN_WORK)/write_$$level.log 2>&1 || exit 1; \
	  fi; \
	done
	PARTITION_NETLIST=$(FLAT_RUN_WORK)/head_group_$(FLAT_STAGE).v TOP_NETLIST=$(FLAT_RUN_WORK)/verifier_$(FLAT_STAGE).v \
	  PARTITION_SPARES_PLAN=$(call spares_plan,head_group) TOP_SPARES_PLAN=$(call spares_plan,verifier) \
	  CORNER=$(CORNER) FLOW_HOME=$(FLOW_HOME) LIBERTY_SOURCE=$(LIBERTY_SOURCE) TOP_SIGNOFF=$(TOP_SIGNOFF) \
	  PARTITION_SIGNOFF=$(PARTITION_SIGNOFF) \
	  $(if $(filter 1,$(DRY_RUN)),ALLOW_MISSING_SPEF=1 IDEAL_CLOCKS=1) \
	  FLAT_WORK=$(FLAT_RUN_WORK) timeout $(CHECK_TIMEOUT) sta -no_init -exit scripts/flat_timing.tcl 2>&1 \
	  | tee $(FLAT_WORK)/flat_timing_$(CORNER)$(if $(filter kit,$(LIBERTY_SOURCE)),_kit).log; \
	  exit $${PIPESTATUS[0]}

# The partition's Liberty views against flat timing, at CORNER slow, typ or fast: the insertion of core_clk, rd_clk
# and wr_clk from the partition's pin to its registers in each group, as the two levels' sign-off netlists and SPEF
# time it flat with the top's functional constraints, must agree with the view's clock tree path arcs within
# CROSSCHECK_TOLERANCE. CROSSCHECK_VIEWS names another folder of views (the views folder's own by default).
# The limit is the constraints' hold uncertainty (0.05 ns), since a view further off than that moves the top's hold at
# the partitions' pins by more than the margin that the constraints keep.
CROSSCHECK_VIEWS ?= $(VIEWS_DIR_head_group)
CROSSCHECK_TOLERANCE ?= 0.05
CROSSCHECK_WORK = $(CHECKS_WORK)/views_crosscheck
CROSSCHECK_CORNER = $(filter $(CORNER)_%,$(VIEWS_CORNERS))
CROSSCHECK_LOG = $(CROSSCHECK_WORK)/crosscheck_$(CORNER).log
CROSSCHECK_LIBERTY = $(call views_libraries,head_group,$(CROSSCHECK_CORNER)) \
  $(VIEWS_SRAM_KIT)/lib/$(VIEWS_SRAM_verifier)_$(subst m40C,m55C,$(CROSSCHECK_CORNER)).lib
.PHONY: views-crosscheck
views-crosscheck:
	@[ -n "$(CROSSCHECK_CORNER)" ] || { echo "views-crosscheck: FAIL: no corner '$(CORNER)' among $(VIEWS_CORNERS)"; exit 1; }
	mkdir -p $(CROSSCHECK_WORK)
	set -o pipefail; status=0; \
	VIEWS_LIBERTY="$(CROSSCHECK_LIBERTY)" VIEWS_VIEW=$(CROSSCHECK_VIEWS)/head_group_$(CORNER).lib \
	  VIEWS_PARTITION_NETLIST=$(VIEWS_SIGNOFF_head_group)/layout/final.v \
	  VIEWS_PARTITION_SPEF=$(VIEWS_SIGNOFF_head_group)/parasitics/$(CROSSCHECK_CORNER).spef \
	  VIEWS_PARTITION_CONSTRAINTS=flow/head_group/flow.sdc VIEWS_TOP_NETLIST=build/signoff/$(TOP_SIGNOFF)/layout/final.v \
	  VIEWS_TOP_SPEF=build/signoff/$(TOP_SIGNOFF)/parasitics/$(CROSSCHECK_CORNER).spef \
	  VIEWS_TOP_CONSTRAINTS=constraints/verifier_func.sdc VIEWS_CORNER=$(CROSSCHECK_CORNER) \
	  VIEWS_TOLERANCE=$(CROSSCHECK_TOLERANCE) VIEWS_WORK=$(CROSSCHECK_WORK) \
	  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/views_crosscheck.tcl 2>&1 \
	  | tee $(CROSSCHECK_LOG) || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^views-crosscheck: PASS' $(CROSSCHECK_LOG); then exit 0; fi; \
	grep -q '^views-crosscheck: FAIL' $(CROSSCHECK_LOG) || echo "views-crosscheck: FAIL: sta ended with exit status $$status and no verdict"; \
	exit 1

# scan_en into every scan-enable pin of both levels, in shift mode with scan_en released and given the chip's budget.
# The netlists are sign-off's exports, as for flat timing. TOP_SIGNOFF (or SCAN_ENABLE_TOP_SIGNOFF) takes the top's
# files from another sign-off run (SCAN_ENABLE_PARTITION_SIGNOFF the partition's), and SCAN_ENABLE_LEVEL=head_group
# times the partition alone with its own shift SDC.
SCAN_ENABLE_LEVEL ?= verifier
SCAN_ENABLE_PARTITION_SIGNOFF ?= build/signoff/$(PARTITION_SIGNOFF)
SCAN_ENABLE_TOP_SIGNOFF ?= build/signoff/$(TOP_SIGNOFF)
SCAN_ENABLE_WORK = $(CHECKS_WORK)/scan_enable
SCAN_ENABLE_RUN = $(SCAN_ENABLE_LEVEL)_$(CORNER)$(if $(filter kit,$(LIBERTY_SOURCE)),_kit)
SCAN_ENABLE_RUN_WORK = $(SCAN_ENABLE_WORK)/$(SCAN_ENABLE_RUN)
SCAN_ENABLE_LOG = $(SCAN_ENABLE_WORK)/scan_enable_$(SCAN_ENABLE_RUN).log
scan-enable:
	mkdir -p $(SCAN_ENABLE_RUN_WORK)
	@for level in head_group $(filter verifier,$(SCAN_ENABLE_LEVEL)); do \
	  signoff=$$([ $$level = head_group ] && echo $(SCAN_ENABLE_PARTITION_SIGNOFF) || echo $(SCAN_ENABLE_TOP_SIGNOFF)); \
	  netlist=$(SCAN_ENABLE_RUN_WORK)/$$level.v; \
	  rm -f $$netlist; \
	  [ -f $$signoff/layout/final.v ] || { echo "scan-enable: FAIL: $$signoff/layout/final.v does not exist"; exit 1; }; \
	  cp $$signoff/layout/final.v $$netlist; \
	done
	set -o pipefail; status=0; \
	PARTITION_NETLIST=$(SCAN_ENABLE_RUN_WORK)/head_group.v TOP_NETLIST=$(SCAN_ENABLE_RUN_WORK)/verifier.v \
	  PARTITION_SIGNOFF=$(SCAN_ENABLE_PARTITION_SIGNOFF) TOP_SIGNOFF=$(SCAN_ENABLE_TOP_SIGNOFF) \
	  SCAN_ENABLE_LEVEL=$(SCAN_ENABLE_LEVEL) CORNER=$(CORNER) FLOW_HOME=$(FLOW_HOME) LIBERTY_SOURCE=$(LIBERTY_SOURCE) \
	  $(if $(SCAN_ENABLE_SDC),SHIFT_SDC=$(SCAN_ENABLE_SDC)) SCAN_ENABLE_WORK=$(SCAN_ENABLE_RUN_WORK) \
	  timeout $(CHECK_TIMEOUT) sta -no_init -exit scripts/scan_enable_timing.tcl 2>&1 | tee $(SCAN_ENABLE_LOG) || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^scan-enable: PASS' $(SCAN_ENABLE_LOG); then exit 0; fi; \
	grep -q '^scan-enable: FAIL' $(SCAN_ENABLE_LOG) || echo "scan-enable: FAIL: sta ended with exit status $$status and no verdict"; \
	exit 1

# doc/reset_timing.rst from both corners' flat-timing logs in FLAT_LOGS, naming the run RUN that wrote them
FLAT_LOGS ?= $(FLAT_WORK)
reset-table:
	@[ -n "$(RUN)" ] || { echo "reset-table: FAIL: name the run that wrote the logs, RUN=..."; exit 1; }
	$(PYTHON) scripts/reset_table.py --logs $(FLAT_LOGS) --run $(RUN) --output doc/reset_timing.rst

# doc/stop_restart_cases.rst from the stop runs' bench logs in BENCH_LOGS, naming the run RUN that wrote them; a
# gate-level run's logs go in with NETLIST_LOGS and NETLIST_RUN
BENCH_LOGS ?= build/signoff/verifier/bench
stop-restart-table:
	@[ -n "$(RUN)" ] || { echo "stop-restart-table: FAIL: name the run that wrote the logs, RUN=..."; exit 1; }
	$(PYTHON) scripts/stop_restart_table.py --logs $(BENCH_LOGS) --run $(RUN) --output doc/stop_restart_cases.rst \
	  $(if $(NETLIST_LOGS),--netlist-logs $(NETLIST_LOGS) --netlist-run $(NETLIST_RUN))

# insertion delay and skew across both levels' trees at the slow corner, the spare flops among the sinks
clock-tree:
	$(PYTHON) scripts/clock_tree_check.py --timeout $(CHECK_TIMEOUT) --work $(CHECKS_WORK)/clock_tree \
	  --top-signoff $(TOP_SIGNOFF) --partition-signoff $(PARTITION_SIGNOFF) --partition-plan $(call spares_plan,head_group) \
	  --top-plan $(call spares_plan,verifier)

# Both checks of the west inputs' hold seen failing. Flat timing with the west data changing FLAT_WEST_NEGATIVE_DELAY
# before the edge at the pin, which stands for a west insertion that much longer, must fail on a west input; the
# clock-tree check with its west hold bounds scaled by WEST_NEGATIVE_SCALE must fail on them.
FLAT_WEST_NEGATIVE_DELAY ?= -1.5
WEST_NEGATIVE_SCALE ?= 0.7
.PHONY: west-hold-negative
west-hold-negative:
	mkdir -p $(CHECKS_WORK)/west_negative
	if FLAT_WEST_MIN_DELAY=$(FLAT_WEST_NEGATIVE_DELAY) $(MAKE) --no-print-directory flat-timing CORNER=fast \
	    CHECKS_WORK=$(CHECKS_WORK)/west_negative >$(CHECKS_WORK)/west_negative/flat.log 2>&1; then \
	  echo "west-hold-negative: FAIL: flat timing passed with the west data $(FLAT_WEST_NEGATIVE_DELAY) ns early"; exit 1; \
	fi
	grep "flat-timing: west inputs" $(CHECKS_WORK)/west_negative/flat.log
	grep -q "flat-timing: west inputs, hold from the pin: worst -" $(CHECKS_WORK)/west_negative/flat.log || \
	  { echo "west-hold-negative: FAIL: flat timing failed, but not on a west input"; exit 1; }
	if WEST_HOLD_BOUND_SCALE=$(WEST_NEGATIVE_SCALE) $(MAKE) --no-print-directory clock-tree \
	    CHECKS_WORK=$(CHECKS_WORK)/west_negative >$(CHECKS_WORK)/west_negative/clock.log 2>&1; then \
	  echo "west-hold-negative: FAIL: the clock-tree check passed with its west bounds scaled by $(WEST_NEGATIVE_SCALE)"; exit 1; \
	fi
	grep "west-input hold bound of" $(CHECKS_WORK)/west_negative/clock.log || \
	  { echo "west-hold-negative: FAIL: the clock-tree check failed, but not on a west bound"; exit 1; }
	echo "west-hold-negative: PASS: both checks fail on the west inputs' hold"

# channels between the partitions in the top's placed database (CHECK_ODB to name another)
channels:
	CHECK_ODB=$(CHECK_ODB) timeout $(CHECK_TIMEOUT) openroad -python -exit scripts/channel_check.py

# floorplan check of a finished top database that has no placed stage of its own, outside the flow
.PHONY: floorplan-top-final
floorplan-top-final:
	@[ -f "$(CHECK_ODB)" ] || { echo "floorplan: FAIL: the database '$(CHECK_ODB)' does not exist"; exit 1; }
	mkdir -p $(CHECKS_WORK)/floorplan_top
	CHECK_ODB=$(CHECK_ODB) CHECK_LEVEL=verifier timeout $(CHECK_TIMEOUT) openroad -python -threads 1 -exit \
	  scripts/check_floorplan.py 2>&1 | tee $(CHECKS_WORK)/floorplan_top/check_floorplan.log
	grep -q "^FLOORPLAN CHECK PASSED" $(CHECKS_WORK)/floorplan_top/check_floorplan.log

# routed standard-cell utilization of LEVEL, from its 6_final.odb (UTILIZATION_ODB to name another)
# The script prints its own verdict line before exit status 1, so only a crash or time-out gets one here.
utilization:
	timeout $(CHECK_TIMEOUT) openroad -python -threads 1 -exit scripts/utilization.py --level $(LEVEL) \
	  $(if $(UTILIZATION_ODB),--odb $(UTILIZATION_ODB)) \
	  || { status=$$?; [ $$status -eq 1 ] || echo "utilization: FAIL: openroad ended with exit status $$status"; exit 1; }

# antennas in a level's GDS by a stricter reading of the kit's deck, the top's across the partitions' edges
# (ANTENNA_GDS to name another GDS); the self-test draws a gate on a long wire with and without a diode
# Plain make antenna reads the top's GDS, as it always has, so only a LEVEL given to make picks the partition's.
PYTHON_EXE ?= python3
ANTENNA_LEVEL = $(if $(filter file,$(origin LEVEL)),verifier,$(LEVEL))
ANTENNA_GDS ?= $(if $(filter head_group,$(ANTENNA_LEVEL)),$(HEAD_GROUP_SIGNED),$(VERIFIER_SIGNED))/6_final.gds
antenna:
	$(PYTHON_EXE) scripts/antenna_check.py --gds $(ANTENNA_GDS) --top $(ANTENNA_LEVEL) \
	  --work $(CHECKS_WORK)/antenna$(if $(filter head_group,$(ANTENNA_LEVEL)),_head_group) \
	  --timeout $(CHECK_TIMEOUT) --threads $(NUM_CORES)

antenna-self-test:
	$(PYTHON_EXE) scripts/antenna_check.py --self-test --work $(CHECKS_WORK)/antenna_self_test --threads 2

# OpenROAD's antenna report of LEVEL's final database (ODB to name another): every gate's cumulative ratio, scaled to
# the kit's 200, at most ANTENNA_REPORT_MAX. The self-test judges cut, garbled and over-limit copies of the report.
ANTENNA_REPORT_MAX ?= 196
ANTENNA_REPORT_WORK = $(CHECKS_WORK)/antenna_report/$(LEVEL)
ANTENNA_REPORT = $(PYTHON) scripts/antenna_report.py --level $(LEVEL) --odb $(or $(ODB),$(LEVEL_FINAL_ODB)) \
  --max $(ANTENNA_REPORT_MAX) --timeout $(CHECK_TIMEOUT) --threads $(NUM_CORES)
antenna-report:
	$(ANTENNA_REPORT) --work $(ANTENNA_REPORT_WORK)

antenna-report-self-test:
	$(ANTENNA_REPORT) --work $(ANTENNA_REPORT_WORK)_self_test --self-test

# table of LEVEL's spare cells from its final database (SPARE_ODB) against its plan (SPARE_PLAN), into SPARE_TABLE
# with the run RUN named; a spare missing, resized, more than SPARE_DISTANCE um from its cluster, off its clock or
# reset tree, or untied fails. The placed database keeps the reset nets of the plan, in case the repairs renamed them.
# The self-test damages a copy of the database, one spare for each fault, and expects every one named.
# SPARE_USED lists the spares that a metal-only change wired (PARTITION_SPARES_USED and TOP_SPARES_USED in the checks
# of both levels). Each must be wired and keep its cell, place and orientation from the release's table
# SPARE_REFERENCE. With a list the table goes to the work folder, since the default table is that reference, and the
# self-test also wires the listed spares in a copy and expects a pass, then a fail with one moved and one with an
# unlisted gate wired.
PARTITION_SPARES_USED ?=
TOP_SPARES_USED ?=
SPARE_USED ?= $(if $(filter verifier,$(LEVEL)),$(TOP_SPARES_USED),$(PARTITION_SPARES_USED))
SPARE_REFERENCE ?= runs/spares_$(LEVEL).csv
SPARE_ODB ?= $(LEVEL_FINAL_ODB)
SPARE_PLAN ?= $(call spares_plan,$(LEVEL))
SPARE_PLAN_ODB ?= $(LEVEL_BASE)/3_3_place_gp.odb
SPARE_TABLE ?= $(if $(SPARE_USED),$(CHECKS_WORK)/spares/spares_$(LEVEL)_used.csv,runs/spares_$(LEVEL).csv)
SPARE_DISTANCE ?= 60
SPARE_CHECK = timeout $(CHECK_TIMEOUT) openroad -python -no_splash -threads 1 -exit scripts/spare_table.py \
  --level $(LEVEL) --odb $(SPARE_ODB) --plan $(SPARE_PLAN) --max-distance $(SPARE_DISTANCE)
SPARE_USED_OPTIONS = $(if $(SPARE_USED),--used $(SPARE_USED) --reference $(SPARE_REFERENCE))
SPARE_STATUS = || { status=$$?; [ $$status -eq 1 ] || echo "spare-table: FAIL: openroad ended with exit status $$status"; \
  exit 1; }
spare-table:
	$(SPARE_CHECK) --output $(SPARE_TABLE) $(if $(RUN),--run $(RUN)) $(SPARE_USED_OPTIONS) \
	  $(if $(wildcard $(SPARE_PLAN_ODB)),--plan-odb $(SPARE_PLAN_ODB)) $(SPARE_STATUS)

spare-table-self-test:
	$(SPARE_CHECK) --self-test --work $(CHECKS_WORK)/spares_self_test/$(LEVEL) $(SPARE_STATUS)
	$(if $(SPARE_USED),$(SPARE_CHECK) --self-test $(SPARE_USED_OPTIONS) \
	  --work $(CHECKS_WORK)/spares_used_self_test/$(LEVEL) \
	  $(if $(wildcard $(SPARE_PLAN_ODB)),--plan-odb $(SPARE_PLAN_ODB)) $(SPARE_STATUS))

# the levels with their spare clusters boxed in red, from the final DEF (SPARES_DEF), into runs/<level>_spares.png
SPARES_DEF ?= $(patsubst %.odb,%.def,$(LEVEL_FINAL_ODB))
SPARES_IMAGE ?= runs/$(LEVEL)_spares.png
SPARES_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(if $(filter verifier,$(LEVEL)),\
  $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(HEAD_GROUP_SIGNED)/head_group.lef,\
  $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
.PHONY: image-spares
image-spares:
	$(PYTHON_EXE) flow/common/layout_image.py --spares $(SPARES_DEF) $(SPARES_IMAGE) $(IMAGE_WIDTH) $(SPARES_LEFS)

# every check once, as make signoff runs them: first those that read only the flow's results, which make signoff
# runs beside the partition's sign-off, then those that read sign-off's netlists and parasitics. Within each group
# the checks are independent (each writes a work folder of its own) and run CHECK_JOBS at a time; -k runs them all
# after a failure, and the group fails if any one did.
CHECK_JOBS ?= 4
LAYOUT_CHECKS = check-xprop-rtl check-xprop-netlist check-scan-head_group check-scan-verifier check-channels \
  check-floorplan-top check-utilization check-antenna check-antenna-head_group check-antenna-report-head_group \
  check-antenna-report-verifier check-spares-head_group check-spares-verifier
SIGNED_CHECKS = check-flat-slow check-flat-fast check-flat-slow-kit check-flat-fast-kit check-clock-tree \
  check-scan-enable-slow check-scan-enable-fast check-views-slow check-views-typ check-views-fast
.PHONY: checks-layout checks-signed $(LAYOUT_CHECKS) $(SIGNED_CHECKS)
check-xprop-rtl:
	$(MAKE) --no-print-directory xprop
# XPROP_PARTITION_NETLIST names another synthesis of the partition than release 1.2's (a metal-only release's)
check-xprop-netlist:
	$(MAKE) --no-print-directory xprop NETLIST="$(strip $(TOP_SYNTH_NETLIST) $(XPROP_PARTITION_NETLIST))"
check-scan-head_group:
	$(MAKE) --no-print-directory scan-shift LEVEL=head_group UNSCANNED="$(SPARE_UNSCANNED)"
check-scan-verifier:
	$(MAKE) --no-print-directory scan-shift LEVEL=verifier UNSCANNED="$(SPARE_UNSCANNED) $(TOP_UNSCANNED)" \
	  PARTITION_UNSCANNED="$(SPARE_UNSCANNED)"
check-channels:
	$(MAKE) --no-print-directory channels $(if $(TOP_CHECK_ODB),CHECK_ODB=$(TOP_CHECK_ODB))
check-floorplan-top:
	$(MAKE) --no-print-directory \
	  $(if $(TOP_CHECK_ODB),floorplan-top-final CHECK_ODB=$(TOP_CHECK_ODB),check-floorplan-verifier)
check-utilization:
	$(MAKE) --no-print-directory utilization LEVEL=head_group
check-antenna:
	$(MAKE) --no-print-directory antenna LEVEL=verifier
check-antenna-head_group:
	$(MAKE) --no-print-directory antenna LEVEL=head_group
check-antenna-report-head_group:
	$(MAKE) --no-print-directory antenna-report LEVEL=head_group
check-antenna-report-verifier:
	$(MAKE) --no-print-directory antenna-report LEVEL=verifier
check-spares-head_group:
	$(MAKE) --no-print-directory spare-table LEVEL=head_group SPARE_TABLE=$(CHECKS_WORK)/spares/spares_head_group.csv
check-spares-verifier:
	$(MAKE) --no-print-directory spare-table LEVEL=verifier SPARE_TABLE=$(CHECKS_WORK)/spares/spares_verifier.csv
check-flat-slow:
	$(MAKE) --no-print-directory flat-timing CORNER=slow
check-flat-fast:
	$(MAKE) --no-print-directory flat-timing CORNER=fast
check-flat-slow-kit:
	$(MAKE) --no-print-directory flat-timing CORNER=slow LIBERTY_SOURCE=kit
check-flat-fast-kit:
	$(MAKE) --no-print-directory flat-timing CORNER=fast LIBERTY_SOURCE=kit
check-clock-tree:
	$(MAKE) --no-print-directory clock-tree
check-scan-enable-slow:
	$(MAKE) --no-print-directory scan-enable CORNER=slow
check-scan-enable-fast:
	$(MAKE) --no-print-directory scan-enable CORNER=fast
check-views-slow:
	$(MAKE) --no-print-directory views-crosscheck CORNER=slow
check-views-typ:
	$(MAKE) --no-print-directory views-crosscheck CORNER=typ
check-views-fast:
	$(MAKE) --no-print-directory views-crosscheck CORNER=fast

checks-layout:
	$(MAKE) -k -j$(CHECK_JOBS) -Otarget --no-print-directory $(LAYOUT_CHECKS)

checks-signed:
	$(MAKE) -k -j$(CHECK_JOBS) -Otarget --no-print-directory $(SIGNED_CHECKS)

checks:
	status=0; \
	$(MAKE) --no-print-directory checks-layout || status=1; \
	$(MAKE) --no-print-directory checks-signed || status=1; \
	exit $$status

# hold buffers of a routed level by cause (HOLD_ODB to name another database)
.PHONY: hold-buffers
hold-buffers:
	timeout $(CHECK_TIMEOUT) openroad -python -threads 1 -exit scripts/hold_buffers.py \
	  $(or $(HOLD_ODB),$(HEAD_GROUP_SIGNED)/6_final.odb)
