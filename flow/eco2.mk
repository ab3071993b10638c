# Release 1.4: the second functional ECO of the top, on release 1.3's routed top (flow variant func_eco2)
#
# rtl/ stays release 1.2's and release 1.3's partition change stays a patch (flow/meco1.mk). The changes of the
# AHB slave and the register file, and the bench's new cases, are the patches in eco/eco2/, applied on top of release
# 1.3's patched copy under build/eco2. The patched top is synthesized again, and eco/eco2/handshake_edits.tcl copies
# the changed registers' input cones from that netlist into release 1.3's final top in a round of
# flow/common/eco.tcl (ECO_REPAIR=0). The partition is release 1.3's.

ifndef HEAD_GROUP_FLOW
include flow/flow.mk
endif
ifndef MECO1_WORK
include flow/meco1.mk
endif

ECO2_WORK = build/eco2
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_WORK)/rtl/%,$(RTL_FILES))
ECO2_SYNTH = $(ECO2_WORK)/synth/results/ihp-sg13g2/verifier/base/1_2_yosys.v
ECO2_VARIANT = func_eco2

# release 1.3's patched copy of the RTL, bench and model, with release 1.4's patches on it
# Release 1.3's planted faults of the verdict former are written again for this copy (build/eco2/faults, generated).
MECO1_FAULTS = $(wildcard tests/faults/meco1_*.patch)
$(ECO2_WORK)/patched.stamp: $(MECO1_WORK)/patched.stamp $(ECO2_PATCHES) $(MECO1_FAULTS)
	rm -rf $(ECO2_WORK)/rtl $(ECO2_WORK)/tb $(ECO2_WORK)/model $(ECO2_WORK)/faults
	mkdir -p $(ECO2_WORK)/faults
	cp -r $(MECO1_WORK)/rtl $(MECO1_WORK)/tb $(MECO1_WORK)/model $(ECO2_WORK)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_WORK) <$$patch || exit 1; \
	done
	for fault in $(MECO1_FAULTS); do \
	  sed 's|build/meco1/|build/eco2/|g' $$fault >$(ECO2_WORK)/faults/$$(basename $$fault) || exit 1; \
	done
	cat $(ECO2_RTL_FILES) | sha256sum >$(ECO2_WORK)/rtl.sum.new
	cmp -s $(ECO2_WORK)/rtl.sum.new $(ECO2_WORK)/rtl.sum || mv $(ECO2_WORK)/rtl.sum.new $(ECO2_WORK)/rtl.sum
	rm -f $(ECO2_WORK)/rtl.sum.new
	touch $@

# The RTL's checksum changes only with the RTL, so that a change of the bench alone leaves synthesis and the round.
$(ECO2_WORK)/rtl.sum: $(ECO2_WORK)/patched.stamp

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2_WORK)/patched.stamp

# the patched top, synthesized as release 1.2's was, for the edits and for equivalence
$(ECO2_SYNTH): $(ECO2_WORK)/rtl.sum flow/verifier/config.mk build/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	$(ORFS_STOCK) DESIGN_CONFIG=flow/verifier/config.mk WORK_HOME=$(ECO2_WORK)/synth RTL_FILES="$(ECO2_RTL_FILES)" $@

eco2-synth: $(ECO2_SYNTH)

# the edit list from the new netlist
ECO2_CONES = $(ECO2_WORK)/cones.json
$(ECO2_CONES): $(ECO2_SYNTH) eco/eco2/cones.py
	$(PYTHON) eco/eco2/cones.py $< $@

# The round on release 1.3's top, the database that release 1.2's third round wrote, timed on sign-off's parasitics of
# that database as every earlier round was. The round times the partitions by release 1.2's flow abstracts, whose
# pins and arcs the metal-only change left alone, and the GDS is merged with release 1.3's partition.
ECO2_SOURCE = build/verifier/results/ihp-sg13g2/verifier/eco3
ECO2_PARASITICS = build/signoff/extraction_verifier_eco3/parasitics
ECO2_RESULTS = build/verifier/results/ihp-sg13g2/verifier/$(ECO2_VARIANT)
ECO2_FLOW = $(VERIFIER_FLOW) FLOW_VARIANT=$(ECO2_VARIANT) $(ECO_SETTINGS_verifier)

$(ECO2_PARASITICS)/slow_1p08V_125C.spef: $(ECO2_SOURCE)/6_final.gds
	signoff run signoff/verifier.toml -D top=eco3 $(ECO_SIGNOFF_ARGS_verifier) --only parasitics \
	  --out build/signoff/extraction_verifier_eco3
	test -f $@ -a -f $(ECO2_PARASITICS)/fast_1p32V_m40C.spef

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_PARASITICS)/slow_1p08V_125C.spef $(ECO_SCRIPT) eco/eco2/handshake_edits.tcl \
  $(ECO2_CONES)
	rm -f $@
	$(ECO2_FLOW) HEAD_GROUP_VARIANT=eco run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(abspath $(ECO2_SOURCE))/6_final.odb ECO_PARASITICS=$(abspath $(ECO2_PARASITICS)) \
	  ECO_EDIT_TCL=eco/eco2/handshake_edits.tcl ECO_REPAIR=0 ECO2_CONES=$(abspath $(ECO2_CONES))
	test -f $@

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb $(MECO1_RESULTS)/head_group.lef
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_FLOW) HEAD_GROUP_VARIANT=eco do-6_report
	$(ECO2_FLOW) HEAD_GROUP_VARIANT=$(MECO1_VARIANT) do-gds

