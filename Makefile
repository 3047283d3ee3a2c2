# ----------------------------------------------------------------------
# Makefile   Build and check targets of Zurna-DBE
# ----------------------------------------------------------------------

.DEFAULT_GOAL := synth

# ======================================================================
# Stages
# ======================================================================

include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/views.mk

# ======================================================================
# Early sign-off of the synthesized netlist
# ======================================================================

SIGNOFF_CONFIG ?= signoff/zurna_dbe.toml

# --record renews runs/signoff.csv from the whole run
SIGNOFF_FLAGS  ?=

.PHONY: early-synth

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff_early

# ======================================================================
# Function: reference model, testbench, mutants, coverage
# ======================================================================

.PHONY: model-test vectors function

model-test:
	python3 model/test_model.py

# Regenerates tests/cases from the reference model.
vectors:
	python3 model/make_vectors.py --out tests/cases

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# ======================================================================
# Continuous integration
# ======================================================================

.PHONY: tool-check ci ci-checks

# The project's own checks that need no clock tree
ci-checks: place
	$(MAKE) --no-print-directory check-slvt check-scan check-xstate check-xstate-netlist check-xstate-bad \
	    CHECK_SLVT_INPUT=$(LAYOUT_RESULTS)/5_place.def

tool-check: synth-tool-check layout-tool-check
	@for tool in signoff verilator python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Each step stops the run on failure; the last line counts the steps.
CI_STEPS = model-test function eco-function synth layout-ci equivalence-placed ci-checks

ci: tool-check
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "===== ci: $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; echo "$$passed passed, 1 failed"; exit 1; }; \
	    passed=$$((passed + 1)); \
	done; \
	echo "$$passed passed, 0 failed"

# ======================================================================
# Documentation picture
# ======================================================================

.PHONY: doc-picture

# doc/layout_routed.png is generated: the routed layout's picture from the GDS merge, scaled to
# 800 pixels
doc-picture: $(LAYOUT_DIR)/final.gds
	convert $(LAYOUT_DIR)/zurna_dbe_routed.png -resize 800x -colors 64 doc/layout_routed.png

# ======================================================================
# Whole sign-off
# ======================================================================

.PHONY: signoff

# Rebuilds release 1.4's layout, the functional ECO on it, the ECO's
# hand-off views, which sign-off compares with the committed ones, and the
# patched copy of the testbench, which sign-off's simulations read; runs
# every check of the sign-off command on the ECO, the routed ECO
# netlist's equivalence proof and the project's own checks on the ECO
# layout; each runs even when an earlier one fails.
signoff: eco-source eco-layout eco-views
	@status=0; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff_full || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# ======================================================================
# Speed grade power and static IR drop
# ======================================================================

.PHONY: grade-power grade-power-bad

# The sign-off command runs its workload at the base grade's clk_a, so the speed grade's power
# and drop are estimated from that run's figures (scripts/grade_power.py states the method).
GRADE_REPORT ?= build/signoff_full/report.json

grade-power:
	@python3 scripts/grade_power.py $(GRADE_REPORT)

# A report whose drop is 2.9% at the base grade must fail at the speed grade.
grade-power-bad:
	@mkdir -p build/grade_bad
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["ir_drop_pct"] = 2.9; \
	    json.dump(report, open(sys.argv[2], "w"))' $(GRADE_REPORT) build/grade_bad/report.json
	@if python3 scripts/grade_power.py build/grade_bad/report.json > build/grade_bad/out.txt 2>&1 \
	    || ! grep -q '^grade power FAIL:' build/grade_bad/out.txt; then \
	    cat build/grade_bad/out.txt; echo "grade-power-bad: the estimate did not fail on its bad report"; exit 1; fi
	@cat build/grade_bad/out.txt
	@echo "grade-power-bad: the estimate failed on its bad report"

# ======================================================================
# Rebuilt release against its record
# ======================================================================

.PHONY: release-compare release-compare-bad

