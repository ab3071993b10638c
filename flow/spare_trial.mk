# Trial metal-only change with a spare cluster on the partition's ECO database, as the flow variant spare_trial

ifndef HEAD_GROUP_FLOW
include flow/flow.mk
endif

PYTHON_EXE ?= python3
NUM_CORES ?= 4
CHECK_TIMEOUT ?= 7200
SPARE_TRIAL_VARIANT = spare_trial
SPARE_TRIAL_SOURCE = build/head_group/results/ihp-sg13g2/head_group/eco/6_final.odb
SPARE_TRIAL_RESULTS = build/head_group/results/ihp-sg13g2/head_group/$(SPARE_TRIAL_VARIANT)
SPARE_TRIAL_LOGS = build/head_group/logs/ihp-sg13g2/head_group/$(SPARE_TRIAL_VARIANT)
SPARE_TRIAL_REPORTS = build/head_group/reports/ihp-sg13g2/head_group/$(SPARE_TRIAL_VARIANT)

# Cluster r1c4 lies near the middle of the core and is clocked by core_clk. A net qualifies when all its pins lie
# 250 +- 25 um from the spare's pin and its register has 2 ns of setup and 0.2 ns of hold to spare.
SPARE_TRIAL_FLOW = $(HEAD_GROUP_FLOW) FLOW_VARIANT=$(SPARE_TRIAL_VARIANT) SPARE_TRIAL_CLUSTER=r1c4 \
  SPARE_TRIAL_REACH=250 SPARE_TRIAL_TOLERANCE=25 SPARE_TRIAL_SETUP_SLACK=2.0 SPARE_TRIAL_HOLD_SLACK=0.2 \
  SPARE_TRIAL_ROUTE_LAYERS_TCL=flow/common/global_route_layers.tcl

# The trial reads its own copy of the source, so that an ECO database written during the run is never read
# halfway; the copy is removed once the trial's database is written.
$(SPARE_TRIAL_RESULTS)/6_1_fill.odb: $(SPARE_TRIAL_SOURCE) flow/spare_trial.tcl
	mkdir -p $(@D)
	rm -f $@ $(SPARE_TRIAL_RESULTS)/6_final.*
	cp $(SPARE_TRIAL_SOURCE) $(SPARE_TRIAL_RESULTS)/source.odb
	mkdir -p $(SPARE_TRIAL_LOGS)
	cd $(SPARE_TRIAL_RESULTS) && sha256sum source.odb >$(abspath $(SPARE_TRIAL_LOGS))/source.sha256
	$(SPARE_TRIAL_FLOW) run RUN_SCRIPT=flow/spare_trial.tcl RUN_LOG_NAME_STEM=5_4_spare_trial \
	  SPARE_TRIAL_SOURCE=$(abspath $(SPARE_TRIAL_RESULTS)/source.odb)
	grep -q "^spare-trial: written" $(SPARE_TRIAL_LOGS)/5_4_spare_trial.log
	rm -f $(SPARE_TRIAL_RESULTS)/source.odb

$(SPARE_TRIAL_RESULTS)/6_final.gds: $(SPARE_TRIAL_RESULTS)/6_1_fill.odb
	cp $(SPARE_TRIAL_RESULTS)/6_1_fill.sdc $(SPARE_TRIAL_RESULTS)/6_final.sdc
	$(SPARE_TRIAL_FLOW) do-6_report do-gds

# strict antenna reading of the trial's GDS
# The partition passes up to the ratio that the strict reading lets stand. The gates of the changed nets, whose
# boxes the trial writes to spare_trial_gates.txt (name, then corners in um), must carry no marker at all, so that
# none of them is over 200.
SPARE_TRIAL_GATES = $(SPARE_TRIAL_RESULTS)/spare_trial_gates.txt
SPARE_TRIAL_ANTENNA = $(SPARE_TRIAL_REPORTS)/antenna_strict