.PHONY: eco2
eco2: $(ECO2_SYNTH) $(ECO2_RESULTS)/6_final.gds

# sign-off of the new top, at the sign-off and the release bars
.PHONY: signoff-verifier_eco2 release-verifier_eco2
signoff-verifier_eco2:
	signoff run signoff/verifier_eco2.toml

release-verifier_eco2:
	signoff run signoff/verifier_eco2.toml --release --out build/signoff/release_verifier_eco2

# Every project check on the new top, in a work folder of its own. The partition is release 1.3's, with its sign-off
# run and views. The round's new registers are on no scan chain: release 1.3's chains stay as they were routed.
ECO2_UNSCANNED = u_ahb_slave.access_address_q* u_ahb_slave.launched_q*
ECO2_CHECK_SETTINGS = CHECKS_WORK=build/checks_eco2 HEAD_GROUP_VARIANT=$(MECO1_VARIANT) \
  VERIFIER_VARIANT=$(ECO2_VARIANT) TOP_SIGNOFF=verifier_eco2 PARTITION_SIGNOFF=head_group_meco1 \
  XPROP_DESIGN=eco/verifier_eco2.json XPROP_BENCH=$(ECO2_WORK)/tb XPROP_PARTITION_NETLIST=$(MECO1_SYNTH) \
  TOP_SYNTH_NETLIST=$(ECO2_SYNTH) PARTITION_SPARES_USED=eco/used_spares.csv TOP_UNSCANNED="$(ECO2_UNSCANNED)" \
  TOP_CHECK_ODB=$(ECO2_RESULTS)/6_final.odb VIEWS=build/views_meco1 \
  VIEWS_SIGNOFF_head_group=build/signoff/head_group_meco1 VIEWS_SIGNOFF_verifier=build/signoff/verifier_eco2
.PHONY: checks-layout-eco2 checks-signed-eco2 checks-eco2
checks-layout-eco2: eco2-sources
	$(MAKE) --no-print-directory checks-layout $(ECO2_CHECK_SETTINGS)

checks-signed-eco2:
	$(MAKE) --no-print-directory checks-signed $(ECO2_CHECK_SETTINGS)

checks-eco2:
	status=0; \
	$(MAKE) --no-print-directory checks-layout-eco2 || status=1; \
	$(MAKE) --no-print-directory checks-signed-eco2 || status=1; \
	exit $$status

# hand-off views of the new top, with release 1.3's partition views, which the new top's sign-off read
.PHONY: views-eco2
views-eco2:
	$(MAKE) -j4 --no-print-directory views-verifier HEAD_GROUP_VARIANT=$(MECO1_VARIANT) VERIFIER_VARIANT=$(ECO2_VARIANT) \
	  VIEWS=build/views_eco2 VIEWS_DIR_head_group=build/views_meco1/head_group \
	  VIEWS_SIGNOFF_head_group=build/signoff/head_group_meco1 VIEWS_SIGNOFF_verifier=build/signoff/verifier_eco2

# picture of the region that the round changed, the new cells in red
.PHONY: image-eco2-region
image-eco2-region:
	$(PYTHON_EXE) flow/common/region_image.py $(ECO2_RESULTS)/6_final.def runs/verifier_eco2_region.png 700 \
	  '^(eco2_|u_ahb_slave\.(access_address_q|launched_q))' $(PLATFORM_LEF)/sg13g2_tech.lef \
	  $(PLATFORM_LEF)/sg13g2_stdcell.lef build/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(MECO1_RESULTS)/head_group.lef

# Release 1.4's bench on release 1.3's RTL: the resets and ahb runs must fail, and only they, so the target passes
# when sign-off reports exactly those failures.
ECO2_ON_1_3 = $(ECO2_WORK)/on_release_1_3
.PHONY: eco2-bench-on-1.3
eco2-bench-on-1.3: $(ECO2_WORK)/patched.stamp
	rm -rf $(ECO2_ON_1_3)
	mkdir -p $(ECO2_ON_1_3)
	cp -r $(MECO1_WORK)/rtl $(ECO2_WORK)/tb $(ECO2_ON_1_3)/
	sed 's|build/eco2/rtl/|$(ECO2_ON_1_3)/rtl/|; s|build/eco2/tb/|$(ECO2_ON_1_3)/tb/|' eco/verifier_eco2.json \
	  >$(ECO2_ON_1_3)/design.json
	sed -e 's|^design = .*|design = "$(ECO2_ON_1_3)/design.json"|' -e '/^\[frozen\]/,$$d' signoff/verifier_eco2.toml \
	  >$(ECO2_ON_1_3)/verifier_eco2_on_1_3.toml
	signoff run $(ECO2_ON_1_3)/verifier_eco2_on_1_3.toml --only lock,design,bench \
	  --out build/signoff/eco2_on_release_1_3 || true
	$(PYTHON) eco/eco2/expect_failures.py build/signoff/eco2_on_release_1_3/report.json \
	  bench:run/test=resets bench:run/test=ahb
