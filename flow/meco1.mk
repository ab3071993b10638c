# Release 1.3: the rewrite rule changed by metal only on release 1.2's final databases (flow variant meco1)

ifndef HEAD_GROUP_FLOW
include flow/flow.mk
endif

PYTHON_EXE ?= python3
MECO1_WORK = build/meco1
MECO1_PATCHES = $(sort $(wildcard eco/*.patch))
MECO1_RTL_FILES = $(patsubst rtl/%,$(MECO1_WORK)/rtl/%,$(RTL_FILES))

# patched copy of the RTL, bench and model
$(MECO1_WORK)/patched.stamp: $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(MECO1_PATCHES)
	rm -rf $(MECO1_WORK)/rtl $(MECO1_WORK)/tb $(MECO1_WORK)/model
	mkdir -p $(MECO1_WORK)
	cp -r rtl tb model $(MECO1_WORK)/
	for patch in $(MECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(MECO1_WORK) <$$patch || exit 1; \
	done
	touch $@

.PHONY: meco1-sources meco1-synth
meco1-sources: $(MECO1_WORK)/patched.stamp

# the patched partition, synthesized as release 1.2's was, for equivalence with the changed netlist
MECO1_SYNTH = $(MECO1_WORK)/synth/results/ihp-sg13g2/head_group/base/1_2_yosys.v
$(MECO1_SYNTH): $(MECO1_WORK)/patched.stamp flow/head_group/config.mk build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	$(ORFS_STOCK) DESIGN_CONFIG=flow/head_group/config.mk WORK_HOME=$(MECO1_WORK)/synth RTL_FILES="$(MECO1_RTL_FILES)" $@

meco1-synth: $(MECO1_SYNTH)

# The change on release 1.2's final partition: the changed nets are routed in a scratch session from the DEF with
# every other net held as special wiring, and their wiring is spliced into a copy of the database
# (flow/head_group/meco1.py). The flow's own steps then write the report, netlist, SPEF and GDS.
MECO1_VARIANT = meco1
MECO1_SOURCE = build/head_group/results/ihp-sg13g2/head_group/eco
MECO1_RESULTS = build/head_group/results/ihp-sg13g2/head_group/$(MECO1_VARIANT)
MECO1_LOGS = build/head_group/logs/ihp-sg13g2/head_group/$(MECO1_VARIANT)
MECO1_REPORTS = build/head_group/reports/ihp-sg13g2/head_group/$(MECO1_VARIANT)
MECO1_FLOW = $(HEAD_GROUP_FLOW) FLOW_VARIANT=$(MECO1_VARIANT)
MECO1_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
MECO1_ENV = MECO1_LEFS="$(MECO1_LEFS)" MECO1_ROUTE_LAYERS_TCL=flow/common/global_route_layers.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 NUM_CORES=$(NUM_CORES)

$(MECO1_RESULTS)/wiring.json: $(MECO1_SOURCE)/6_final.def flow/head_group/meco1.py build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	mkdir -p $(@D) $(MECO1_LOGS) $(MECO1_REPORTS)
	rm -f $@ $(MECO1_RESULTS)/6_1_fill.* $(MECO1_RESULTS)/6_final.*
	set -o pipefail; $(MECO1_ENV) openroad -python -no_splash -exit flow/head_group/meco1.py route \
	  $(MECO1_SOURCE)/6_final.def $@.partial $(MECO1_REPORTS) 2>&1 | tee $(MECO1_LOGS)/5_4_meco1_route.log
	mv $@.partial $@

$(MECO1_RESULTS)/6_1_fill.odb: $(MECO1_RESULTS)/wiring.json eco/used_spares.csv
	rm -f $@
	set -o pipefail; openroad -python -no_splash -exit flow/head_group/meco1.py splice \
	  $(MECO1_SOURCE)/6_final.odb $< $@.partial 2>&1 | tee $(MECO1_LOGS)/5_5_meco1_splice.log
	cp $(MECO1_SOURCE)/6_final.sdc $(MECO1_RESULTS)/6_1_fill.sdc
	mv $@.partial $@

# The report writes 6_final.def, which the GDS merge reads, so the two run one after the other even under make -j.
$(MECO1_RESULTS)/6_final.gds: $(MECO1_RESULTS)/6_1_fill.odb
	cp $(MECO1_RESULTS)/6_1_fill.sdc $(MECO1_RESULTS)/6_final.sdc
	$(MECO1_FLOW) do-6_report
	$(MECO1_FLOW) do-gds

.PHONY: meco1-head_group
meco1-head_group: $(MECO1_SYNTH) $(MECO1_RESULTS)/6_final.gds

# The top keeps release 1.2's database unchanged, and only its GDS is merged again with the changed partition's.
MECO1_TOP_SOURCE = build/verifier/results/ihp-sg13g2/verifier/eco3
MECO1_TOP_RESULTS = build/verifier/results/ihp-sg13g2/verifier/$(MECO1_VARIANT)
MECO1_TOP_FLOW = $(VERIFIER_FLOW) FLOW_VARIANT=$(MECO1_VARIANT) HEAD_GROUP_VARIANT=$(MECO1_VARIANT)

$(MECO1_RESULTS)/head_group.lef: $(MECO1_RESULTS)/6_final.gds scripts/views_lef.tcl
	rm -f $@.partial
	set -o pipefail; VIEWS_ODB=$(MECO1_RESULTS)/6_final.odb VIEWS_OUTPUT=$@.partial \
	  openroad -no_splash -no_init -threads 1 -exit scripts/views_lef.tcl | tee $(MECO1_LOGS)/abstract_antenna.log
	grep -q "^views-lef: head_group," $(MECO1_LOGS)/abstract_antenna.log
	mv $@.partial $@

$(MECO1_TOP_RESULTS)/6_final.gds: $(MECO1_RESULTS)/head_group.lef $(MECO1_RESULTS)/6_final.gds $(MECO1_TOP_SOURCE)/6_final.odb
	mkdir -p $(@D) $(subst /results/,/logs/,$(@D)) $(subst /results/,/reports/,$(@D))
	rm -f $(@D)/6_*
	for file in 6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.spef; do \
	  cp $(MECO1_TOP_SOURCE)/$$file $(@D)/$$file || exit 1; \
	done
	$(MECO1_TOP_FLOW) do-gds

.PHONY: meco1-verifier meco1
meco1-verifier: $(MECO1_TOP_RESULTS)/6_final.gds
meco1: meco1-head_group meco1-verifier

# sign-off of both changed levels, at the sign-off and the release bars
.PHONY: signoff-head_group_meco1 signoff-verifier_meco1 release-head_group_meco1 release-verifier_meco1
signoff-head_group_meco1:
	signoff run signoff/head_group_meco1.toml

signoff-verifier_meco1:
	signoff run signoff/verifier_meco1.toml

release-head_group_meco1:
	signoff run signoff/head_group_meco1.toml --release --out build/signoff/release_head_group_meco1

release-verifier_meco1:
	signoff run signoff/verifier_meco1.toml --release --out build/signoff/release_verifier_meco1

# Release 1.2's partition is extracted by sign-off, alone, for the slacks of the changed endpoints before the change.
MECO1_BEFORE = build/signoff/head_group_release_1_2
$(MECO1_BEFORE)/parasitics/fast_1p32V_m40C.spef: $(MECO1_SOURCE)/6_final.gds
	signoff run signoff/head_group.toml --only parasitics --out $(MECO1_BEFORE)
	test -f $(MECO1_BEFORE)/parasitics/slow_1p08V_125C.spef -a -f $@

# slacks of every register input behind the routed nets, before and after, slow setup and fast hold
MECO1_PATHS = $(MECO1_WORK)/paths
.PHONY: meco1-paths
meco1-paths: $(MECO1_BEFORE)/parasitics/fast_1p32V_m40C.spef
	mkdir -p $(MECO1_PATHS)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(MECO1_RESULTS)/wiring.json'))['nets']))" \
	  >$(MECO1_PATHS)/nets.txt
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  ROOT=$(CURDIR) CORNER=$$corner NETLIST=build/signoff/head_group_meco1/layout/final.v \
	    SPEF=build/signoff/head_group_meco1/parasitics/$$spef.spef NETS="$$(cat $(MECO1_PATHS)/nets.txt)" \
	    OUTPUT=$(MECO1_PATHS)/after_$$corner.txt timeout $(CHECK_TIMEOUT) sta -no_init -exit flow/head_group/meco1_paths.tcl \
	    >$(MECO1_PATHS)/after_$$corner.log 2>&1 || { tail -n 3 $(MECO1_PATHS)/after_$$corner.log; exit 1; }; \
	  ROOT=$(CURDIR) CORNER=$$corner NETLIST=$(MECO1_BEFORE)/layout/final.v SPEF=$(MECO1_BEFORE)/parasitics/$$spef.spef \
	    NETS=- MECO1_ENDPOINTS=$(MECO1_PATHS)/after_$$corner.txt OUTPUT=$(MECO1_PATHS)/before_$$corner.txt \
	    timeout $(CHECK_TIMEOUT) sta -no_init -exit flow/head_group/meco1_paths.tcl \
	    >$(MECO1_PATHS)/before_$$corner.log 2>&1 || { tail -n 3 $(MECO1_PATHS)/before_$$corner.log; exit 1; }; \
	  join <(sort $(MECO1_PATHS)/before_$$corner.txt) <(sort $(MECO1_PATHS)/after_$$corner.txt) \
	    | awk -v corner=$$corner '{ printf "meco1-paths: %s %s %.3f -> %.3f\n", corner, $$1, $$2, $$3 }' \
	    | tee $(MECO1_PATHS)/endpoints_$$corner.txt; \
	done

# views: the partition's Liberty views first, which the top's sign-off reads, then the rest of both levels'
MECO1_VIEWS_SETTINGS = HEAD_GROUP_VARIANT=$(MECO1_VARIANT) VERIFIER_VARIANT=$(MECO1_VARIANT) VIEWS=build/views_meco1 \
  VIEWS_SIGNOFF_head_group=build/signoff/head_group_meco1 VIEWS_SIGNOFF_verifier=build/signoff/verifier_meco1
.PHONY: views-meco1-liberty views-meco1
views-meco1-liberty:
	$(MAKE) -j3 --no-print-directory views-head_group-liberty $(MECO1_VIEWS_SETTINGS)

views-meco1:
	$(MAKE) -j4 --no-print-directory views $(MECO1_VIEWS_SETTINGS)

# Every project check on the changed top, in a work folder of its own. The used spares are listed in eco/.
MECO1_CHECK_SETTINGS = CHECKS_WORK=build/checks_meco1 HEAD_GROUP_VARIANT=$(MECO1_VARIANT) \
  VERIFIER_VARIANT=$(MECO1_VARIANT) TOP_SIGNOFF=verifier_meco1 PARTITION_SIGNOFF=head_group_meco1 \
  XPROP_DESIGN=eco/verifier_meco1.json XPROP_BENCH=$(MECO1_WORK)/tb XPROP_PARTITION_NETLIST=$(MECO1_SYNTH) \
  PARTITION_SPARES_USED=eco/used_spares.csv \
  TOP_CHECK_ODB=$(MECO1_TOP_RESULTS)/6_final.odb VIEWS=build/views_meco1 \
  VIEWS_SIGNOFF_head_group=build/signoff/head_group_meco1 VIEWS_SIGNOFF_verifier=build/signoff/verifier_meco1
.PHONY: checks-layout-meco1 checks-signed-meco1 checks-meco1
checks-layout-meco1: meco1-sources
	$(MAKE) --no-print-directory checks-layout $(MECO1_CHECK_SETTINGS)

checks-signed-meco1:
	$(MAKE) --no-print-directory checks-signed $(MECO1_CHECK_SETTINGS)

checks-meco1:
	status=0; \
	$(MAKE) --no-print-directory checks-layout-meco1 || status=1; \
	$(MAKE) --no-print-directory checks-signed-meco1 || status=1; \
	exit $$status

# every other net's wiring and the clock nets against release 1.2's
.PHONY: meco1-compare
meco1-compare:
	set -o pipefail; timeout $(CHECK_TIMEOUT) openroad -python -no_splash -exit flow/head_group/meco1_compare.py \
	  $(MECO1_SOURCE)/6_final.odb $(MECO1_RESULTS)/6_final.odb $(MECO1_RESULTS)/wiring.json \
	  | tee $(MECO1_WORK)/compare.log
	grep -q "^meco1-compare: PASS" $(MECO1_WORK)/compare.log

# picture of the changed region, the wired spares filled in red
.PHONY: image-meco1-region
image-meco1-region:
	$(PYTHON_EXE) flow/common/region_image.py $(MECO1_RESULTS)/6_final.def runs/head_group_meco1_region.png 900 \
	  "^($$(tail -n +3 eco/used_spares.csv | cut -d, -f1 | paste -sd'|'))$$" $(PLATFORM_LEF)/sg13g2_tech.lef \
	  $(PLATFORM_LEF)/sg13g2_stdcell.lef build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# The top's database of release 1.3 is release 1.2's: every file that make meco1-verifier copies must equal its
# source by SHA-256. It stands in for sign-off's frozen check of verifier_meco1, which cannot compare a layout with
# itself (signoff/pending). MECO1_TOP_REFERENCE names another variant to see it fail.
MECO1_TOP_REFERENCE ?= $(MECO1_TOP_SOURCE)
.PHONY: meco1-top-unchanged
meco1-top-unchanged:
	status=0; \
	for file in 6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.spef; do \
	  test -f $(MECO1_TOP_REFERENCE)/$$file -a -f $(MECO1_TOP_RESULTS)/$$file || { echo "meco1-top-unchanged: FAIL: $$file missing"; status=1; continue; }; \
	  a=$$(sha256sum <$(MECO1_TOP_REFERENCE)/$$file | cut -c1-64); b=$$(sha256sum <$(MECO1_TOP_RESULTS)/$$file | cut -c1-64); \
	  if [ "$$a" = "$$b" ]; then echo "meco1-top-unchanged: $$file $$b"; else echo "meco1-top-unchanged: FAIL: $$file $$b differs from $$a"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "meco1-top-unchanged: PASS: the top's database and its files are release 1.2's"; exit $$status
