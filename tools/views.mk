# ----------------------------------------------------------------------
# views.mk   Hand-off views of the routed block, and their checks
# ----------------------------------------------------------------------
#
# Included by the top Makefile after layout.mk. Every view is written
# from the final routed database into $(VIEWS_DIR), and each one is
# checked right after: a view whose check fails leaves no .pass stamp
# and stops make views. VIEWS_LAYOUT_DIR may point at a layout built
# elsewhere, which is then only read.

# ======================================================================
# Settings
# ======================================================================

VIEWS_DESIGN      ?= $(or $(LAYOUT_DESIGN),zurna_dbe)
VIEWS_LAYOUT_DIR  ?= $(or $(LAYOUT_DIR),build/layout)
VIEWS_DIR         ?= build/views
VIEWS_WORK         = $(VIEWS_DIR)/work
VIEWS_PLATFORM    ?= $(or $(LAYOUT_PLATFORM),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
VIEWS_SDC_DIR     ?= $(dir $(or $(LAYOUT_SDC),constraints/rate_a.sdc))
VIEWS_MODEL_MODES  = rate_a rate_a_fast rate_b scan_shift scan_capture
VIEWS_SDC_MODES    = rate_a rate_a_fast rate_b scan_shift scan_capture
VIEWS_CORNERS      = ss ff

# Each session holds one corner and times on one thread for the most part.
VIEWS_THREADS     := 4
VIEWS_RUN          = laypnr -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_TIMER        = sta -no_init -no_splash -exit
VIEWS_TIMEOUT      = 900

VIEWS_ODB          = $(VIEWS_LAYOUT_DIR)/results/8_finish.odb
VIEWS_DEF          = $(VIEWS_LAYOUT_DIR)/final.def
VIEWS_TECH_LEF     = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_LAYERS       = $(VIEWS_PLATFORM)/KLayout/asap7.lyt
VIEWS_INPUTS       = flow/settings.tcl $(VIEWS_ODB)
VIEWS_CONSTRAINTS  = $(wildcard $(VIEWS_SDC_DIR)*.tcl)
VIEWS_KLAYOUT_PY  ?= $(or $(PYTHON_EXE),python3)

VIEWS_ENV = DESIGN_NAME=$(VIEWS_DESIGN) \
    SYNTH_NETLIST_FILES=$(abspath $(or $(LAYOUT_NETLIST),build/synth/zurna_dbe.v)) \
    SDC_FILE=$(abspath $(VIEWS_SDC_DIR)rate_a.sdc) \
    RESULTS_DIR=$(abspath $(VIEWS_LAYOUT_DIR)/results) \
    REPORTS_DIR=$(abspath $(VIEWS_WORK)) \
    PLATFORM_DIR=$(VIEWS_PLATFORM)

VIEWS_BASE      = $(VIEWS_DIR)/$(VIEWS_DESIGN)
VIEWS_LIBERTY   = $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(mode)_$(corner).lib))
VIEWS_SDCS      = $(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(mode)_$(corner).sdc))
VIEWS_FILES     = $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef) $(VIEWS_LIBERTY) $(VIEWS_SDCS)
VIEWS_PASSES    = $(VIEWS_WORK)/lef.pass $(VIEWS_WORK)/gds.pass \
    $(foreach view,$(VIEWS_LIBERTY) $(VIEWS_SDCS),$(VIEWS_WORK)/$(notdir $(view)).pass)

.PHONY: views views-clean views-bad views-tool-check lef-release lef-release-bad

views: $(VIEWS_FILES) $(VIEWS_PASSES)
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR), $(words $(VIEWS_PASSES)) checks passed"

# ======================================================================
# Session rule
# ======================================================================

