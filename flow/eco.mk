# ECO on the routed partition, as the flow variant eco: make eco-head_group

ifndef HEAD_GROUP_FLOW
include flow/flow.mk
endif

# The ECO times the source database on the parasitics that sign-off extracts from it. That extraction runs here,
# with the configuration pointed at the unrepaired database.
ECO_SOURCE ?= $(HEAD_GROUP_RESULTS)/6_final.odb
ECO_PARASITICS ?= build/signoff/head_group_base/parasitics
HEAD_GROUP_ECO = $(HEAD_GROUP_FLOW) FLOW_VARIANT=eco
HEAD_GROUP_ECO_RESULTS = build/head_group/results/ihp-sg13g2/head_group/eco

$(ECO_PARASITICS)/slow_1p08V_125C.spef: $(ECO_SOURCE)
	signoff run signoff/head_group.toml -D partition=base --only parasitics --out $(dir $(ECO_PARASITICS))
	test -f $(ECO_PARASITICS)/slow_1p08V_125C.spef -a -f $(ECO_PARASITICS)/fast_1p32V_m40C.spef

ECO_FILL = $(HEAD_GROUP_ECO_RESULTS)/6_1_fill.odb
ECO_FINAL = $(HEAD_GROUP_ECO_RESULTS)/6_final.gds
ECO_VIEWS = $(HEAD_GROUP_ECO_RESULTS)/head_group_fast.lib

.PHONY: eco-head_group
eco-head_group: $(ECO_VIEWS)

$(ECO_FILL): $(ECO_PARASITICS)/slow_1p08V_125C.spef flow/head_group/eco.tcl
	rm -f $@
	$(HEAD_GROUP_ECO) run RUN_SCRIPT=flow/head_group/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(abspath $(ECO_SOURCE)) ECO_PARASITICS=$(abspath $(ECO_PARASITICS))
	test -f $@

# final report, database, netlist, SPEF and GDS by the flow's own steps
$(ECO_FINAL): $(ECO_FILL)
	cp $(HEAD_GROUP_ECO_RESULTS)/6_1_fill.sdc $(HEAD_GROUP_ECO_RESULTS)/6_final.sdc
	$(HEAD_GROUP_ECO) do-6_report do-gds

# one timing view per corner, each in a session of its own
$(ECO_VIEWS): $(ECO_FINAL)
	for corner in slow typ fast; do \
	  $(HEAD_GROUP_ECO) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	  sed -i "s/^library (head_group)/library (head_group_$$corner)/" $(HEAD_GROUP_ECO_RESULTS)/head_group_$$corner.lib; \
	done
