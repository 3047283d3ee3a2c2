# ----------------------------------------------------------------------
# synth.mk   Synthesis with gatesyn, equivalence with eqcheck
# ----------------------------------------------------------------------
#
# Included by the top Makefile. The sources, include folders and defines
# come from design.json.

# ======================================================================
# Settings
# ======================================================================

SYNTH_TOP         ?= zurna_dbe
SYNTH_DIR         ?= build/synth
SYNTH_SDC         ?= constraints/rate_a.sdc
SYNTH_NETLIST      = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_TOOLCHECK    = gatesyn eqcheck python3

# Thread count is fixed, so that every run takes the same path.
SYNTH_THREADS     := 4

# LVT is the main flavour and SLVT serves the late paths. RVT is left out,
# because synthesis would give most of the logic to it as the least leaky.
SYNTH_FLAVOURS    ?= LVT SLVT

# Lists of design.json; defines may also be given as a table
DESIGN_JSON        = design.json
design_field       = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
    print(" ".join(f"{k}={x}" for k, x in v.items()) if isinstance(v, dict) else " ".join(v))' 2>/dev/null)
SYNTH_FILES       := $(call design_field,files)
SYNTH_INCLUDES    := $(call design_field,inc)
SYNTH_DEFINES     := $(call design_field,defines)
SYNTH_CONSTRAINTS  = $(wildcard constraints/*.sdc constraints/*.tcl)

# Top parameters for a trial build, such as ERR_TAPS=3; empty keeps the RTL's defaults.
SYNTH_PARAMETERS  ?=

ASAP7_DIR          = $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM         = $(ASAP7_DIR)/lib/NLDM
vt_tag             = $(patsubst %VT,%,$(1))
slow_liberty       = $(foreach vt,$(1),\
    $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_NLDM)/fakeregfile_64x64.lib \
    $(ASAP7_NLDM)/fakeram_256x64.lib
SYNTH_LIBERTY      = $(call slow_liberty,$(SYNTH_FLAVOURS))
SYNTH_LEF          = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
    $(ASAP7_DIR)/lef/fakeram_256x64.lef

SYNTH_ENV          = SYNTH_TOP=$(SYNTH_TOP) \
    SYNTH_FILES="$(SYNTH_FILES)" \
    SYNTH_INCLUDES="$(SYNTH_INCLUDES)" \
    SYNTH_DEFINES="$(SYNTH_DEFINES)" \
    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
    SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" \
    SYNTH_LEF="$(strip $(SYNTH_LEF))" \
    SYNTH_SDC=$(SYNTH_SDC) \
    SYNTH_OUT=$(SYNTH_DIR) \
    SYNTH_THREADS=$(SYNTH_THREADS)

# A constraint that fails or matches nothing in synthesis
SYNTH_SDC_MISS     = 'Warning: \[SDC-[0-9]+\]'

# eqcheck refuses paths through a symbolic link, and build/ is one.
EQCHECK_DIR       ?= build/eqcheck
EQCHECK_NETLIST   ?= $(SYNTH_NETLIST)
EQCHECK_STAGES    ?= $(SYNTH_DIR)/stages
EQCHECK_CLOCKS     = clk_a clk_b clk_tx clk_cfg clk_scan
EQCHECK_WALL      := 1800

# Layout may resize into every flavour, so the check reads all three.
EQCHECK_LIBERTY    = $(call slow_liberty,LVT RVT SLVT)

.PHONY: synth equivalence equivalence-placed equivalence-routed synth-tool-check synth-clean

# ======================================================================
# Synthesis
# ======================================================================

$(SYNTH_NETLIST): $(DESIGN_JSON) $(SYNTH_FILES) $(SYNTH_CONSTRAINTS) tools/synth.tcl tools/synth.mk
	@test -n "$(SYNTH_FILES)" || { echo "synth: no sources in $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(SYNTH_TOP) with $(SYNTH_SDC)"
	@env $(SYNTH_ENV) gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; echo "synth: failed"; rm -f $@; exit 1; }
	@if grep -Eq $(SYNTH_SDC_MISS) $(SYNTH_DIR)/synth.log; then \
	    grep -E $(SYNTH_SDC_MISS) $(SYNTH_DIR)/synth.log | head -20; \
	    echo "synth: a constraint fails or matches nothing"; rm -f $@; exit 1; fi
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/summary.txt

synth: $(SYNTH_NETLIST)

# ======================================================================
# Equivalence of a netlist with the RTL
# ======================================================================

# The scan outputs are taken off both sides and scan_en is held at 0, so
# a stitched netlist compares in functional mode.
equivalence: $(EQCHECK_NETLIST)
	@test -d $(EQCHECK_STAGES) || { echo "eqcheck: no stages in $(EQCHECK_STAGES)"; exit 1; }
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@run=$$(realpath $(EQCHECK_DIR)); \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) \
	    $(addprefix -I ,$(SYNTH_INCLUDES)) $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	    --ignore-assertions \
	    --remove-port scan_out --threads $(SYNTH_THREADS) \
	    --findings $$run/in/ref.found -o $$run/in/ref.v $(SYNTH_FILES) > $$run/ref.log 2>&1 \
	    || { tail -20 $$run/ref.log; echo "eqcheck: reference failed"; exit 1; }; \
	python3 tools/eqcheck_job.py --run $$run --netlist $(EQCHECK_NETLIST) --stages $(EQCHECK_STAGES) \
	    --top $(SYNTH_TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(addprefix --clock ,$(EQCHECK_CLOCKS)) \
	    --constant scan_en=0 --remove-port scan_out --threads $(SYNTH_THREADS) --wall $(EQCHECK_WALL) \
	    || { echo "eqcheck: job not written"; exit 1; }; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not equivalent or no answer"; exit 1; fi

# The last netlist of the CI flow: placed, with scan stitched
equivalence-placed: build/layout/results/5_place.odb
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=build/layout/results/5_place.v EQCHECK_DIR=build/eqcheck_placed

# The routed netlist that sign-off reads, written beside final.def
equivalence-routed: build/layout/final.def
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=build/layout/final.v EQCHECK_DIR=build/eqcheck_routed

# ======================================================================
# Housekeeping
# ======================================================================

synth-tool-check:
	@for tool in $(SYNTH_TOOLCHECK); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@for file in $(SYNTH_LIBERTY) $(EQCHECK_LIBERTY) $(SYNTH_LEF); do \
	    test -f $$file || { echo "missing library: $$file"; exit 1; }; done

synth-clean:
	rm -rf $(SYNTH_DIR) $(EQCHECK_DIR) build/eqcheck_placed build/eqcheck_routed