# $(1) log name, $(2) script, $(3) further environment
define views_session
	@mkdir -p $(VIEWS_WORK)
	@echo "views: $(1)"
	@start=$$(date +%s); \
	env $(VIEWS_ENV) $(3) timeout $(VIEWS_TIMEOUT) $(VIEWS_RUN) $(2) > $(VIEWS_WORK)/$(1).log 2>&1 \
	    || { tail -30 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(VIEWS_WORK)/$(1).seconds
endef

# ======================================================================
# GDS and netlist: copies of the layout's own
# ======================================================================

$(VIEWS_BASE).gds: $(VIEWS_LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The final netlist, scan chains included, is written beside the final DEF.
$(VIEWS_BASE).v: $(VIEWS_DEF)
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT_DIR)/final.v $@

# ======================================================================
# Extracted wires, LEF abstract
# ======================================================================

$(VIEWS_BASE)_%.spef: flow/views_spef.tcl flow/extract.tcl $(VIEWS_INPUTS)
	$(call views_session,spef_$*,flow/views_spef.tcl,VIEWS_SPEF=$(abspath $@))

$(VIEWS_BASE).lef: flow/views_lef.tcl $(VIEWS_INPUTS)
	$(call views_session,lef,flow/views_lef.tcl,VIEWS_LEF=$(abspath $@))

# ======================================================================
# Timing models and standalone SDCs, one session each
# ======================================================================

# $(1) mode, $(2) corner. The outputs are named in full, since an abspath of $$@ would be taken
# before make sets $@ and would prefix the current folder to an absolute VIEWS_DIR.
define VIEWS_TIMING
$(VIEWS_BASE)_$(1)_$(2).lib: flow/views_model.tcl flow/views_timing.tcl $(VIEWS_SDC_DIR)$(1).sdc \
        $(VIEWS_CONSTRAINTS) $(VIEWS_INPUTS) $(VIEWS_BASE)_$(2).spef
	$$(call views_session,model_$(1)_$(2),flow/views_model.tcl,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	    VIEWS_MODE_SDC=$(abspath $(VIEWS_SDC_DIR)$(1).sdc) VIEWS_SPEF=$(abspath $(VIEWS_BASE)_$(2).spef) \
	    VIEWS_SDC_OUT=$(abspath $(VIEWS_WORK)/$(1)_$(2)_model.sdc) \
	    VIEWS_LIBERTY=$(abspath $(VIEWS_BASE)_$(1)_$(2).lib) VIEWS_LIBRARIES=$(abspath $(VIEWS_WORK)/libraries_$(2).txt))
endef

define VIEWS_SDC
$(VIEWS_BASE)_$(1)_$(2).sdc: flow/views_timing.tcl $(VIEWS_SDC_DIR)$(1).sdc $(VIEWS_CONSTRAINTS) \
        $(VIEWS_INPUTS) $(VIEWS_BASE)_$(2).spef
	$$(call views_session,sdc_$(1)_$(2),flow/views_timing.tcl,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	    VIEWS_MODE_SDC=$(abspath $(VIEWS_SDC_DIR)$(1).sdc) VIEWS_SPEF=$(abspath $(VIEWS_BASE)_$(2).spef) \
	    VIEWS_SDC_OUT=$(abspath $(VIEWS_BASE)_$(1)_$(2).sdc) VIEWS_LIBRARIES=$(abspath $(VIEWS_WORK)/libraries_$(2).txt))
endef

$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_TIMING,$(mode),$(corner)))))
$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_SDC,$(mode),$(corner)))))

# ======================================================================
# Checks
# ======================================================================

# LEF: read back by the layout tool, its pins against the pin order and the DEF
VIEWS_CHECK_LEF = env CHECK_TECH_LEF=$(VIEWS_TECH_LEF) CHECK_LEF=$(1) CHECK_OUT=$(2) \
    timeout $(VIEWS_TIMEOUT) $(VIEWS_RUN) scripts/lef_pins.tcl > $(2).log 2>&1 \
    || { tail -20 $(2).log; echo "lef FAIL: $(1) not read back, see $(2).log"; exit 1; }; \
    python3 scripts/check_lef.py --pins $(2) --pin-order flow/pin_order.cfg --settings flow/settings.tcl \
    --def $(3)

