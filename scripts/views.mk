# Hand-off views of both signed-off levels, included by the top Makefile

# The views read the flow's final results and sign-off's own outputs of both levels (make signoff), and never run the
# flow. Each timing session loads one corner, and each tool runs with one thread: make -j4 views.
VIEWS = build/views
VIEWS_WORK = $(VIEWS)_work
VIEWS_TIMEOUT ?= 3600
VIEWS_LEVELS = head_group verifier
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# each level's sources and folders
# The partition's views have a folder of their own inside the top's.
VIEWS_DIR_verifier = $(VIEWS)
VIEWS_DIR_head_group = $(VIEWS)/head_group
VIEWS_WORK_verifier = $(VIEWS_WORK)
VIEWS_WORK_head_group = $(VIEWS_WORK)/head_group
VIEWS_RESULTS_verifier = $(VERIFIER_SIGNED)
VIEWS_RESULTS_head_group = $(HEAD_GROUP_SIGNED)
VIEWS_SIGNOFF_verifier = build/signoff/verifier
VIEWS_SIGNOFF_head_group = build/signoff/head_group
VIEWS_SRAM_verifier = RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_SRAM_head_group = RM_IHPSG13_1P_512x64_c2_bm_bist

# Rules name sign-off's outputs as prerequisites and the flow's results only in recipes, because make would otherwise
# run the flow's own rules for those results. A sign-off report is newer than the databases that it read, and the
# inputs check below holds every result to the SHA-256 in its report.
views_report = $(VIEWS_SIGNOFF_$(1))/report.json
views_database = $(VIEWS_RESULTS_$(1))/6_final.odb

# slow_1p08V_125C gives slow; the SRAMs' fast corner is characterized at -55 C
views_short = $(firstword $(subst _, ,$(1)))
# the partition's Liberty view of a corner
views_partition_lib = $(VIEWS_DIR_head_group)/head_group_$(call views_short,$(1)).lib
# a level's cells at a corner, and for the top the partition's view
views_libraries = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(2).lib \
  $(VIEWS_SRAM_KIT)/lib/$(VIEWS_SRAM_$(1))_$(subst m40C,m55C,$(2)).lib \
  $(if $(filter verifier,$(1)),$(call views_partition_lib,$(2)))
views_partition_libs = $(if $(filter verifier,$(1)),$(call views_partition_lib,$(2)))

views_sdcs = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_$(1))/$(1)_$(mode)_$(corner).sdc))
views_readbacks = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK_$(1))/readback_$(mode)_$(corner).slack))
views_files = $(addprefix $(VIEWS_DIR_$(1))/,$(1).gds $(1).lef $(1).v reports/gds_check.txt reports/sdc_readback.txt) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_$(1))/$(1)_$(call views_short,$(corner)).lib $(VIEWS_DIR_$(1))/$(1)_$(corner).spef) \
  $(call views_sdcs,$(1))

VIEWS_FILES_verifier = $(call views_files,verifier)
VIEWS_FILES_head_group = $(call views_files,head_group)

.PHONY: views views-head_group views-verifier views-head_group-liberty
views: views-head_group views-verifier

# The partition's Liberty views are written as soon as its sign-off run exists, since the top's sign-off reads them
# ([vars] partition_views). Another variant goes to a folder of its own, for example
# make -j3 views-head_group-liberty HEAD_GROUP_VARIANT=meco1 VIEWS_SIGNOFF_head_group=build/signoff/head_group_meco1 \
#   VIEWS=build/views_meco1
views-head_group-liberty: $(foreach corner,$(VIEWS_CORNERS),$(call views_partition_lib,$(corner)))

# Before the manifest, every copy must equal its origin, and every origin be a file that the level's sign-off run
# read or wrote, so that the netlists and parasitics belong to these very databases and views. The top's run must
# have read the partition's Liberty views in the partition's folder, byte for byte.
VIEWS_INPUTS_verifier = $(call views_database,verifier) $(VERIFIER_SIGNED)/6_final.gds $(HEAD_GROUP_SIGNED)/6_final.gds \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_partition_lib,$(corner))) \
  constraints/verifier_func.sdc constraints/verifier_shift.sdc
VIEWS_INPUTS_head_group = $(call views_database,head_group) $(HEAD_GROUP_SIGNED)/6_final.gds \
  constraints/head_group_func.sdc constraints/head_group_shift.sdc
views_copies = $(VIEWS_DIR_$(1))/$(1).gds=$(VIEWS_RESULTS_$(1))/6_final.gds \
  $(VIEWS_DIR_$(1))/$(1).v=$(VIEWS_SIGNOFF_$(1))/layout/final.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_$(1))/$(1)_$(corner).spef=$(VIEWS_SIGNOFF_$(1))/parasitics/$(corner).spef)
