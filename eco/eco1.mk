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