$(VIEWS_WORK)/lef.pass: $(VIEWS_BASE).lef scripts/lef_pins.tcl scripts/check_lef.py flow/pin_order.cfg $(VIEWS_DEF)
	@rm -f $@
	@$(call VIEWS_CHECK_LEF,$<,$(VIEWS_WORK)/lef_pins.txt,$(VIEWS_DEF))
	@touch $@

# GDS: outline and pins against the DEF
$(VIEWS_WORK)/gds.pass: $(VIEWS_BASE).gds scripts/check_gds.py scripts/check_lef.py $(VIEWS_DEF)
	@rm -f $@
	@$(VIEWS_KLAYOUT_PY) scripts/check_gds.py --gds $< --def $(VIEWS_DEF) --layers $(VIEWS_LAYERS)
	@touch $@

# Liberty: a model in the timer against the routed block with its wires in the layout tool's,
# at the same corner and with the same port delays
# $(1) model, $(2) mode, $(3) corner, $(4) output folder
VIEWS_CHECK_LIBERTY = python3 scripts/check_liberty.py --model $(1) --netlist $(VIEWS_BASE).v \
    --database $(VIEWS_ODB) --block-timer "$(VIEWS_RUN)" --top $(VIEWS_DESIGN) --spef $(VIEWS_BASE)_$(3).spef --libraries $(VIEWS_WORK)/libraries_$(3).txt \
    --sdc $(VIEWS_WORK)/$(2)_$(3)_model.sdc --settings flow/settings.tcl \
    --limits signoff/$(VIEWS_DESIGN).limits.toml --out $(4) --timer "$(VIEWS_TIMER)" --timeout $(VIEWS_TIMEOUT)

define VIEWS_LIBERTY_CHECK
$(VIEWS_WORK)/$(VIEWS_DESIGN)_$(1)_$(2).lib.pass: $(VIEWS_BASE)_$(1)_$(2).lib $(VIEWS_BASE).v $(VIEWS_BASE)_$(2).spef \
        scripts/check_liberty.py scripts/port_timing.tcl
	@rm -f $$@
	@$$(call VIEWS_CHECK_LIBERTY,$$<,$(1),$(2),$(VIEWS_WORK)/check_$(1)_$(2))
	@touch $$@
endef

$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_LIBERTY_CHECK,$(mode),$(corner)))))

# Standalone SDC: read by the layout tool's timer without any script, its port slacks against
# the mode's own constraints on the routed block
# $(1) standalone SDC, $(2) mode, $(3) corner, $(4) output folder
VIEWS_CHECK_SDC = python3 scripts/check_sdc.py --sdc $(1) --mode-sdc $(VIEWS_SDC_DIR)$(2).sdc \
    --database $(VIEWS_ODB) --spef $(VIEWS_BASE)_$(3).spef --libraries $(VIEWS_WORK)/libraries_$(3).txt \
    --top $(VIEWS_DESIGN) --timer "$(VIEWS_RUN)" --out $(4) --timeout $(VIEWS_TIMEOUT)

define VIEWS_SDC_CHECK
$(VIEWS_WORK)/$(VIEWS_DESIGN)_$(1)_$(2).sdc.pass: $(VIEWS_BASE)_$(1)_$(2).sdc $(VIEWS_BASE)_$(2).spef \
        scripts/check_sdc.py scripts/check_liberty.py scripts/port_timing.tcl
	@rm -f $$@
	@$$(call VIEWS_CHECK_SDC,$$<,$(1),$(2),$(VIEWS_WORK)/check_sdc_$(1)_$(2))
	@touch $$@
endef

$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_SDC_CHECK,$(mode),$(corner)))))

# ======================================================================
# Release LEF: outline, pins, pin layers and pin order of release 1.0
# ======================================================================

