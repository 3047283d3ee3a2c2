# ----------------------------------------------------------------------
# layout.mk   Layout stages from floorplan to merged GDS
# ----------------------------------------------------------------------
#
# Included by the top Makefile. Each stage runs one script of flow/ in
# laypnr and leaves an ODB and a DEF in $(LAYOUT_DIR)/results. A stage
# runs again only when the content of one of its inputs changes: its
# .inputs file holds their sums and is rewritten only when they differ.
# From placement on, every stage times all five modes at SS and FF.

# ======================================================================
# Settings
# ======================================================================

LAYOUT_DESIGN   ?= zurna_dbe
LAYOUT_DIR      ?= build/layout
LAYOUT_NETLIST  ?= $(or $(SYNTH_NETLIST),build/synth/zurna_dbe.v)
LAYOUT_SDC      ?= constraints/rate_a.sdc
LAYOUT_SDC_B    ?= constraints/rate_b.sdc
LAYOUT_SDC_SCAN ?= constraints/scan_shift.sdc
LAYOUT_SDC_CAPTURE ?= constraints/scan_capture.sdc
LAYOUT_SDC_FAST ?= constraints/rate_a_fast.sdc
LAYOUT_MODE_SDCS = $(LAYOUT_SDC) $(LAYOUT_SDC_B) $(LAYOUT_SDC_SCAN) $(LAYOUT_SDC_CAPTURE) $(LAYOUT_SDC_FAST)
LAYOUT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LAYOUT_TOOLCHECK = laypnr openroad klayout python3 sha256sum

# The thread count is fixed, because the placer's result depends on it and runs must repeat exactly.
LAYOUT_THREADS  := 8
LAYOUT_RUN       = laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit
PICTURE_RUN      = QT_QPA_PLATFORM=offscreen openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -exit
MERGE_RUN        = klayout -b -r

LAYOUT_RESULTS   = $(LAYOUT_DIR)/results
LAYOUT_REPORTS   = $(LAYOUT_DIR)/reports
LAYOUT_LOGS      = $(LAYOUT_DIR)/logs
LAYOUT_COMMON    = flow/settings.tcl
LAYOUT_CONSTRAINTS = $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard $(dir $(LAYOUT_SDC))*.tcl))

LAYOUT_ENV = DESIGN_NAME=$(LAYOUT_DESIGN) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    RESULTS_DIR=$(abspath $(LAYOUT_RESULTS)) \
    REPORTS_DIR=$(abspath $(LAYOUT_REPORTS)) \
    PLATFORM_DIR=$(LAYOUT_PLATFORM)

# The stages from placement on read every mode's constraints.
LAYOUT_MODE_ENV = MODE_SDC_FILES="$(abspath $(LAYOUT_MODE_SDCS))"
LAYOUT_LATE_INPUTS = $(LAYOUT_COMMON) flow/clock_trees.tcl flow/extract.tcl $(LAYOUT_CONSTRAINTS) $(LAYOUT_SDC_B) $(LAYOUT_SDC_SCAN) $(LAYOUT_SDC_CAPTURE) $(LAYOUT_SDC_FAST)

# A warning that an SDC object was not found means a constraint matched nothing.
LAYOUT_SDC_MISS = '\[WARNING STA-[0-9]+\].*not found'

.PHONY: floorplan scan-swap pdn scan-stitch place cts-trial ir-trial cts route finish gds layout \
    layout-picture layout-check layout-ci layout-early layout-clean layout-tool-check layout-force eco

# ======================================================================
# Stage rule
# ======================================================================