VIEWS_COPIES_verifier = $(call views_copies,verifier)
VIEWS_COPIES_head_group = $(call views_copies,head_group)
VIEWS_INSIDE_verifier = --skip $(VIEWS_DIR_head_group)

# layout
# The partition merged the platform's copy of its SRAM, which lacks only the kit's prBoundary box.
VIEWS_GDS_SOURCES_verifier = --source head_group=$(HEAD_GROUP_SIGNED)/6_final.gds \
  --source $(VIEWS_SRAM_verifier)=$(VIEWS_SRAM_KIT)/gds/$(VIEWS_SRAM_verifier).gds \
  --source $(VIEWS_SRAM_head_group)=$(VIEWS_PLATFORM)/gds/$(VIEWS_SRAM_head_group).gds
VIEWS_GDS_EXPECT_verifier = --expect head_group=4 --expect $(VIEWS_SRAM_verifier)=2 --expect $(VIEWS_SRAM_head_group)=16
VIEWS_GDS_SOURCES_head_group = --source $(VIEWS_SRAM_head_group)=$(VIEWS_PLATFORM)/gds/$(VIEWS_SRAM_head_group).gds
VIEWS_GDS_EXPECT_head_group = --expect $(VIEWS_SRAM_head_group)=4

define views_level
views-$(1): $$(VIEWS_DIR_$(1))/MANIFEST