# Sign-off commit of release 1.0, read by hash because tags can move
VIEWS_RELEASE_COMMIT = 638e4cf
VIEWS_RELEASE_LEF    = $(VIEWS_WORK)/$(VIEWS_DESIGN)_$(VIEWS_RELEASE_COMMIT).lef
VIEWS_COMPARE_LEF    = python3 scripts/compare_lef.py --reference $(VIEWS_RELEASE_LEF) --macro $(VIEWS_DESIGN) --lef $(1)

$(VIEWS_RELEASE_LEF):
	@mkdir -p $(@D)
	@git show $(VIEWS_RELEASE_COMMIT):views/$(VIEWS_DESIGN).lef > $@.tmp \
	    || { rm -f $@.tmp; echo "lef release FAIL: views/$(VIEWS_DESIGN).lef of $(VIEWS_RELEASE_COMMIT) not read"; exit 1; }
	@mv $@.tmp $@

lef-release: $(VIEWS_BASE).lef $(VIEWS_RELEASE_LEF) scripts/compare_lef.py
	@$(call VIEWS_COMPARE_LEF,$<)

# ======================================================================
# Bad inputs: each check must fail on its own
# ======================================================================

VIEWS_BAD = $(VIEWS_WORK)/bad

views_blank :=
views_space := $(views_blank) $(views_blank)

# $(1) check, $(2) command that must fail with the check's own FAIL line, $(3) words that the
# FAIL line must hold, if any
define views_must_fail
	@echo "===== bad input for $(1)"
	@( $(2) ) > $(VIEWS_BAD)/$(subst $(views_space),_,$(1)).out 2>&1; status=$$?; \
	cat $(VIEWS_BAD)/$(subst $(views_space),_,$(1)).out; \
	if [ $$status -eq 0 ] || ! grep -q '^$(1) FAIL:.*$(3)' $(VIEWS_BAD)/$(subst $(views_space),_,$(1)).out; then \
	    echo "views-bad: $(1) did not fail on its bad input"; exit 1; fi
endef

# The release LEF with its first signal pin moved by 0.072 um, and with the shapes of its
# first two signal pins swapped.
lef-release-bad: $(VIEWS_RELEASE_LEF) scripts/compare_lef.py
	@mkdir -p $(VIEWS_BAD)
	@awk '/^  PIN / { moving = 0 } $$1 == "USE" && $$2 == "SIGNAL" { moving = 1 } \
	    moving && $$1 == "RECT" && !done { $$2 += 0.072; $$4 += 0.072; done = 1 } { print }' \
	    $(VIEWS_RELEASE_LEF) > $(VIEWS_BAD)/release_moved_pin.lef
	@test "$$(diff $(VIEWS_RELEASE_LEF) $(VIEWS_BAD)/release_moved_pin.lef | grep -c "^> *RECT ")" -eq 1
	$(call views_must_fail,lef release,$(call VIEWS_COMPARE_LEF,$(VIEWS_BAD)/release_moved_pin.lef))
	@awk '{ line[NR] = $$0 } $$1 == "PIN" { signal = 0 } $$1 == "USE" && $$2 == "SIGNAL" { signal = ++pins } \
	    signal && signal <= 2 && $$1 == "RECT" && !(signal in rect) { rect[signal] = NR } \
	    END { swap = line[rect[1]]; line[rect[1]] = line[rect[2]]; line[rect[2]] = swap; \
	    for (n = 1; n <= NR; n++) print line[n] }' $(VIEWS_RELEASE_LEF) > $(VIEWS_BAD)/release_swapped_pins.lef
	@test "$$(diff $(VIEWS_RELEASE_LEF) $(VIEWS_BAD)/release_swapped_pins.lef | grep -c "^> *RECT ")" -eq 2
	$(call views_must_fail,lef release,$(call VIEWS_COMPARE_LEF,$(VIEWS_BAD)/release_swapped_pins.lef))

