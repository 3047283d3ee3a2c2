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
ECO_RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

ECO_ENV = DESIGN_NAME=$(LAYOUT_DESIGN) \
    SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
    REPORTS_DIR=$(abspath $(ECO_REPORTS)) \
    PLATFORM_DIR=$(LAYOUT_PLATFORM) \
    ECO_START_DIR=$(abspath $(ECO_START)/results)

.PHONY: eco-synth eco-layout eco-equivalence eco-views eco-checks eco-hold-cells eco-bench eco-function

# ======================================================================
# Synthesis of the patched RTL, the ECO's netlist of record
# ======================================================================

# The inner make builds the same file by synth.mk's own rule.
ifneq ($(SYNTH_NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_SOURCE)/rtl.patched $(ECO_DESIGN_JSON) tools/synth.tcl tools/synth.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)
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
    flow/eco_route.tcl $(LAYOUT_COMMON) $(ECO_RESULTS)/9_1_patch.def,$(ECO_RESULTS)/9_2_route.def))
$(eval $(call ECO_STAGE,9_3_splice,python3 flow/eco_splice.py $(ECO_RESULTS)/9_1_patch.def $(ECO_RESULTS)/9_2_route.def \
    $(ECO_RESULTS)/9_1_patch.nets $(ECO_RESULTS)/9_3_splice.def,\
    flow/eco_splice.py $(ECO_RESULTS)/9_2_route.def,$(ECO_RESULTS)/9_3_splice.def))
$(eval $(call ECO_STAGE,9_eco,env $(ECO_ENV) $(LAYOUT_MODE_ENV) $(LAYOUT_RUN) flow/eco_finish.tcl,\
    flow/eco_finish.tcl $(LAYOUT_LATE_INPUTS) $(ECO_RESULTS)/9_3_splice.def,$(ECO_RESULTS)/9_eco.odb))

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

eco-views: $(ECO_LAYOUT)/final.gds $(ECO_RESULTS)/8_finish.odb
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_DIR)/views

eco-checks: $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_RESULTS)/9_eco.spef \
	    CHECK_NETLIST=$(ECO_LAYOUT)/final.v CHECK_RTL="$(ECO_RTL)" CHECK_CHAINS=$(LAYOUT_REPORTS)/scan_chains.rpt \
	    CHECKS_DIR=$(ECO_DIR)/checks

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
