# ----------------------------------------------------------------------
# eco.mk   Functional ECO of the power-up copy on release 1.4's layout
# ----------------------------------------------------------------------
#
# Included by the top Makefile after layout.mk. The patched RTL is
# synthesized in full as the ECO's netlist of record. The layout patch
# starts from release 1.4's final database as make rebuilds it, adds the
# guard cells by hand, routes only the changed nets with every other wire
# held, and checks and times the result. As in layout.mk, a stage runs
# again only when the content of one of its inputs changes.

# ======================================================================
# Settings
# ======================================================================

ECO_DESIGN_JSON  = eco/design.json
ECO_SYNTH_DIR    = $(ECO_DIR)/synth
ECO_NETLIST      = $(ECO_SYNTH_DIR)/zurna_dbe.v
ECO_START        = $(LAYOUT_DIR)
ECO_LAYOUT       = $(ECO_DIR)/layout
ECO_RESULTS      = $(ECO_LAYOUT)/results
ECO_REPORTS      = $(ECO_LAYOUT)/reports
ECO_LOGS         = $(ECO_LAYOUT)/logs
ECO_SIGNOFF      = signoff/zurna_dbe_eco.toml
ECO_SDC_DIR      = $(ECO_SOURCE)/constraints/
ECO_SDC_MODES    = rate_a rate_b scan_shift scan_capture rate_a_fast
ECO_SDC_FILES    = $(foreach mode,$(ECO_SDC_MODES),$(ECO_SDC_DIR)$(mode).sdc) \
    $(addprefix $(ECO_SDC_DIR),$(notdir $(wildcard constraints/*.tcl)))
ECO_RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

ECO_ENV = DESIGN_NAME=$(LAYOUT_DESIGN) \
    SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
    SDC_FILE=$(abspath $(ECO_SDC_DIR)rate_a.sdc) \
    RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
    REPORTS_DIR=$(abspath $(ECO_REPORTS)) \
    PLATFORM_DIR=$(LAYOUT_PLATFORM) \
    ECO_START_DIR=$(abspath $(ECO_START)/results)
ECO_MODE_ENV = MODE_SDC_FILES="$(abspath $(foreach mode,$(ECO_SDC_MODES),$(ECO_SDC_DIR)$(mode).sdc))"
ECO_LATE_INPUTS = $(filter-out $(LAYOUT_MODE_SDCS) $(wildcard constraints/*.tcl),$(LAYOUT_LATE_INPUTS)) $(ECO_SDC_FILES)

# The patched constraints come with their copy.
$(ECO_SDC_FILES): $(ECO_SOURCE)/constraints.patched ;

.PHONY: eco-synth eco-layout eco-equivalence eco-views eco-checks eco-hold-cells eco-bench eco-function

# ======================================================================
# Synthesis of the patched RTL, the ECO's netlist of record
# ======================================================================

# The inner make builds the same file by synth.mk's own rule.
ifneq ($(SYNTH_NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_SOURCE)/rtl.patched $(ECO_SDC_FILES) $(ECO_DESIGN_JSON) tools/synth.tcl tools/synth.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_SDC=$(ECO_SDC_DIR)rate_a.sdc
endif

eco-synth: $(ECO_NETLIST)

# ======================================================================
# Layout stages
# ======================================================================

# $(1) stage name, $(2) command, $(3) input files, $(4) output
define ECO_STAGE
$(ECO_LAYOUT)/$(1).inputs: layout-force $(3)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@{ echo '$(2)'; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(ECO_LAYOUT)/$(1).inputs
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	$(2) > $(ECO_LOGS)/$(1).out 2>&1 \
	    || { tail -40 $(ECO_LOGS)/$(1).out; echo "eco: $(1) failed"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(ECO_REPORTS)/$(1).seconds
	@if grep -Eq $(LAYOUT_SDC_MISS) $(ECO_LOGS)/$(1).out; then \
	    grep -E $(LAYOUT_SDC_MISS) $(ECO_LOGS)/$(1).out | head -20; \
	    echo "eco: $(1): a constraint matches nothing"; rm -f $$@; exit 1; fi
endef

$(eval $(call ECO_STAGE,9_1_patch,env $(ECO_ENV) $(LAYOUT_RUN) flow/eco_patch.tcl,\
    flow/eco_patch.tcl $(LAYOUT_COMMON) $(ECO_START)/results/8_finish.odb,$(ECO_RESULTS)/9_1_patch.def))
$(eval $(call ECO_STAGE,9_2_route,env $(ECO_ENV) $(LAYOUT_RUN) flow/eco_route.tcl,\
    flow/eco_route.tcl flow/eco_hold.tcl $(LAYOUT_COMMON) $(ECO_RESULTS)/9_1_patch.def,$(ECO_RESULTS)/9_2_route.def))
$(eval $(call ECO_STAGE,9_3_splice,python3 flow/eco_splice.py $(ECO_RESULTS)/9_1_patch.def $(ECO_RESULTS)/9_2_route.def \
    $(ECO_RESULTS)/9_1_patch.nets $(ECO_RESULTS)/9_3_splice.def,\
    flow/eco_splice.py $(ECO_RESULTS)/9_2_route.def,$(ECO_RESULTS)/9_3_splice.def))
$(eval $(call ECO_STAGE,9_4_repair,env $(ECO_ENV) $(LAYOUT_RUN) flow/eco_repair.tcl,\
    flow/eco_repair.tcl flow/eco_hold.tcl $(LAYOUT_COMMON) $(ECO_RESULTS)/9_3_splice.def,$(ECO_RESULTS)/9_4_repair.def))
$(eval $(call ECO_STAGE,9_5_splice,if [ -s $(ECO_RESULTS)/9_4_repair.nets ]; then \
    python3 flow/eco_splice.py $(ECO_RESULTS)/9_3_splice.def $(ECO_RESULTS)/9_4_repair.def \
    $(ECO_RESULTS)/9_4_repair.nets $(ECO_RESULTS)/9_5_splice.def; \
    else cp $(ECO_RESULTS)/9_3_splice.def $(ECO_RESULTS)/9_5_splice.def; fi,\
    flow/eco_splice.py $(ECO_RESULTS)/9_4_repair.def,$(ECO_RESULTS)/9_5_splice.def))
$(eval $(call ECO_STAGE,9_eco,env $(ECO_ENV) $(ECO_MODE_ENV) $(LAYOUT_RUN) flow/eco_finish.tcl,\
    flow/eco_finish.tcl $(ECO_LATE_INPUTS) $(ECO_RESULTS)/9_5_splice.def,$(ECO_RESULTS)/9_eco.odb))

# Sign-off reads the final DEF and GDS; the final netlist goes beside them.
$(ECO_LAYOUT)/final.def: $(ECO_RESULTS)/9_eco.odb
	cp $(ECO_RESULTS)/9_eco.def $@
	cp $(ECO_RESULTS)/9_eco.v $(ECO_LAYOUT)/final.v

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/merge_gds.py
	@echo "eco: gds"
	@$(MERGE_RUN) flow/merge_gds.py -rd def=$(abspath $(ECO_LAYOUT)/final.def) \
	    -rd lefs="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef" \
	    -rd cells="$(LAYOUT_CELL_GDS)" -rd empty="$(LAYOUT_EMPTY_CELLS)" \
	    -rd layers=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt -rd out=$(abspath $(ECO_LAYOUT))/final.new.gds \
	    -rd picture=$(abspath $(ECO_LAYOUT))/zurna_dbe_routed.png \
	    > $(ECO_LOGS)/gds.out 2>&1 || { tail -20 $(ECO_LOGS)/gds.out; echo "eco: gds failed"; exit 1; }
	@mv $(ECO_LAYOUT)/final.new.gds $@

eco-layout: layout $(ECO_NETLIST) $(ECO_LAYOUT)/final.gds

# ======================================================================
# Equivalence, views and own checks of the ECO layout
# ======================================================================

# The routed ECO netlist against the patched RTL
eco-equivalence: $(ECO_LAYOUT)/final.def $(ECO_NETLIST)
	$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    EQCHECK_NETLIST=$(ECO_LAYOUT)/final.v EQCHECK_DIR=build/eqcheck_eco

# The view scripts read the final database by the name that the layout flow gives it.
$(ECO_RESULTS)/8_finish.odb: $(ECO_RESULTS)/9_eco.odb
	cp $< $@

eco-views: $(ECO_LAYOUT)/final.gds $(ECO_RESULTS)/8_finish.odb $(ECO_SDC_FILES)
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_DIR)/views \
	    VIEWS_SDC_DIR=$(ECO_SDC_DIR)

eco-checks: $(ECO_LAYOUT)/final.def $(ECO_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_RESULTS)/9_eco.spef \
	    CHECK_NETLIST=$(ECO_LAYOUT)/final.v CHECK_RTL="$(ECO_RTL)" CHECK_CHAINS=$(LAYOUT_REPORTS)/scan_chains.rpt \
	    CHECK_XSTATE_NETLIST=$(ECO_LAYOUT)/final.v CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-xstate-netlist CHECK_XSTATE_NETLIST=$(ECO_NETLIST) \
	    CHECKS_DIR=$(ECO_DIR)/checks CHECK_XSTATE_NETLIST_OUT=$(ECO_DIR)/checks/xstate_synth || status=1; \
	$(MAKE) --no-print-directory eco-reset-order || status=1; \
	exit $$status

# ======================================================================
# Bench and mutants of the patched RTL
# ======================================================================

eco-bench: eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff_eco_bench

eco-function: eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants --out build/signoff_eco_function

# Hold cells of the ECO layout, counted as for release 1.4
eco-hold-cells: $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory hold-cells CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_RESULTS)/9_eco.spef \
	    CHECKS_DIR=$(ECO_DIR)/checks

# ======================================================================
# Order of the core reset and the handshakes that it clears, at clk_cfg
# ======================================================================

# Every handshake that the core reset clears must lag its release, each against its own clk_cfg
# edge, by well under the speed grade's core period: at most half of it, on the layout and
# within the constraints' bound. The bad case reads release 1.4's constraints, which bound
# those paths at one clk_cfg period only, and must fail.
ECO_ORDER_MODES   = rate_a rate_a_fast rate_b
ECO_ORDER_CORNERS = SS FF
ECO_ORDER_LIMIT   = 444.4
ECO_ORDER_REPORTS = $(foreach mode,$(ECO_ORDER_MODES),$(foreach corner,$(ECO_ORDER_CORNERS),$(1)/$(mode)_$(corner).txt))

# $(1) output folder, $(2) constraints folder, $(3) mode, $(4) corner
define ECO_ORDER_RUN
$(1)/$(3)_$(4).txt: scripts/reset_order.tcl $(2)$(3).sdc $(ECO_LAYOUT)/final.def
	@mkdir -p $(1)
	@env PLATFORM_DIR=$(LAYOUT_PLATFORM) CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_RESULTS)/9_eco.spef \
	    CHECK_SDC=$(2)$(3).sdc CHECK_CORNER=$(4) CHECK_OUT=$$@.new \
	    timeout 900 openroad -no_init -no_splash -exit scripts/reset_order.tcl > $(1)/$(3)_$(4).log 2>&1 \
	    || { tail -20 $(1)/$(3)_$(4).log; echo "reset order FAIL: $(3) $(4) did not finish"; exit 1; }
	@mv $$@.new $$@
endef

ECO_ORDER_DIR     = $(ECO_DIR)/checks/reset_order
ECO_ORDER_BAD_DIR = $(ECO_DIR)/checks/reset_order_bad
$(foreach mode,$(ECO_ORDER_MODES),$(foreach corner,$(ECO_ORDER_CORNERS),\
    $(eval $(call ECO_ORDER_RUN,$(ECO_ORDER_DIR),$(ECO_SDC_DIR),$(mode),$(corner)))\
    $(eval $(call ECO_ORDER_RUN,$(ECO_ORDER_BAD_DIR),constraints/,$(mode),$(corner)))))

.PHONY: eco-reset-order eco-reset-order-bad

eco-reset-order: $(call ECO_ORDER_REPORTS,$(ECO_ORDER_DIR))
	@python3 scripts/check_reset_order.py --limit-ps $(ECO_ORDER_LIMIT) $^

eco-reset-order-bad: $(call ECO_ORDER_REPORTS,$(ECO_ORDER_BAD_DIR))
	@python3 scripts/check_reset_order.py --limit-ps $(ECO_ORDER_LIMIT) $^ > $(ECO_ORDER_BAD_DIR)/verdict.txt; \
	status=$$?; cat $(ECO_ORDER_BAD_DIR)/verdict.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^reset order FAIL' $(ECO_ORDER_BAD_DIR)/verdict.txt; then \
	    echo "eco-reset-order-bad: the check did not fail on release 1.4's constraints"; exit 1; fi
	@echo "eco-reset-order-bad: the check failed on release 1.4's constraints"