# A copy of model $(3) as $(4), without the timing groups of pin $(1) that hold $(2)
views_drop_arcs = awk -v opening='pin("$(1)")' -v held='$(2)' '/^ *pin\(/ { inside = index($$0, opening) > 0 } \
    inside && /^ *timing\(\) \{/ { group = 1; text = ""; depth = 0 } \
    group { text = text $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
        if (depth == 0) { group = 0; if (text !~ held) printf "%s", text } next } \
    { print }' $(3) > $(4)

# A copy of model $(3) as $(4) whose clock-to-output delays at the smp_ pins are earlier by the
# setup time that clk_a of model SDC $(1) leaves over that of model SDC $(2)
views_grade_samples = awk 'FNR == 1 { file++ } \
    file <= 2 && $$1 == "create_clock" && $$3 == "clk_a" { room[file] += $$5 } \
    file <= 2 && $$1 == "set_clock_uncertainty" && $$2 == "-setup" && $$4 == "clk_a" { room[file] -= $$3 } \
    file <= 2 { next } \
    FNR == 1 { shift = room[1] - room[2]; if (shift <= 0) exit 1 } \
    /^ *pin\(/ { inside = index($$0, "pin(\"smp_") > 0 } \
    inside && /^ *cell_(rise|fall)\(/ { table = 1; print; next } \
    table && /^ *\}/ { table = 0 } \
    table { line = $$0; text = ""; while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
        text = text substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - shift); \
        line = substr(line, RSTART + RLENGTH) } $$0 = text line } \
    { print }' $(1) $(2) $(3) > $(4)

