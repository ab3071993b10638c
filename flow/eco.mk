# ECO on a routed level, as the flow variant eco: make eco-head_group, make eco-verifier

ifndef HEAD_GROUP_FLOW
include flow/flow.mk
endif

# The ECO times the routed database on the parasitics that sign-off extracts from it, so that extraction runs first,
# with the level's configuration pointed at the database before the ECO (-D LEVEL=base). The ECO then repairs
# capacitance, setup and hold, routes only what it touched, and the flow's own steps write the report, netlist, SPEF
# and GDS. A partition's views follow, one corner per session.
ECO_SCRIPT = flow/common/eco.tcl
# The partition's ECO repairs setup to 0.3 ns, so that sign-off's slack keeps room for the kit's later Liberty
# (config.mk, SETUP_SLACK_MARGIN); a round with 0.1 ended at +0.050 ns.
ECO_SETTINGS_head_group = ECO_ROUTE_LAYERS_TCL=flow/common/global_route_layers.tcl ECO_SETUP_MARGIN=0.3
# At the top, the repairs keep wider margins, since the nets that the ECO adds are timed without wires: a first round
# with the partition's margins left -0.073 ns of setup and SRAM pins over their slew and capacitance limits.
ECO_SETTINGS_verifier = ECO_ROUTE_LAYERS_TCL=flow/verifier/route_layers.tcl ECO_CASE_PORTS=test_mode \
  ECO_SETUP_MARGIN=0.3 ECO_CAP_MARGIN=30 ECO_SLEW_MARGIN=20
ECO_SIGNOFF_VAR_head_group = partition
ECO_SIGNOFF_VAR_verifier = top
# The top's extraction names the partition's Liberty views only because sign-off loads every corner's libraries; the
# SPEF does not depend on them. The top's ECO rounds belong to release 1.2's layout, whose flow times the partition by
# the flow's abstracts, so the extraction names those and needs no partition sign-off before it.
ECO_SIGNOFF_ARGS_verifier = -D partition_views=build/head_group/results/ihp-sg13g2/head_group/eco

# A round reads the database of SOURCE and writes the variant VARIANT. The top takes a second round on its first
# round's database and sign-off parasitics, because the nets that a round adds are timed without wires, and the
# second round sees them routed (the first left -0.67 ns of setup and SRAM inputs over their slew limit).
# The source's extraction has a folder of its own, apart from the configurations' sign-off folders (build/signoff/
# verifier_eco2 is that of release 1.4's top).
define eco_round
$(1)_$(4)_FLOW = $$($(2)) FLOW_VARIANT=$(4) $$(ECO_SETTINGS_$(1)) $$(ECO_EDIT_SETTINGS_$(1)_$(4))
$(1)_$(4)_SOURCE = build/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_final.odb
$(1)_$(4)_PARASITICS = build/signoff/extraction_$(1)_$(3)/parasitics
$(1)_$(4)_RESULTS = build/$(1)/results/ihp-sg13g2/$(1)/$(4)

$$($(1)_$(4)_PARASITICS)/slow_1p08V_125C.spef: build/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_final.gds
	signoff run signoff/$(1).toml -D $$(ECO_SIGNOFF_VAR_$(1))=$(3) $$(ECO_SIGNOFF_ARGS_$(1)) --only parasitics \
	  --out build/signoff/extraction_$(1)_$(3)
	test -f $$($(1)_$(4)_PARASITICS)/slow_1p08V_125C.spef -a -f $$($(1)_$(4)_PARASITICS)/fast_1p32V_m40C.spef

$$($(1)_$(4)_RESULTS)/6_1_fill.odb: $$($(1)_$(4)_PARASITICS)/slow_1p08V_125C.spef $$(ECO_SCRIPT) $$(ECO_EDIT_$(1)_$(4))
	rm -f $$@
	$$($(1)_$(4)_FLOW) run RUN_SCRIPT=$$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$$(abspath $$($(1)_$(4)_SOURCE)) ECO_PARASITICS=$$(abspath $$($(1)_$(4)_PARASITICS))
	test -f $$@

$$($(1)_$(4)_RESULTS)/6_final.gds: $$($(1)_$(4)_RESULTS)/6_1_fill.odb
	cp $$($(1)_$(4)_RESULTS)/6_1_fill.sdc $$($(1)_$(4)_RESULTS)/6_final.sdc
	$$($(1)_$(4)_FLOW) do-6_report do-gds
