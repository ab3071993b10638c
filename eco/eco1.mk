# Release 1.1, the first functional ECO, on release 1.0's routed top (flow variant func_eco1)
#
# Release 1.0's RTL, bench and flow stay as they are, so that make still rebuilds its databases. The RTL and bench
# changes are the patches in eco/, applied to a copy under build/eco1. The patched top is synthesized again for
# equivalence, and eco/log_read_edits.tcl adds the new cells to 1.0's final top (variant eco3) in a round of
# flow/common/eco.tcl that makes only those edits.

ifndef HEAD_GROUP_FLOW
include flow/flow.mk
endif
ifndef ECO_SCRIPT
include flow/eco.mk
endif

ECO1_WORK = build/eco1
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_WORK)/rtl/%,$(RTL_FILES))
ECO1_SYNTH = $(ECO1_WORK)/synth/results/ihp-sg13g2/verifier/base/1_2_yosys.v
ECO1_VARIANT = func_eco1

# patched copy of the RTL and bench
$(ECO1_WORK)/patched.stamp: $(RTL_FILES) $(wildcard tb/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_WORK)/rtl $(ECO1_WORK)/tb
	mkdir -p $(ECO1_WORK)
	cp -r rtl tb $(ECO1_WORK)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_WORK) <$$patch || exit 1; \
	done
	touch $@

.PHONY: eco1-sources eco1-synth eco1 eco1-signoff
eco1-sources: $(ECO1_WORK)/patched.stamp

# the patched top, synthesized as release 1.0's was
$(ECO1_SYNTH): $(ECO1_WORK)/patched.stamp flow/verifier/config.mk build/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	$(ORFS_STOCK) DESIGN_CONFIG=flow/verifier/config.mk WORK_HOME=$(ECO1_WORK)/synth RTL_FILES="$(ECO1_RTL_FILES)" $@

eco1-synth: $(ECO1_SYNTH)

# the patch on the routed database
ECO_EDIT_verifier_$(ECO1_VARIANT) = eco/log_read_edits.tcl
ECO_EDIT_SETTINGS_verifier_$(ECO1_VARIANT) = ECO_EDIT_TCL=$(ECO_EDIT_verifier_$(ECO1_VARIANT)) ECO_REPAIR=0
$(eval $(call eco_round,verifier,VERIFIER_FLOW,eco3,$(ECO1_VARIANT)))

eco1: $(ECO1_SYNTH) $(verifier_$(ECO1_VARIANT)_RESULTS)/6_final.gds

eco1-signoff: eco1
	signoff run signoff/verifier_eco1.toml

# setup slack of the paths that the patch touches, release 1.0's top beside the ECO's, from their sign-off runs
.PHONY: eco1-paths
eco1-paths:
	mkdir -p $(ECO1_WORK)/paths
	for run in verifier verifier_eco1; do \
	  TOP_SIGNOFF=$$run CORNER=slow timeout $(CHECK_TIMEOUT) sta -no_init -exit eco/log_read_paths.tcl \
	    >$(ECO1_WORK)/paths/$$run.log 2>&1 || { tail -n 5 $(ECO1_WORK)/paths/$$run.log; exit 1; }; \
	  grep "^log-read-paths:" $(ECO1_WORK)/paths/$$run.log; \
	done

# The ECO's bench on release 1.0: the patched bench with 1.0's RTL, and with 1.0's synthesized and final netlists in
# sign-off's gate-level runs. It must fail, and only in the run that holds the LOG reads (ahb), so the target passes
# when sign-off reports exactly that failure.
ECO1_ON_1_0 = $(ECO1_WORK)/on_release_1_0
.PHONY: eco1-bench-on-1.0
eco1-bench-on-1.0: $(ECO1_WORK)/patched.stamp
	rm -rf $(ECO1_ON_1_0)
	mkdir -p $(ECO1_ON_1_0)
	cp -r rtl $(ECO1_WORK)/tb $(ECO1_ON_1_0)/
	sed 's|build/eco1/|$(ECO1_ON_1_0)/|' eco/verifier_eco1.json >$(ECO1_ON_1_0)/design.json
	sed -e 's|^design = .*|design = "$(ECO1_ON_1_0)/design.json"|' \
	  -e 's|^synth = .*|synth = "$(VERIFIER_RESULTS)/1_2_yosys.v"|' -e 's|^top = .*|top = "eco3"|' \
	  -e '/^\[frozen\]/,$$d' signoff/verifier_eco1.toml >$(ECO1_ON_1_0)/verifier_eco1_on_1_0.toml
	signoff run $(ECO1_ON_1_0)/verifier_eco1_on_1_0.toml --only lock,design,bench,gatesim \
	  --out build/signoff/eco1_on_release_1_0 || true
	$(PYTHON) eco/expect_failures.py build/signoff/eco1_on_release_1_0/report.json \
	  bench:run/test=ahb gatesim

# release bars and hand-off views of the ECO's top, beside release 1.0's
.PHONY: release-verifier_eco1 views-eco1
release-verifier_eco1:
	signoff run signoff/verifier_eco1.toml --release --out build/signoff/release_verifier_eco1

views-eco1:
	$(MAKE) --no-print-directory views VERIFIER_VARIANT=$(ECO1_VARIANT) VIEWS_TOP_SIGNOFF=build/signoff/verifier_eco1 \
	  VIEWS=build/views_eco1 VIEWS_WORK=build/views_eco1_work

# picture of the region that the patch changed, the added cells in red
.PHONY: image-eco1-region
image-eco1-region:
	$(PYTHON_EXE) eco/region_image.py $(verifier_$(ECO1_VARIANT)_RESULTS)/6_final.def runs/verifier_eco1_region.png 700 \
	  '^(eco1_|u_count_log\.(wrapped|unwritten)_q)' $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  build/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(HEAD_GROUP_SIGNED)/head_group.lef
# Project checks on the ECO's top with release 1.0's partition, the same lists as release 1.0's in a work folder of
# their own, so that both can run side by side. Every input comes from the ECO: the patched RTL and bench, its
# synthesized netlist, the variant func_eco1 and sign-off's run verifier_eco1, and a missing one fails its check.
# The ECO's bench reads five count log entries more than release 1.0's (eco/xprop_tb.patch).
ECO1_CHECK_SETTINGS = CHECKS_WORK=build/checks_eco1 VERIFIER_VARIANT=$(ECO1_VARIANT) TOP_SIGNOFF=verifier_eco1 \
  XPROP_DESIGN=eco/verifier_eco1.json XPROP_BENCH=$(ECO1_WORK)/tb XPROP_READS=10 TOP_SYNTH_NETLIST=$(ECO1_SYNTH) \
  TOP_CHECK_ODB=$(verifier_$(ECO1_VARIANT)_RESULTS)/6_final.odb TOP_UNSCANNED="$(ECO1_UNSCANNED)"
# The ECO's two registers are on no chain: the chains of release 1.0 stay as they were routed.
ECO1_UNSCANNED = u_count_log.wrapped_q* u_count_log.unwritten_q*
.PHONY: checks-layout-eco1 checks-signed-eco1 checks-eco1
checks-layout-eco1: eco1-sources
	$(MAKE) --no-print-directory checks-layout $(ECO1_CHECK_SETTINGS)

checks-signed-eco1:
	$(MAKE) --no-print-directory checks-signed $(ECO1_CHECK_SETTINGS)

checks-eco1:
	status=0; \
	$(MAKE) --no-print-directory checks-layout-eco1 || status=1; \
	$(MAKE) --no-print-directory checks-signed-eco1 || status=1; \
	exit $$status