# markers of a strict reading's log ($(2)) inside the gate boxes of $(1)
define spare_trial_gate_markers
test -s $(1) || { echo "spare-trial: FAIL: no gate list $(1)"; exit 1; }; \
grep -Eq "^antenna: (PASS|FAIL)" $(2) || { echo "spare-trial: FAIL: the strict antenna reading gave no verdict ($(2))"; exit 1; }; \
awk 'NR == FNR { gates[++count] = $$0; next } \
  /^antenna: (over the kit|Ant\.)/ { \
    line = $$0; \
    while (match(line, /[-0-9.]+, ?[-0-9.]+/)) { \
      split(substr(line, RSTART, RLENGTH), point, /, ?/); \
      line = substr(line, RSTART + RLENGTH); \
      for (gate = 1; gate <= count; gate++) { \
        split(gates[gate], box, " "); \
        if (point[1] >= box[2] && point[1] <= box[4] && point[2] >= box[3] && point[2] <= box[5]) { \
          print "spare-trial: antenna marker at (" point[1] ", " point[2] ") on " box[1]; found++ } } } } \
  END { if (found) { print "spare-trial: FAIL: " found " strict antenna markers on the changed nets"; exit 1 } \
    print "spare-trial: PASS: no strict antenna marker on the " count " gates of the changed nets" }' $(1) $(2) \
  || exit 1; \
grep -q "^antenna: PASS" $(2) || { echo "spare-trial: FAIL: the strict antenna reading did not pass ($(2))"; exit 1; }
endef

$(SPARE_TRIAL_ANTENNA)/antenna.log: $(SPARE_TRIAL_RESULTS)/6_final.gds
	mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) scripts/antenna_check.py --gds $< --top head_group --work $(@D) --timeout $(CHECK_TIMEOUT) \
	  --threads $(NUM_CORES) | tee $@.partial
	$(call spare_trial_gate_markers,$(SPARE_TRIAL_GATES),$@.partial)
	mv $@.partial $@

# The marker test must fail on a strict reading that passes but lists a gate of the changed nets, placed at the
# middle of the first gate's box.
SPARE_TRIAL_NEGATIVE = $(SPARE_TRIAL_ANTENNA)/negative
.PHONY: spare-trial-gates-negative
spare-trial-gates-negative:
	mkdir -p $(SPARE_TRIAL_NEGATIVE)
	awk 'NR == 1 { printf "antenna: over the kit%s ratio of 200, within the strict reading%s 220: head_group: ratio 205.00 from Metal3 up (Metal3 alone 150.00), 1 gate areas at (%.2f, %.2f)\nantenna: PASS: 1 gates over the kit%s ratio of 200\n", "\047s", "\047s", ($$2 + $$4) / 2, ($$3 + $$5) / 2, "\047s" }' \
	  $(SPARE_TRIAL_GATES) >$(SPARE_TRIAL_NEGATIVE)/antenna.log
	if ( $(call spare_trial_gate_markers,$(SPARE_TRIAL_GATES),$(SPARE_TRIAL_NEGATIVE)/antenna.log) ); then \
	  echo "spare-trial: FAIL: the marker test passed a gate listed over 200"; exit 1; \
	else \
	  echo "spare-trial: PASS: the marker test failed on a gate listed over 200, as it must"; \
	fi

# picture of the region, the cells of the changed nets filled in red
SPARE_TRIAL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
.PHONY: spare-trial-image
spare-trial-image: $(SPARE_TRIAL_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/common/region_image.py $(SPARE_TRIAL_RESULTS)/6_final.def runs/spare_trial_region.png 900 \
	  "$$(cat $(SPARE_TRIAL_RESULTS)/spare_trial_cells.txt)" $(SPARE_TRIAL_LEF)/sg13g2_tech.lef \
	  $(SPARE_TRIAL_LEF)/sg13g2_stdcell.lef build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: spare-trial spare-trial-signoff
spare-trial: $(SPARE_TRIAL_ANTENNA)/antenna.log

# The trial changes the logic, so equiv and rtl are expected to fail; frozen and the goals must pass.
spare-trial-signoff: $(SPARE_TRIAL_RESULTS)/6_final.gds
	signoff run signoff/head_group_spare_trial.toml -j $(NUM_CORES) --out build/signoff/head_group_spare_trial