# Bad inputs: a LEF with its first signal pin one track off, the fast rate_a and scan_shift
# models and the fast rate_a SDC taken as the slow ones, the slow rate_a model with a setup
# arc on rst_core_n, the slow scan_shift model without the clock tree paths of clk_scan, the
# slow scan_capture model without the arcs of scan_en, the slow rate_a_fast model under the
# constraints of rate_a and with the smp_ output checks of rate_a, and a DEF whose first
# signal pin lies one track off the GDS's. The release LEF check runs on its own bad copies.
views-bad: $(VIEWS_FILES) lef-release-bad
	@mkdir -p $(VIEWS_BAD)
	@awk '/^  PIN / { moving = 0 } $$1 == "USE" && $$2 == "SIGNAL" { moving = 1 } \
	    moving && $$1 == "RECT" && !done { $$2 += 0.048; $$4 += 0.048; done = 1 } { print }' \
	    $(VIEWS_BASE).lef > $(VIEWS_BAD)/moved_pin.lef
	@test "$$(diff $(VIEWS_BASE).lef $(VIEWS_BAD)/moved_pin.lef | grep -c "^> *RECT ")" -eq 1
	$(call views_must_fail,lef,$(call VIEWS_CHECK_LEF,$(VIEWS_BAD)/moved_pin.lef,$(VIEWS_BAD)/lef_pins.txt,$(VIEWS_DEF)))
	$(call views_must_fail,liberty,$(call VIEWS_CHECK_LIBERTY,$(VIEWS_BASE)_rate_a_ff.lib,rate_a,ss,$(VIEWS_BAD)/liberty),differ)
	$(call views_must_fail,liberty,$(call VIEWS_CHECK_LIBERTY,$(VIEWS_BASE)_scan_shift_ff.lib,scan_shift,ss,$(VIEWS_BAD)/liberty_scan),differ)
	@awk '{ print } /^ *pin\("rst_core_n"\) \{/ { print "      timing() {\n        related_pin : \"clk_a\";"; \
	    print "        timing_type : setup_rising;\n        rise_constraint(scalar) {\n          values(\"-80.0\");"; \
	    print "        }\n      }" }' $(VIEWS_BASE)_rate_a_ss.lib > $(VIEWS_BAD)/reset_arc.lib
	@test "$$(diff $(VIEWS_BASE)_rate_a_ss.lib $(VIEWS_BAD)/reset_arc.lib | grep -c "timing_type : setup_rising")" -eq 1
	$(call views_must_fail,liberty,$(call VIEWS_CHECK_LIBERTY,$(VIEWS_BAD)/reset_arc.lib,rate_a,ss,$(VIEWS_BAD)/liberty_reset),rst_core_n)
	@$(call views_drop_arcs,clk_scan,clock_tree_path,$(VIEWS_BASE)_scan_shift_ss.lib,$(VIEWS_BAD)/no_tree.lib)
	@test "$$(diff $(VIEWS_BASE)_scan_shift_ss.lib $(VIEWS_BAD)/no_tree.lib | grep -c "timing_type : m.._clock_tree_path")" -eq 2
	$(call views_must_fail,liberty,$(call VIEWS_CHECK_LIBERTY,$(VIEWS_BAD)/no_tree.lib,scan_shift,ss,$(VIEWS_BAD)/liberty_tree),clk_scan)
	@$(call views_drop_arcs,scan_en,timing_type,$(VIEWS_BASE)_scan_capture_ss.lib,$(VIEWS_BAD)/no_scan_en.lib)
	@test "$$(diff $(VIEWS_BASE)_scan_capture_ss.lib $(VIEWS_BAD)/no_scan_en.lib | grep -c "timing_type : ")" -eq 2
	$(call views_must_fail,liberty,$(call VIEWS_CHECK_LIBERTY,$(VIEWS_BAD)/no_scan_en.lib,scan_capture,ss,$(VIEWS_BAD)/liberty_scan_en),scan_en)
	$(call views_must_fail,liberty,$(call VIEWS_CHECK_LIBERTY,$(VIEWS_BASE)_rate_a_fast_ss.lib,rate_a,ss,$(VIEWS_BAD)/liberty_grade),constraints of mode rate_a$$)
	@$(call views_grade_samples,$(VIEWS_WORK)/rate_a_ss_model.sdc,$(VIEWS_WORK)/rate_a_fast_ss_model.sdc,$(VIEWS_BASE)_rate_a_fast_ss.lib,$(VIEWS_BAD)/grade_samples.lib)
	@test "$$(diff $(VIEWS_BASE)_rate_a_fast_ss.lib $(VIEWS_BAD)/grade_samples.lib | grep -c '^> ')" -gt 0
	$(call views_must_fail,liberty,$(call VIEWS_CHECK_LIBERTY,$(VIEWS_BAD)/grade_samples.lib,rate_a_fast,ss,$(VIEWS_BAD)/liberty_grade_samples),differ (smp_data. smp_valid))
	$(call views_must_fail,sdc,$(call VIEWS_CHECK_SDC,$(VIEWS_BASE)_rate_a_ff.sdc,rate_a,ss,$(VIEWS_BAD)/sdc))
	@awk '/^PINS / { pins = 1 } pins && /^ *- / { moving = /USE SIGNAL/ } \
	    moving && /PLACED|FIXED/ && !done { sub(/\( [0-9]+ /, "( " $$4 + 48 " "); done = 1 } \
	    { print } /^END PINS/ { exit }' $(VIEWS_DEF) > $(VIEWS_BAD)/moved_pin.def
	@awk '{ print } /^END PINS/ { exit }' $(VIEWS_DEF) > $(VIEWS_BAD)/pins.def
	@test "$$(diff $(VIEWS_BAD)/pins.def $(VIEWS_BAD)/moved_pin.def | grep -c '^>')" -eq 1
	$(call views_must_fail,gds,$(VIEWS_KLAYOUT_PY) scripts/check_gds.py --gds $(VIEWS_BASE).gds \
	    --def $(VIEWS_BAD)/moved_pin.def --layers $(VIEWS_LAYERS))
	@echo "views-bad: every view check failed on its bad input"

views-tool-check:
	@for tool in laypnr sta python3 $(VIEWS_KLAYOUT_PY); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

views-clean:
	rm -rf $(VIEWS_DIR)
