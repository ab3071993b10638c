# Hand-off views of the signed-off top, included by the top Makefile

# The views read the flow's final results and sign-off's own outputs of both levels (make signoff), and never run the
# flow. Each timing session loads one corner, and each tool runs with one thread: make -j4 views.
VIEWS = build/views
VIEWS_WORK = build/views_work
VIEWS_TIMEOUT ?= 3600
VIEWS_TOP_SIGNOFF ?= build/signoff/verifier
VIEWS_PARTITION_SIGNOFF ?= build/signoff/head_group
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_PARTITION_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_ODB = $(VERIFIER_SIGNED)/6_final.odb

# slow_1p08V_125C gives slow; the SRAMs' fast corner is characterized at -55 C
views_short = $(firstword $(subst _, ,$(1)))
views_libraries = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(VIEWS_SRAM_KIT)/lib/$(VIEWS_SRAM)_$(subst m40C,m55C,$(1)).lib $(2)/head_group_$(call views_short,$(1)).lib

VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/verifier_$(mode)_$(corner).sdc))
VIEWS_READBACKS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/readback_$(mode)_$(corner).slack))
VIEWS_FILES = $(VIEWS)/verifier.gds $(VIEWS)/verifier.lef $(VIEWS)/verifier.v $(VIEWS)/head_group.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/verifier_$(call views_short,$(corner)).lib \
    $(VIEWS)/head_group_$(call views_short,$(corner)).lib $(VIEWS)/verifier_$(corner).spef $(VIEWS)/head_group_$(corner).spef) \
  $(VIEWS_SDCS) $(VIEWS)/reports/gds_check.txt $(VIEWS)/reports/sdc_readback.txt

.PHONY: views views-gds-self-test views-lef-self-test views-sdc-self-test
views: $(VIEWS)/MANIFEST

# Before the manifest, every copy must equal its origin, and every origin be a file that the sign-off runs read or
# wrote, so that the netlists and parasitics belong to these very databases and partition views.
VIEWS_TOP_INPUTS = $(VIEWS_ODB) $(VERIFIER_SIGNED)/6_final.gds $(HEAD_GROUP_SIGNED)/6_final.gds \
  $(foreach corner,slow typ fast,$(HEAD_GROUP_SIGNED)/head_group_$(corner).lib) \
  constraints/verifier_func.sdc constraints/verifier_shift.sdc
VIEWS_TOP_COPIES = $(VIEWS)/verifier.gds=$(VERIFIER_SIGNED)/6_final.gds \
  $(VIEWS)/verifier.v=$(VIEWS_TOP_SIGNOFF)/layout/final.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/verifier_$(corner).spef=$(VIEWS_TOP_SIGNOFF)/parasitics/$(corner).spef \
    $(VIEWS)/head_group_$(call views_short,$(corner)).lib=$(HEAD_GROUP_SIGNED)/head_group_$(call views_short,$(corner)).lib)
VIEWS_PARTITION_INPUTS = $(HEAD_GROUP_SIGNED)/6_final.odb $(HEAD_GROUP_SIGNED)/6_final.gds
VIEWS_PARTITION_COPIES = $(VIEWS)/head_group.v=$(VIEWS_PARTITION_SIGNOFF)/layout/final.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/head_group_$(corner).spef=$(VIEWS_PARTITION_SIGNOFF)/parasitics/$(corner).spef)