# After make signoff: the sign-off figures against runs/signoff.csv at its six
# digits and, with COMPARE_BUILD set to the release's own build folder, every
# figure of that build's sign-off report, its final DEF byte for byte and its
# GDS apart from the time stamps, which the GDS merge wrote before release 1.3.
# make signoff signs off the functional ECO of release 1.5, whose record rows carry its name, and
# the comparison takes in the ECO's DEF and GDS beside release 1.4's.
COMPARE_BUILD  ?=
COMPARE_NAME   ?= zurna_dbe_eco
COMPARE_REPORT  = build/signoff_full/report.json
COMPARE_RUN     = python3 scripts/compare_release.py --report $(COMPARE_REPORT) --record $(1) --name $(COMPARE_NAME) \
    $(if $(COMPARE_BUILD),--reference-report $(COMPARE_BUILD)/signoff_full/report.json \
    --same $(LAYOUT_DIR)/final.def $(COMPARE_BUILD)/layout/final.def \
    --same $(ECO_LAYOUT)/final.def $(COMPARE_BUILD)/eco/layout/final.def \
    --same-gds $(LAYOUT_DIR)/final.gds $(COMPARE_BUILD)/layout/final.gds \
    --same-gds $(ECO_LAYOUT)/final.gds $(COMPARE_BUILD)/eco/layout/final.gds)

release-compare:
	@$(call COMPARE_RUN,runs/signoff.csv)

# The record with its hold slack one digit off must fail.
release-compare-bad:
	@mkdir -p build/compare_bad
	@sed 's/^\($(COMPARE_NAME),hold_slack_ns,\)\(.*\)$$/\1\29/' runs/signoff.csv > build/compare_bad/signoff.csv
	@test "$$(diff runs/signoff.csv build/compare_bad/signoff.csv | grep -c '^>')" -eq 1
	@( $(call COMPARE_RUN,build/compare_bad/signoff.csv) ) > build/compare_bad/compare.out 2>&1; status=$$?; \
	cat build/compare_bad/compare.out; \
	if [ $$status -eq 0 ] || ! grep -q '^compare FAIL:' build/compare_bad/compare.out; then \
	    echo "release-compare-bad: the comparison did not fail on its bad record"; exit 1; fi
	@echo "release-compare-bad: the comparison failed on its bad record"

# ======================================================================
# Functional ECO: patched copy of the RTL and the testbench
# ======================================================================

.PHONY: eco-source eco-force

ECO_DIR      = build/eco
ECO_SOURCE   = $(ECO_DIR)/src

# The RTL, the testbench and the constraints are patched apart, so that a
# change of the testbench alone leaves the ECO's synthesis as it is. Each
# copy is made again only when its patch or an original file changes in
# content.
ECO_FOLDER_rtl         = rtl
ECO_FOLDER_bench       = tb
ECO_FOLDER_constraints = constraints
ECO_ORIGINALS_rtl         = rtl/*.sv
ECO_ORIGINALS_bench       = tb/*.sv tb/*.txt
ECO_ORIGINALS_constraints = constraints/*.sdc constraints/*.tcl

$(ECO_DIR)/%.inputs: eco-force
	@mkdir -p $(ECO_DIR)
	@sha256sum eco/$*.patch $(sort $(wildcard $(ECO_ORIGINALS_$*))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/%.patched: $(ECO_DIR)/%.inputs
	@rm -rf $(ECO_SOURCE)/$(ECO_FOLDER_$*)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_FOLDER_$*) $(ECO_SOURCE)/
	@patch -p1 -s -d $(ECO_SOURCE) < eco/$*.patch || { echo "eco: eco/$*.patch does not apply"; exit 1; }
	@find $(ECO_SOURCE) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco: patch left fragments"; exit 1; } || true
	@touch $@
	@echo "eco: patched copy of eco/$*.patch in $(ECO_SOURCE)"

eco-source: $(ECO_SOURCE)/rtl.patched $(ECO_SOURCE)/bench.patched $(ECO_SOURCE)/constraints.patched

.PRECIOUS: $(ECO_DIR)/%.inputs $(ECO_SOURCE)/%.patched

eco-force:

# The ECO's stages need the names above.
-include tools/eco.mk

# runs/eco_patch_area.png is generated: the ECO's guard cells (red), the cells around them (grey)
# and the wires of the changed nets (a colour per layer), from the ECO's final DEF
.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT)/final.def
	python3 flow/eco_picture.py $(ECO_LAYOUT)/final.def $(ECO_RESULTS)/9_1_patch.nets $(ECO_DIR)/patch_area.svg \
	    $(LAYOUT_CELL_LEFS)
	convert $(ECO_DIR)/patch_area.svg -depth 8 -colors 64 runs/eco_patch_area.png