# $(1) stage name, $(2) script, $(3) input files, $(4) prerequisite stages, $(5) output,
# $(6) further environment
define LAYOUT_STAGE
$(LAYOUT_DIR)/$(1).inputs: layout-force $(3) $(4)
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	@{ echo '$(LAYOUT_ENV) $(6) $(LAYOUT_RUN)'; sha256sum $(3) $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(or $(5),$(LAYOUT_RESULTS)/$(1).odb): $(LAYOUT_DIR)/$(1).inputs
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	env $(LAYOUT_ENV) $(6) $(LAYOUT_RUN) $(2) > $(LAYOUT_LOGS)/$(1).out 2>&1 \
	    || { tail -40 $(LAYOUT_LOGS)/$(1).out; echo "layout: $(1) failed"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(LAYOUT_REPORTS)/$(1).seconds
	@if grep -Eq $(LAYOUT_SDC_MISS) $(LAYOUT_LOGS)/$(1).out; then \
	    grep -E $(LAYOUT_SDC_MISS) $(LAYOUT_LOGS)/$(1).out | head -20; \
	    echo "layout: $(1): a constraint matches nothing"; rm -f $$@; exit 1; fi
endef

layout-force:

# ======================================================================
# Stages
# ======================================================================

$(eval $(call LAYOUT_STAGE,1_floorplan,flow/floorplan.tcl,\
    flow/floorplan.tcl flow/pin_order.cfg $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS),))
$(eval $(call LAYOUT_STAGE,2_scan_swap,flow/scan_swap.tcl,\
    flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS),$(LAYOUT_RESULTS)/1_floorplan.odb))
$(eval $(call LAYOUT_STAGE,3_pdn,flow/pdn.tcl,\
    flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS),$(LAYOUT_RESULTS)/2_scan_swap.odb))
$(eval $(call LAYOUT_STAGE,4_scan_stitch,flow/scan_stitch.tcl,\
    flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS),$(LAYOUT_RESULTS)/3_pdn.odb))
$(eval $(call LAYOUT_STAGE,5_place,flow/place.tcl,\
    flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT_SDC_B) $(LAYOUT_SDC_SCAN) $(LAYOUT_SDC_CAPTURE) $(LAYOUT_SDC_FAST),\
    $(LAYOUT_RESULTS)/4_scan_stitch.odb,,$(LAYOUT_MODE_ENV)))
$(eval $(call LAYOUT_STAGE,6_cts_trial,flow/cts_trial.tcl,\
    flow/cts_trial.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT_SDC_B),$(LAYOUT_RESULTS)/5_place.odb))
$(eval $(call LAYOUT_STAGE,7_ir_trial,flow/ir_trial.tcl,\
    flow/ir_trial.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS),$(LAYOUT_RESULTS)/6_cts_trial.odb,$(LAYOUT_REPORTS)/ir_trial.rpt))

$(eval $(call LAYOUT_STAGE,cts_rate_a,flow/cts_report.tcl,\
    flow/cts_report.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS),$(LAYOUT_RESULTS)/6_cts_trial.odb,\
    $(LAYOUT_REPORTS)/cts_rate_a.rpt,CTS_MODE=rate_a))
$(eval $(call LAYOUT_STAGE,cts_rate_b,flow/cts_report.tcl,\
    flow/cts_report.tcl $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT_SDC_B),$(LAYOUT_REPORTS)/cts_rate_a.rpt,\
    $(LAYOUT_REPORTS)/cts_rate_b.rpt,SDC_FILE=$(abspath $(LAYOUT_SDC_B)) CTS_MODE=rate_b))

$(eval $(call LAYOUT_STAGE,6_cts,flow/cts.tcl,\
    flow/cts.tcl flow/scan_order.tcl $(LAYOUT_LATE_INPUTS),$(LAYOUT_RESULTS)/5_place.odb,,$(LAYOUT_MODE_ENV)))
$(eval $(call LAYOUT_STAGE,7_route,flow/route.tcl,\
    flow/route.tcl $(LAYOUT_LATE_INPUTS),$(LAYOUT_RESULTS)/6_cts.odb,,$(LAYOUT_MODE_ENV)))
$(eval $(call LAYOUT_STAGE,7_eco,flow/eco.tcl,\
    flow/eco.tcl flow/hold_single.tcl flow/skew_single.tcl $(LAYOUT_LATE_INPUTS),$(LAYOUT_RESULTS)/7_route.odb,,$(LAYOUT_MODE_ENV)))
$(eval $(call LAYOUT_STAGE,8_finish,flow/finish.tcl,\
    flow/finish.tcl $(LAYOUT_LATE_INPUTS),$(LAYOUT_RESULTS)/7_eco.odb,,$(LAYOUT_MODE_ENV)))