# A step that failed, or timed out, may have left its partial output beside the view that it did not replace.
$(VIEWS)/MANIFEST: $(VIEWS_FILES) $(VIEWS_TOP_SIGNOFF)/report.json $(VIEWS_PARTITION_SIGNOFF)/report.json scripts/views.py
	rm -f $(VIEWS)/*.partial*
	$(PYTHON) scripts/views.py inputs --report $(VIEWS_TOP_SIGNOFF)/report.json $(VIEWS_TOP_INPUTS) \
	  $(addprefix --copy ,$(VIEWS_TOP_COPIES))
	$(PYTHON) scripts/views.py inputs --report $(VIEWS_PARTITION_SIGNOFF)/report.json $(VIEWS_PARTITION_INPUTS) \
	  $(addprefix --copy ,$(VIEWS_PARTITION_COPIES))
	$(PYTHON) scripts/views.py manifest --folder $(VIEWS) --output $@

# layout
$(VIEWS)/verifier.gds: $(VERIFIER_SIGNED)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/reports/gds_check.txt: $(VIEWS)/verifier.gds $(HEAD_GROUP_SIGNED)/6_final.gds scripts/views_gds_check.py
	mkdir -p $(VIEWS)/reports
	set -o pipefail; timeout $(VIEWS_TIMEOUT) $(PYTHON_EXE) scripts/views_gds_check.py --gds $< --top verifier \
	  $(VIEWS_GDS_SOURCES) $(VIEWS_GDS_EXPECT) | tee $@.log
	mv $@.log $@

# The partition merged the platform's copy of its SRAM, which lacks only the kit's prBoundary box.
VIEWS_GDS_SOURCES = --source head_group=$(HEAD_GROUP_SIGNED)/6_final.gds \
  --source $(VIEWS_SRAM)=$(VIEWS_SRAM_KIT)/gds/$(VIEWS_SRAM).gds \
  --source $(VIEWS_PARTITION_SRAM)=$(VIEWS_PLATFORM)/gds/$(VIEWS_PARTITION_SRAM).gds
VIEWS_GDS_EXPECT = --expect head_group=4 --expect $(VIEWS_SRAM)=2 --expect $(VIEWS_PARTITION_SRAM)=16

# The partition is emptied in one copy and the log SRAM left undefined in another, and both must fail.
views-gds-self-test: $(VIEWS)/verifier.gds
	timeout $(VIEWS_TIMEOUT) $(PYTHON_EXE) scripts/views_gds_check.py --gds $< --top verifier \
	  $(VIEWS_GDS_SOURCES) $(VIEWS_GDS_EXPECT) --self-test $(VIEWS_WORK)/gds_self_test

$(VIEWS)/verifier.lef: $(VIEWS_ODB) scripts/views_lef.tcl
	mkdir -p $(VIEWS)
	rm -f $@.partial*
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUTPUT=$@.partial \
	  timeout $(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/views_lef.tcl
	mv $@.partial $@

# One input pin of the abstract loses its antenna statements, and the abstract's own check must fail on it.
VIEWS_LEF_TEST_DIR = $(VIEWS_WORK)/lef_self_test
views-lef-self-test: $(VIEWS_ODB) scripts/views_lef.tcl
	rm -rf $(VIEWS_LEF_TEST_DIR)
	mkdir -p $(VIEWS_LEF_TEST_DIR)
	! VIEWS_LEF_SELF_TEST=1 VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUTPUT=$(VIEWS_LEF_TEST_DIR)/verifier.lef \
	  timeout $(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/views_lef.tcl \
	  >$(VIEWS_LEF_TEST_DIR)/log.txt
	cat $(VIEWS_LEF_TEST_DIR)/log.txt
	grep -q "^views-lef: FAIL: input pin .* has no ANTENNAGATEAREA" $(VIEWS_LEF_TEST_DIR)/log.txt
	@echo "views-lef-self-test: PASS, the dropped gate area was caught"

# netlists and parasitics, as sign-off exported and extracted them
$(VIEWS)/verifier.v: $(VIEWS_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/head_group.v: $(VIEWS_PARTITION_SIGNOFF)/layout/final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/verifier_%.spef: $(VIEWS_TOP_SIGNOFF)/parasitics/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/head_group_%.spef: $(VIEWS_PARTITION_SIGNOFF)/parasitics/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

# The partition's views, which time its instances in the top's netlist
$(VIEWS)/head_group_%.lib: $(HEAD_GROUP_SIGNED)/head_group_%.lib
	mkdir -p $(VIEWS)
	cp $< $@

# timing views of the top, one corner a session, from the flow's constraints (scan_en free, as for the partition)
define views_liberty
$(VIEWS)/verifier_$(call views_short,$(1)).lib: $(VIEWS_ODB) $(VIEWS_TOP_SIGNOFF)/parasitics/$(1).spef \
    $(HEAD_GROUP_SIGNED)/head_group_$(call views_short,$(1)).lib flow/verifier/flow.sdc scripts/views_liberty.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	rm -f $$@.partial*
	set -o pipefail; VIEWS_LIBERTY="$(call views_libraries,$(1),$(HEAD_GROUP_SIGNED))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/$(1).spef VIEWS_CONSTRAINTS=flow/verifier/flow.sdc VIEWS_CORNER=$(1) \
	  VIEWS_LIBRARY=verifier_$(call views_short,$(1)) VIEWS_OUTPUT=$$@.partial \
	  timeout $(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/views_liberty.tcl \
	  2>&1 | tee $(VIEWS_WORK)/liberty_$(1).log
	mv $$@.partial $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

# SDC by mode and corner
# The port budgets count from the register clock pin nearest the mean arrival, which differs between corners. Each
# SDC is written from a session that read the signed-off database, its SPEF and the sign-off constraints, and that
# session's worst slacks are the reference for the read-back below.
define views_sdc
$(VIEWS)/verifier_$(1)_$(2).sdc: $(VIEWS_ODB) $(VIEWS_TOP_SIGNOFF)/parasitics/$(2).spef \
    $(HEAD_GROUP_SIGNED)/head_group_$(call views_short,$(2)).lib constraints/verifier_$(1).sdc scripts/views_sdc.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	rm -f $$@.partial* $(VIEWS_WORK)/reference_$(1)_$(2).slack
	set -o pipefail; VIEWS_LIBERTY="$(call views_libraries,$(2),$(HEAD_GROUP_SIGNED))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/$(2).spef VIEWS_CONSTRAINTS=constraints/verifier_$(1).sdc \
	  VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$$@.partial VIEWS_SLACK=$(VIEWS_WORK)/reference_$(1)_$(2).slack \
	  timeout $(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/views_sdc.tcl \
	  2>&1 | tee $(VIEWS_WORK)/sdc_$(1)_$(2).log
	mv $$@.partial $$@

# The hand-off files alone, in sta: the SDC, the netlist, the SPEF and the partition's views, with the kit's cells.
# The functional read-back also reads the top's view of the corner.
$(VIEWS_WORK)/readback_$(1)_$(2).slack: $(VIEWS)/verifier_$(1)_$(2).sdc $(VIEWS)/verifier.v $(VIEWS)/verifier_$(2).spef \
    $(VIEWS)/head_group_$(call views_short,$(2)).lib $(if $(filter func,$(1)),$(VIEWS)/verifier_$(call views_short,$(2)).lib) \
    scripts/views_readback.tcl
	rm -f $$@
	set -o pipefail; VIEWS_LIBERTY="$(call views_libraries,$(2),$(VIEWS))" VIEWS_NETLIST=$(VIEWS)/verifier.v \
	  VIEWS_SPEF=$(VIEWS)/verifier_$(2).spef VIEWS_SDC=$(VIEWS)/verifier_$(1)_$(2).sdc VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	  VIEWS_VIEW=$(if $(filter func,$(1)),$(VIEWS)/verifier_$(call views_short,$(2)).lib) VIEWS_SLACK=$$@ \
	  timeout $(VIEWS_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/views_readback.tcl \
	  2>&1 | tee $(VIEWS_WORK)/readback_$(1)_$(2).log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(mode),$(corner)))))

$(VIEWS)/reports/sdc_readback.txt: $(VIEWS_READBACKS) scripts/views.py
	mkdir -p $(VIEWS)/reports
	$(PYTHON) scripts/views.py slacks --corners $(VIEWS_CORNERS) --output $@ \
	  --reference $(patsubst $(VIEWS_WORK)/readback_%,$(VIEWS_WORK)/reference_%,$(VIEWS_READBACKS)) \
	  --readback $(VIEWS_READBACKS)

# Two bad copies of the functional SDC at the slow corner: one whose port delays lost their reference pins, as the
# sign-off constraints read before the clock tree, and one that names a register that does not exist. The first
# must be read and then change the slacks, and the second must stop the read-back.
VIEWS_SELF_TEST = $(VIEWS_WORK)/sdc_self_test
VIEWS_SELF_TEST_CORNER = slow_1p08V_125C
VIEWS_SELF_TEST_READBACK = VIEWS_LIBERTY="$(call views_libraries,$(VIEWS_SELF_TEST_CORNER),$(VIEWS))" \
  VIEWS_NETLIST=$(VIEWS)/verifier.v VIEWS_SPEF=$(VIEWS)/verifier_$(VIEWS_SELF_TEST_CORNER).spef VIEWS_MODE=func \
  VIEWS_CORNER=$(VIEWS_SELF_TEST_CORNER) timeout $(VIEWS_TIMEOUT) sta -no_init -no_splash -threads 1 -exit \
  scripts/views_readback.tcl
views-sdc-self-test: $(VIEWS)/verifier_func_$(VIEWS_SELF_TEST_CORNER).sdc $(VIEWS)/verifier.v \
    $(VIEWS)/verifier_$(VIEWS_SELF_TEST_CORNER).spef $(VIEWS)/head_group_slow.lib
	rm -rf $(VIEWS_SELF_TEST)
	mkdir -p $(VIEWS_SELF_TEST)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $< >$(VIEWS_SELF_TEST)/unreferenced.sdc
	sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {u_ahb_slave.no_such_register\/CLK}]/' \
	  $< >$(VIEWS_SELF_TEST)/misnamed.sdc
	! grep -q reference_pin $(VIEWS_SELF_TEST)/unreferenced.sdc
	grep -q no_such_register $(VIEWS_SELF_TEST)/misnamed.sdc
	VIEWS_SDC=$(VIEWS_SELF_TEST)/unreferenced.sdc VIEWS_SLACK=$(VIEWS_SELF_TEST)/unreferenced.slack $(VIEWS_SELF_TEST_READBACK)
	! $(PYTHON) scripts/views.py slacks --corners $(VIEWS_SELF_TEST_CORNER) --output $(VIEWS_SELF_TEST)/unreferenced.txt \
	  --reference $(VIEWS_WORK)/reference_func_$(VIEWS_SELF_TEST_CORNER).slack --readback $(VIEWS_SELF_TEST)/unreferenced.slack
	grep -q "^views-sdc-readback: FAIL: largest difference" $(VIEWS_SELF_TEST)/unreferenced.txt
	! VIEWS_SDC=$(VIEWS_SELF_TEST)/misnamed.sdc VIEWS_SLACK=$(VIEWS_SELF_TEST)/misnamed.slack $(VIEWS_SELF_TEST_READBACK)
	test ! -e $(VIEWS_SELF_TEST)/misnamed.slack
	@echo "views-sdc-self-test: PASS, both bad copies were caught"