endef

# The third round at the top makes one edit and no repairs: after the second, sign-off read two count-log SRAM inputs
# over their slew limit (0.680 and 0.654 ns against 0.595 ns, verifier_signoff_1) on nets up to 300 um long, which
# repair_design had judged without their wires. A buffer goes beside every SRAM input over 0.45 ns on sign-off's
# wires (three quarters of the limit), 20 um off the macro's edge.
# The same round gives a sg13g2_buf_4 to every net whose standard-cell inputs read over 1.9 ns (three quarters of their
# 2.507 ns), after one that the second round had built read 2.516 ns in sign-off (make_signoff_3).
# It also buffers every SRAM output over 0.048 pF, three quarters of its 0.064 pF, after sign-off read up to 75.45 fF
# on the count log's read data in the layout with spare cells (verifier_signoff_11).
ECO_EDIT_verifier_eco3 = flow/verifier/eco_slew_edits.tcl
ECO_EDIT_SETTINGS_verifier_eco3 = ECO_EDIT_TCL=$(ECO_EDIT_verifier_eco3) ECO_REPAIR=0 ECO_SRAM_PIN_SLEW=0.45 \
  ECO_SRAM_PIN_OFFSET=20 ECO_SRAM_BUFFER=sg13g2_buf_4 ECO_CELL_PIN_SLEW=1.9 ECO_DRIVER_BUFFER=sg13g2_buf_4 \
  ECO_SRAM_OUTPUT_CAP=0.048

# The partition's round first buffers the clock pins that lie over 500 um from the cell that drives their net. On
# make_signoff_2's partition the three pins that read 153 to 197 ps of slew at the slow corner (up to 152.8 ps at
# typical, against sign-off's 150) lay 848 to 920 um away, and the next at 634 um read 126 ps.
ECO_EDIT_head_group_eco = flow/common/eco_clock_pins.tcl
ECO_EDIT_SETTINGS_head_group_eco = ECO_EDIT_TCL=$(ECO_EDIT_head_group_eco) ECO_CLOCK_PIN_REACH=500 \
  ECO_CLOCK_BUFFER=sg13g2_buf_8

$(eval $(call eco_round,head_group,HEAD_GROUP_FLOW,base,eco))
$(eval $(call eco_round,verifier,VERIFIER_FLOW,base,eco))
$(eval $(call eco_round,verifier,VERIFIER_FLOW,eco,eco2))
$(eval $(call eco_round,verifier,VERIFIER_FLOW,eco2,eco3))

# one timing view per corner, each in a session of its own
# The abstract that the top's flow and sign-off read is then written again by scripts/views_lef.tcl, as the hand-off
# abstract is, with each pin's antenna areas from the routed partition, so that the top's antenna repair and check
# count the gates and drivers behind the partition's pins.
$(head_group_eco_RESULTS)/head_group_fast.lib: $(head_group_eco_RESULTS)/6_final.gds scripts/views_lef.tcl
	for corner in slow typ fast; do \
	  $(head_group_eco_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	  sed -i "s/^library (head_group)/library (head_group_$$corner)/" $(head_group_eco_RESULTS)/head_group_$$corner.lib; \
	done
	rm -f $(head_group_eco_RESULTS)/head_group.lef.partial
	VIEWS_ODB=$(head_group_eco_RESULTS)/6_final.odb VIEWS_OUTPUT=$(head_group_eco_RESULTS)/head_group.lef.partial \
	  openroad -no_splash -no_init -threads 1 -exit scripts/views_lef.tcl \
	  | tee build/head_group/logs/ihp-sg13g2/head_group/eco/abstract_antenna.log
	grep -q "^views-lef: head_group," build/head_group/logs/ihp-sg13g2/head_group/eco/abstract_antenna.log
	mv $(head_group_eco_RESULTS)/head_group.lef.partial $(head_group_eco_RESULTS)/head_group.lef

.PHONY: eco-head_group eco-verifier
eco-head_group: $(head_group_eco_RESULTS)/head_group_fast.lib
eco-verifier: $(verifier_eco3_RESULTS)/6_final.gds