# A step that failed, or timed out, may have left its partial output beside the view that it did not replace.
$$(VIEWS_DIR_$(1))/MANIFEST: $$(VIEWS_FILES_$(1)) $(call views_report,$(1)) scripts/views.py
	rm -f $$(VIEWS_DIR_$(1))/*.partial*
	$$(PYTHON) scripts/views.py inputs --report $(call views_report,$(1)) $$(VIEWS_INPUTS_$(1)) \
	  $$(addprefix --copy ,$$(VIEWS_COPIES_$(1)))
	$$(PYTHON) scripts/views.py manifest --folder $$(VIEWS_DIR_$(1)) --output $$@ $$(VIEWS_INSIDE_$(1)) $$(VIEWS_FILES_$(1))

$$(VIEWS_DIR_$(1))/$(1).gds: $(call views_report,$(1))
	mkdir -p $$(@D)
	cp $$(VIEWS_RESULTS_$(1))/6_final.gds $$@

$$(VIEWS_DIR_$(1))/reports/gds_check.txt: $$(VIEWS_DIR_$(1))/$(1).gds $(call views_report,$(1)) scripts/views_gds_check.py
	mkdir -p $$(@D)
	set -o pipefail; timeout $$(VIEWS_TIMEOUT) $$(PYTHON_EXE) scripts/views_gds_check.py --gds $$< --top $(1) \
	  $$(VIEWS_GDS_SOURCES_$(1)) $$(VIEWS_GDS_EXPECT_$(1)) | tee $$@.log
	mv $$@.log $$@

# The first macro is emptied in one copy and the second, or for the partition its SRAM again, left undefined in
# another, and both must fail.
.PHONY: views-gds-self-test-$(1)
views-gds-self-test-$(1): $$(VIEWS_DIR_$(1))/$(1).gds
	timeout $$(VIEWS_TIMEOUT) $$(PYTHON_EXE) scripts/views_gds_check.py --gds $$< --top $(1) \
	  $$(VIEWS_GDS_SOURCES_$(1)) $$(VIEWS_GDS_EXPECT_$(1)) --self-test $$(VIEWS_WORK_$(1))/gds_self_test

$$(VIEWS_DIR_$(1))/$(1).lef: $(call views_report,$(1)) scripts/views_lef.tcl
	mkdir -p $$(@D) $$(VIEWS_WORK_$(1))
	rm -f $$@.partial*
	set -o pipefail; VIEWS_ODB=$(call views_database,$(1)) VIEWS_OUTPUT=$$@.partial \
	  timeout $$(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/views_lef.tcl \
	  2>&1 | tee $$(VIEWS_WORK_$(1))/lef.log
	mv $$@.partial $$@

# One input pin of the abstract loses its antenna statements, and the abstract's own check must fail on it.
.PHONY: views-lef-self-test-$(1)
views-lef-self-test-$(1): $(call views_report,$(1)) scripts/views_lef.tcl
	rm -rf $$(VIEWS_WORK_$(1))/lef_self_test
	mkdir -p $$(VIEWS_WORK_$(1))/lef_self_test
	! VIEWS_LEF_SELF_TEST=1 VIEWS_ODB=$(call views_database,$(1)) VIEWS_OUTPUT=$$(VIEWS_WORK_$(1))/lef_self_test/$(1).lef \
	  timeout $$(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/views_lef.tcl \
	  >$$(VIEWS_WORK_$(1))/lef_self_test/log.txt
	cat $$(VIEWS_WORK_$(1))/lef_self_test/log.txt
	grep -q "^views-lef: FAIL: input pin .* has no ANTENNAGATEAREA" $$(VIEWS_WORK_$(1))/lef_self_test/log.txt
	@echo "views-lef-self-test: PASS on $(1), the dropped gate area was caught"

# netlist, as sign-off exported it
$$(VIEWS_DIR_$(1))/$(1).v: $$(VIEWS_SIGNOFF_$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$$(VIEWS_DIR_$(1))/reports/sdc_readback.txt: $(call views_readbacks,$(1)) scripts/views.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/views.py slacks --corners $$(VIEWS_CORNERS) --output $$@ \
	  --reference $(patsubst $(VIEWS_WORK_$(1))/readback_%,$(VIEWS_WORK_$(1))/reference_%,$(call views_readbacks,$(1))) \
	  --readback $(call views_readbacks,$(1))
endef

# parasitics as sign-off extracted them, and timing views one corner a session
# Each view is written from the level's flow constraints (scan_en free, as the flow times it) without drivers. The
# top's reads the partition's view of the corner.
define views_corner
$$(VIEWS_DIR_$(1))/$(1)_$(2).spef: $$(VIEWS_SIGNOFF_$(1))/parasitics/$(2).spef
	mkdir -p $$(@D)
	cp $$< $$@

$$(VIEWS_DIR_$(1))/$(1)_$(call views_short,$(2)).lib: $(call views_report,$(1)) $$(VIEWS_SIGNOFF_$(1))/parasitics/$(2).spef \
    flow/$(1)/flow.sdc scripts/views_liberty.tcl $(call views_partition_libs,$(1),$(2))
	mkdir -p $$(@D) $$(VIEWS_WORK_$(1))
	rm -f $$@.partial*
	set -o pipefail; VIEWS_LIBERTY="$(call views_libraries,$(1),$(2))" \
	  VIEWS_ODB=$(call views_database,$(1)) VIEWS_SPEF=$$(VIEWS_SIGNOFF_$(1))/parasitics/$(2).spef \
	  VIEWS_CONSTRAINTS=flow/$(1)/flow.sdc VIEWS_CORNER=$(2) VIEWS_LIBRARY=$(1)_$(call views_short,$(2)) \
	  VIEWS_OUTPUT=$$@.partial timeout $$(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit \
	  scripts/views_liberty.tcl 2>&1 | tee $$(VIEWS_WORK_$(1))/liberty_$(2).log
	mv $$@.partial $$@
endef

# SDC by mode and corner
# The port budgets count from the register clock pin nearest the mean arrival, which differs between corners. Each
# SDC is written from a session that read the signed-off database, its SPEF and the sign-off constraints, and that
# session's worst slacks are the reference for the read-back below.
define views_sdc
$$(VIEWS_DIR_$(1))/$(1)_$(2)_$(3).sdc: $(call views_report,$(1)) $$(VIEWS_SIGNOFF_$(1))/parasitics/$(3).spef \
    constraints/$(1)_$(2).sdc scripts/views_sdc.tcl $(call views_partition_libs,$(1),$(3))
	mkdir -p $$(@D) $$(VIEWS_WORK_$(1))
	rm -f $$@.partial* $$(VIEWS_WORK_$(1))/reference_$(2)_$(3).slack
	set -o pipefail; VIEWS_LIBERTY="$(call views_libraries,$(1),$(3))" \
	  VIEWS_ODB=$(call views_database,$(1)) VIEWS_SPEF=$$(VIEWS_SIGNOFF_$(1))/parasitics/$(3).spef \
	  VIEWS_CONSTRAINTS=constraints/$(1)_$(2).sdc VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_SDC=$$@.partial \
	  VIEWS_SLACK=$$(VIEWS_WORK_$(1))/reference_$(2)_$(3).slack \
	  timeout $$(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/views_sdc.tcl \
	  2>&1 | tee $$(VIEWS_WORK_$(1))/sdc_$(2)_$(3).log
	mv $$@.partial $$@

# The hand-off files alone, in sta: the SDC, the netlist, the SPEF and at the top the partition's views, with the
# kit's cells. The functional read-back also reads the level's own view of the corner.
$$(VIEWS_WORK_$(1))/readback_$(2)_$(3).slack: $$(VIEWS_DIR_$(1))/$(1)_$(2)_$(3).sdc $$(VIEWS_DIR_$(1))/$(1).v \
    $$(VIEWS_DIR_$(1))/$(1)_$(3).spef $(call views_partition_libs,$(1),$(3)) \
    $(if $(filter func,$(2)),$(VIEWS_DIR_$(1))/$(1)_$(call views_short,$(3)).lib) scripts/views_readback.tcl
	rm -f $$@
	set -o pipefail; VIEWS_LIBERTY="$(call views_libraries,$(1),$(3))" VIEWS_DESIGN=$(1) \
	  VIEWS_NETLIST=$$(VIEWS_DIR_$(1))/$(1).v VIEWS_SPEF=$$(VIEWS_DIR_$(1))/$(1)_$(3).spef \
	  VIEWS_SDC=$$(VIEWS_DIR_$(1))/$(1)_$(2)_$(3).sdc VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	  VIEWS_VIEW=$(if $(filter func,$(2)),$(VIEWS_DIR_$(1))/$(1)_$(call views_short,$(3)).lib) VIEWS_SLACK=$$@ \
	  timeout $$(VIEWS_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/views_readback.tcl \
	  2>&1 | tee $$(VIEWS_WORK_$(1))/readback_$(2)_$(3).log
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(level),$(corner)))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_sdc,$(level),$(mode),$(corner))))))

# Two bad copies of the functional SDC at the slow corner: one whose port delays lost their reference pins, as the
# sign-off constraints read before the clock tree, and one that names a register that does not exist. The first
# must be read and then change the slacks, and the second must stop the read-back.
VIEWS_SELF_TEST_CORNER = slow_1p08V_125C
define views_sdc_self_test
.PHONY: views-sdc-self-test-$(1)
views-sdc-self-test-$(1): $$(VIEWS_DIR_$(1))/$(1)_func_$(VIEWS_SELF_TEST_CORNER).sdc $$(VIEWS_DIR_$(1))/$(1).v \
    $$(VIEWS_DIR_$(1))/$(1)_$(VIEWS_SELF_TEST_CORNER).spef $(call views_partition_libs,$(1),$(VIEWS_SELF_TEST_CORNER))
	rm -rf $$(VIEWS_WORK_$(1))/sdc_self_test
	mkdir -p $$(VIEWS_WORK_$(1))/sdc_self_test
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $$< >$$(VIEWS_WORK_$(1))/sdc_self_test/unreferenced.sdc
	sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
	  $$< >$$(VIEWS_WORK_$(1))/sdc_self_test/misnamed.sdc
	! grep -q reference_pin $$(VIEWS_WORK_$(1))/sdc_self_test/unreferenced.sdc
	grep -q no_such_register $$(VIEWS_WORK_$(1))/sdc_self_test/misnamed.sdc
	VIEWS_SDC=$$(VIEWS_WORK_$(1))/sdc_self_test/unreferenced.sdc \
	  VIEWS_SLACK=$$(VIEWS_WORK_$(1))/sdc_self_test/unreferenced.slack $(call views_self_test_readback,$(1))
	! $$(PYTHON) scripts/views.py slacks --corners $(VIEWS_SELF_TEST_CORNER) \
	  --output $$(VIEWS_WORK_$(1))/sdc_self_test/unreferenced.txt \
	  --reference $$(VIEWS_WORK_$(1))/reference_func_$(VIEWS_SELF_TEST_CORNER).slack \
	  --readback $$(VIEWS_WORK_$(1))/sdc_self_test/unreferenced.slack
	grep -q "^views-sdc-readback: FAIL: largest difference" $$(VIEWS_WORK_$(1))/sdc_self_test/unreferenced.txt
	! VIEWS_SDC=$$(VIEWS_WORK_$(1))/sdc_self_test/misnamed.sdc \
	  VIEWS_SLACK=$$(VIEWS_WORK_$(1))/sdc_self_test/misnamed.slack $(call views_self_test_readback,$(1))
	test ! -e $$(VIEWS_WORK_$(1))/sdc_self_test/misnamed.slack
	@echo "views-sdc-self-test: PASS on $(1), both bad copies were caught"
endef
views_self_test_readback = VIEWS_LIBERTY="$(call views_libraries,$(1),$(VIEWS_SELF_TEST_CORNER))" \
  VIEWS_DESIGN=$(1) VIEWS_NETLIST=$(VIEWS_DIR_$(1))/$(1).v VIEWS_SPEF=$(VIEWS_DIR_$(1))/$(1)_$(VIEWS_SELF_TEST_CORNER).spef \
  VIEWS_MODE=func VIEWS_CORNER=$(VIEWS_SELF_TEST_CORNER) timeout $(VIEWS_TIMEOUT) sta -no_init -no_splash -threads 1 \
  -exit scripts/views_readback.tcl
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_sdc_self_test,$(level))))

# self-tests of both levels
.PHONY: views-gds-self-test views-lef-self-test views-sdc-self-test
views-gds-self-test: $(addprefix views-gds-self-test-,$(VIEWS_LEVELS))
views-lef-self-test: $(addprefix views-lef-self-test-,$(VIEWS_LEVELS))
views-sdc-self-test: $(addprefix views-sdc-self-test-,$(VIEWS_LEVELS))
