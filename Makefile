# Quarterhorse-RWV build, test and sign-off entry points
SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all lint cases model model-check bench ci signoff signoff-levels

all: bench

# RTL and bench
RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module verifier -y $(SRAM_MODELS) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(RTL_FILES)

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/selftest.py

# Murphi models of the slot protocol, outside CI
model:
	bash formal/run_models.sh

bench:
	signoff run signoff/verifier.toml --only lock,design,bench

include flow/flow.mk
include flow/eco.mk
include flow/spare_trial.mk
include flow/meco1.mk
include flow/eco2.mk
include scripts/checks.mk

# what CI runs on every landing
ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then the sign-off command at each level and the project's own scripts.
# It takes hours. The partition's sign-off runs beside the top's flow and then the checks that read only the flow's
# results. The partition's Liberty views are then written from its sign-off run, and the top's sign-off reads them and
# the partition's sign-off report, so it comes after both. The checks that read sign-off's netlists and parasitics
# come last. Every step runs even after a failure, and the target fails if any did. Sub-makes of the flow run one job
# at a time (-j1); NUM_CORES sets each tool's threads.
.PHONY: signoff-head_group signoff-verifier signoff-top-flow
signoff-head_group:
	signoff run signoff/head_group.toml

signoff-verifier:
	signoff run signoff/verifier.toml

signoff-top-flow:
	$(MAKE) -j1 --no-print-directory final-verifier
	$(MAKE) -j1 --no-print-directory eco-verifier

# the top's flow, then the layout checks on both levels' results; the checks run even if the flow failed, and fail
# then too
.PHONY: signoff-top-flow-checks
signoff-top-flow-checks:
	status=0; \
	$(MAKE) --no-print-directory signoff-top-flow || status=1; \
	$(MAKE) -k -j2 --no-print-directory checks-layout || status=1; \
	exit $$status

signoff-levels:
	status=0; \
	$(MAKE) -k --no-print-directory signoff-head_group || status=1; \
	$(MAKE) -k --no-print-directory signoff-verifier || status=1; \
	exit $$status

# Sources whose content the cache has built keep the time they had then (scripts/source_stamps.py), so that a fresh
# checkout redoes only the stages behind what changed.
.PHONY: source-stamps
source-stamps:
	$(PYTHON) scripts/source_stamps.py restore
	$(PYTHON) scripts/source_stamps.py save

signoff: source-stamps
	status=0; \
	$(MAKE) -j1 --no-print-directory final-head_group || status=1; \
	$(MAKE) -j1 --no-print-directory eco-head_group || status=1; \
	$(MAKE) -k -j2 --no-print-directory signoff-head_group signoff-top-flow-checks || status=1; \
	$(MAKE) -j3 --no-print-directory views-head_group-liberty || status=1; \
	$(MAKE) -k --no-print-directory signoff-verifier || status=1; \
	$(MAKE) -k --no-print-directory checks-signed || status=1; \
	exit $$status

# Release 1.2's own sign-off: the whole sign-off, then both levels side by side against the release bars, then the
# rest of the hand-off views of both levels. The partition's Liberty views come from make signoff and are not written
# again, so the top's release run and its views read the files that its sign-off read.
.PHONY: release-1.2 release-head_group release-verifier
release-head_group:
	signoff run signoff/head_group.toml --release --out build/signoff/release_head_group

release-verifier:
	signoff run signoff/verifier.toml --release --out build/signoff/release_verifier

release-1.2:
	status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) -k -j2 --no-print-directory release-head_group release-verifier || status=1; \
	$(MAKE) -j4 --no-print-directory views || status=1; \
	exit $$status

# Release 1.3: release 1.2's layout of both levels, the metal-only change on its partition (flow/meco1.mk) beside the
# top's flow, then each changed level at the sign-off and release bars side by side. The partition's Liberty views are
# written from its sign-off run before the top's runs, which read them and the partition's sign-off report. The
# checks that read only layouts run beside the top's sign-off, those on sign-off's netlists and parasitics after it
# with the comparison of every other net's wiring and the clock nets with release 1.2's, then the changed endpoints'
# paths and the hand-off views, and the picture of the changed region last. Releases 1.0 to 1.2 are made from their
# own commits (README).
# It is kept as release 1.3's commit ran it (3a0d050); make release builds release 1.4.
.PHONY: release-1.3
release-1.3: source-stamps
	status=0; \
	$(MAKE) -j1 --no-print-directory final-head_group || status=1; \
	$(MAKE) -j1 --no-print-directory eco-head_group || status=1; \
	$(MAKE) -j1 --no-print-directory meco1-synth || status=1; \
	$(MAKE) -k -j2 --no-print-directory meco1-head_group signoff-top-flow || status=1; \
	$(MAKE) -j1 --no-print-directory meco1-verifier || status=1; \
	$(MAKE) -k -j2 --no-print-directory signoff-head_group_meco1 release-head_group_meco1 || status=1; \
	$(MAKE) --no-print-directory views-meco1-liberty || status=1; \
	$(MAKE) -k -j3 --no-print-directory signoff-verifier_meco1 release-verifier_meco1 checks-layout-meco1 || status=1; \
	$(MAKE) -k --no-print-directory checks-signed-meco1 meco1-compare meco1-top-unchanged || status=1; \
	$(MAKE) -k -j2 --no-print-directory meco1-paths views-meco1 || status=1; \
	$(MAKE) --no-print-directory image-meco1-region || status=1; \
	exit $$status

# Release 1.4: release 1.3's layout, then the second functional ECO of the top (flow/eco2.mk) beside the partition's
# sign-off and release bars, which release 1.3's chain also ran side by side. The partition's Liberty views are written
# from its sign-off run before the top's runs, which read them and the partition's sign-off report. The new top goes to
# the sign-off bars beside the checks that read only layouts, then to the release bars beside the checks on sign-off's
# netlists and parasitics, then the hand-off views of the top and the picture of the changed region. The top's two
# sign-off runs do not share the machine: each simulates its 13 planted faults in parallel, and side by side they ran
# out of its 47 GB (make_release_7). Releases 1.0 to 1.3 are made from their own commits (README).
.PHONY: release
release: source-stamps
	status=0; \
	$(MAKE) -j1 --no-print-directory final-head_group || status=1; \
	$(MAKE) -j1 --no-print-directory eco-head_group || status=1; \
	$(MAKE) -j1 --no-print-directory meco1-synth eco2-synth || status=1; \
	$(MAKE) -k -j2 --no-print-directory meco1-head_group signoff-top-flow || status=1; \
	$(MAKE) -j1 --no-print-directory meco1-verifier || status=1; \
	$(MAKE) -k -j3 --no-print-directory signoff-head_group_meco1 release-head_group_meco1 eco2 || status=1; \
	$(MAKE) --no-print-directory views-meco1-liberty || status=1; \
	$(MAKE) -k -j2 --no-print-directory signoff-verifier_eco2 checks-layout-eco2 || status=1; \
	$(MAKE) -k -j2 --no-print-directory release-verifier_eco2 checks-signed-eco2 || status=1; \
	$(MAKE) -k -j2 --no-print-directory views-eco2 image-eco2-region || status=1; \
	exit $$status

include scripts/views.mk