floorplan:   $(LAYOUT_RESULTS)/1_floorplan.odb
scan-swap:   $(LAYOUT_RESULTS)/2_scan_swap.odb
pdn:         $(LAYOUT_RESULTS)/3_pdn.odb
scan-stitch: $(LAYOUT_RESULTS)/4_scan_stitch.odb
place:       $(LAYOUT_RESULTS)/5_place.odb
cts-trial:   $(LAYOUT_REPORTS)/cts_rate_a.rpt $(LAYOUT_REPORTS)/cts_rate_b.rpt
ir-trial:    $(LAYOUT_REPORTS)/ir_trial.rpt
cts:         $(LAYOUT_RESULTS)/6_cts.odb
eco:         $(LAYOUT_RESULTS)/7_eco.odb
route:       $(LAYOUT_RESULTS)/7_route.odb
finish:      $(LAYOUT_RESULTS)/8_finish.odb
gds:         $(LAYOUT_DIR)/final.gds
layout:      gds

# ======================================================================
# GDS: the final DEF streamed with the kit's cell layouts
# ======================================================================

# The regfile and RAM macros have no layout in the kit and stay empty cells.
LAYOUT_CELL_LEFS = $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_CELL_GDS  = $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_EMPTY_CELLS = fakeregfile_64x64 fakeram_256x64

# Sign-off reads the final DEF and GDS; the final netlist goes beside them.
$(LAYOUT_DIR)/final.def: $(LAYOUT_RESULTS)/8_finish.odb
	cp $(LAYOUT_RESULTS)/8_finish.def $@
	cp $(LAYOUT_RESULTS)/8_finish.v $(LAYOUT_DIR)/final.v

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/merge_gds.py
	@echo "layout: gds"
	@start=$$(date +%s); \
	$(MERGE_RUN) flow/merge_gds.py -rd def=$(abspath $(LAYOUT_DIR)/final.def) \
	    -rd lefs="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef" \
	    -rd cells="$(LAYOUT_CELL_GDS)" -rd empty="$(LAYOUT_EMPTY_CELLS)" \
	    -rd layers=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt -rd out=$(abspath $(LAYOUT_DIR))/final.new.gds \
	    -rd picture=$(abspath $(LAYOUT_DIR))/zurna_dbe_routed.png \
	    > $(LAYOUT_LOGS)/gds.out 2>&1 || { tail -20 $(LAYOUT_LOGS)/gds.out; echo "layout: gds failed"; exit 1; }; \
	mv $(LAYOUT_DIR)/final.new.gds $@; \
	echo "gds $$(( $$(date +%s) - start ))" > $(LAYOUT_REPORTS)/gds.seconds

# ======================================================================
# Picture, floorplan check, early sign-off
# ======================================================================

$(LAYOUT_DIR)/picture.inputs: layout-force flow/picture.tcl $(LAYOUT_RESULTS)/5_place.odb
	@{ echo '$(PICTURE_RUN)'; sha256sum flow/picture.tcl $(LAYOUT_RESULTS)/5_place.def; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/zurna_dbe_layout.png: $(LAYOUT_DIR)/picture.inputs
	env $(LAYOUT_ENV) PICTURE_FILE=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl \
	    > $(LAYOUT_LOGS)/picture.out 2>&1 || { tail -20 $(LAYOUT_LOGS)/picture.out; exit 1; }

layout-picture: $(LAYOUT_DIR)/zurna_dbe_layout.png

layout-check: $(LAYOUT_RESULTS)/5_place.odb
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_RESULTS)/1_floorplan.def \
	    --placed $(LAYOUT_RESULTS)/5_place.def --settings flow/settings.tcl \
	    --pin-order flow/pin_order.cfg --lef-dir $(LAYOUT_PLATFORM)/lef
	python3 scripts/check_floorplan.py --self-test --floorplan $(LAYOUT_RESULTS)/1_floorplan.def \
	    --placed $(LAYOUT_RESULTS)/5_place.def --settings flow/settings.tcl \
	    --pin-order flow/pin_order.cfg --lef-dir $(LAYOUT_PLATFORM)/lef

layout-early: $(LAYOUT_RESULTS)/5_place.odb
	signoff run $(or $(SIGNOFF_CONFIG),signoff/$(LAYOUT_DESIGN).toml) --early $(LAYOUT_RESULTS)/5_place.def

layout-ci: place layout-check layout-early

layout-tool-check:
	@for tool in $(LAYOUT_TOOLCHECK); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -d $(LAYOUT_PLATFORM) || { echo "missing platform: $(LAYOUT_PLATFORM)"; exit 1; }

layout-clean:
	rm -rf $(LAYOUT_DIR)
