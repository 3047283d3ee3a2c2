# ----------------------------------------------------------------------
# checks.mk   Project checks beside sign-off
# ----------------------------------------------------------------------
#
# Included by the top Makefile. Each check prints one PASS or FAIL line
# with its figure, and fails when its input is missing or a step does
# not finish. The layout inputs are variables, so that the checks run on
# the clock tree trial now and on the routed layout later.

# ======================================================================
# Inputs
# ======================================================================

CHECKS_MAKEFILE   := $(lastword $(MAKEFILE_LIST))
CHECK_LAYOUT_DIR  ?= $(or $(LAYOUT_DIR),build/layout)
CHECK_DEF         ?= $(CHECK_LAYOUT_DIR)/results/6_cts_trial.def
CHECK_SPEF        ?=
CHECK_NETLIST     ?= $(CHECK_LAYOUT_DIR)/results/5_place.v
CHECK_CHAINS      ?= $(CHECK_LAYOUT_DIR)/reports/scan_chains.rpt
CHECK_SLVT_INPUT  ?= $(CHECK_DEF)
CHECK_PLATFORM    ?= $(or $(LAYOUT_PLATFORM),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)

# Without SPEF, clock wires are estimated as this layer, as in the clock tree trial.
CHECK_CLOCK_LAYER ?= M5

CHECKS_DIR        ?= build/checks
CHECK_TAG          = $(basename $(notdir $(CHECK_DEF)))
CHECK_CLOCKS       = $(CHECKS_DIR)/clocks/$(CHECK_TAG)
CHECK_SDF_DIR      = $(CHECKS_DIR)/sdf/$(CHECK_TAG)
CHECK_MODES        = rate_a rate_a_fast rate_b scan_shift scan_capture
CHECK_CORNERS      = SS TT FF
CHECK_CONSTRAINTS  = $(wildcard constraints/*.tcl)
CHECK_LAYOUT_FILES = $(wildcard $(CHECK_DEF) $(CHECK_SPEF))

CHECK_RTL         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MACROS       = models/fakeregfile_64x64.sv models/fakeram_256x64.sv

# ======================================================================
# Tools
# ======================================================================

CHECK_STA          = openroad -no_init -no_splash -exit
CHECK_SIM          = poppy sim
CHECK_STA_ENV      = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF)

# The kit's models on a 1 fs grid, in every flavour. The scan set gives
# flop outputs 5 ps, so that a zero-delay clock tree cannot race a chain.
CHECK_CELLS        = $(CHECKS_DIR)/cells/cells.f
CHECK_CELLS_SCAN   = $(CHECKS_DIR)/cells_scan/cells.f

# Time-outs (s)
CHECK_TIMEOUT_STA  = 900
CHECK_TIMEOUT_SIM  = 900

.PHONY: checks insertion-stages mux-stages check-insertion check-skew check-slvt check-scan check-xstate check-switch checks-bad
.PHONY: check-xstate-netlist check-xstate-bad

checks:
	@failed=0; \
	for check in insertion skew slvt scan xstate xstate-netlist switch; do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$((7 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# ======================================================================
# Cell models
# ======================================================================

$(CHECK_CELLS): scripts/cell_models.py
	@python3 scripts/cell_models.py --kit $(CHECK_PLATFORM)/verilog/stdcell --out $(@D)

$(CHECK_CELLS_SCAN): scripts/cell_models.py
	@python3 scripts/cell_models.py --kit $(CHECK_PLATFORM)/verilog/stdcell --out $(@D) --flop-delay-ns 0.005

# ======================================================================
# Insertion delay and skew
# ======================================================================

$(CHECK_CLOCKS)/%.txt: scripts/clock_arrivals.tcl constraints/%.sdc $(CHECK_CONSTRAINTS) $(CHECK_LAYOUT_FILES)
	@mkdir -p $(@D)
	@test -f "$(CHECK_DEF)" || { echo "clock arrivals FAIL: missing $(CHECK_DEF) (make cts-trial writes it)"; exit 1; }
	@echo "clock arrivals: $* on $(CHECK_DEF)"
	@env $(CHECK_STA_ENV) CHECK_SDC=constraints/$*.sdc CHECK_OUT=$@.new CHECK_CLOCK_LAYER=$(CHECK_CLOCK_LAYER) \
	    timeout $(CHECK_TIMEOUT_STA) $(CHECK_STA) scripts/clock_arrivals.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; echo "clock arrivals FAIL: $* did not finish, see $(@D)/$*.log"; exit 1; }
	@mv $@.new $@

check-insertion: $(CHECK_CLOCKS)/rate_a.txt $(CHECK_CLOCKS)/rate_a_fast.txt $(CHECK_CLOCKS)/rate_b.txt
	@python3 scripts/check_insertion.py --rate-a $(CHECK_CLOCKS)/rate_a.txt \
	    --rate-a-fast $(CHECK_CLOCKS)/rate_a_fast.txt --rate-b $(CHECK_CLOCKS)/rate_b.txt

# Insertion of each tree stage, for the run records; a report, not a check
CHECK_STAGES = $(CHECKS_DIR)/stages/$(CHECK_TAG)

$(CHECK_STAGES)/%.txt: scripts/insertion_stages.tcl constraints/%.sdc $(CHECK_CONSTRAINTS) $(CHECK_LAYOUT_FILES)
	@mkdir -p $(@D)
	@test -n "$(CHECK_SPEF)" || { echo "insertion stages: CHECK_SPEF is not set"; exit 1; }
	@env $(CHECK_STA_ENV) CHECK_MODE=$* CHECK_OUT=$@.new timeout $(CHECK_TIMEOUT_STA) $(CHECK_STA) \
	    scripts/insertion_stages.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; echo "insertion stages: $* did not finish, see $(@D)/$*.log"; exit 1; }
	@mv $@.new $@

insertion-stages: $(CHECK_STAGES)/rate_a.txt $(CHECK_STAGES)/rate_b.txt
	@cat $^

# Rise and fall delays of the clock mux by stage, for the run records; a report, not a check.
# CHECK_SWAPS, pairs of instance and cell, tries other cells on the same layout. The three
# corners run side by side.
CHECK_MUX_STAGES = $(CHECKS_DIR)/mux_stages/$(CHECK_TAG)

mux-stages:
	@mkdir -p $(CHECK_MUX_STAGES)
	@rm -f $(CHECK_MUX_STAGES)/*.txt
	@test -f "$(CHECK_DEF)" || { echo "mux stages: missing $(CHECK_DEF)"; exit 1; }
	@for corner in $(CHECK_CORNERS); do \
	    env $(CHECK_STA_ENV) CHECK_SDC=constraints/rate_a.sdc CHECK_CORNER=$$corner \
	        CHECK_OUT=$(CHECK_MUX_STAGES)/$$corner.txt timeout $(CHECK_TIMEOUT_STA) $(CHECK_STA) \
	        scripts/mux_stages.tcl > $(CHECK_MUX_STAGES)/$$corner.log 2>&1 \
	        || echo "mux stages: $$corner did not finish, see $(CHECK_MUX_STAGES)/$$corner.log" & \
	done; wait
	@for corner in $(CHECK_CORNERS); do \
	    test -f $(CHECK_MUX_STAGES)/$$corner.txt || { echo "mux stages: no report at $$corner"; exit 1; }; \
	    cat $(CHECK_MUX_STAGES)/$$corner.txt; done

check-skew: $(foreach mode,$(CHECK_MODES),$(CHECK_CLOCKS)/$(mode).txt)
	@python3 scripts/check_skew.py $^

# ======================================================================
# SLVT share
# ======================================================================

check-slvt:
	@python3 scripts/check_slvt.py $(CHECK_SLVT_INPUT)

# ======================================================================
# Scan shift through every chain
# ======================================================================

CHECK_SCAN_OUT ?= $(CHECKS_DIR)/scan

check-scan: $(CHECK_CELLS_SCAN)
	@mkdir -p $(CHECK_SCAN_OUT)
	@python3 scripts/scan_lengths.py $(CHECK_CHAINS) --out $(CHECK_SCAN_OUT)/lengths.hex
	@test -f "$(CHECK_NETLIST)" || { echo "scan FAIL: missing $(CHECK_NETLIST) (make place writes it)"; exit 1; }
	@timeout $(CHECK_TIMEOUT_SIM) $(CHECK_SIM) -f $(CHECK_CELLS_SCAN) $(CHECK_MACROS) $(CHECK_NETLIST) \
	    tb/scan_shift_tb.sv --top scan_shift_tb -nospecify +chains=$(CHECK_SCAN_OUT)/lengths.hex \
	    > $(CHECK_SCAN_OUT)/scan.log 2>&1; echo $$? > $(CHECK_SCAN_OUT)/scan.log.status
	@python3 scripts/check_sim_log.py --name scan --token SCAN --log $(CHECK_SCAN_OUT)/scan.log \
	    --status $(CHECK_SCAN_OUT)/scan.log.status --what "$(CHECK_NETLIST), chains of $(CHECK_CHAINS)"

# ======================================================================
# Four-state outputs after reset, on the RTL
# ======================================================================

CHECK_XSTATE_OUT ?= $(CHECKS_DIR)/xstate

check-xstate: $(CHECK_CELLS)
	@mkdir -p $(CHECK_XSTATE_OUT)
	@timeout $(CHECK_TIMEOUT_SIM) $(CHECK_SIM) $(CHECK_RTL) $(CHECK_MACROS) -f $(CHECK_CELLS) \
	    tb/reset_xcheck_tb.sv --top reset_xcheck_tb -nospecify \
	    > $(CHECK_XSTATE_OUT)/xstate.log 2>&1; echo $$? > $(CHECK_XSTATE_OUT)/xstate.log.status
	@python3 scripts/check_sim_log.py --name xstate --token XCHECK --log $(CHECK_XSTATE_OUT)/xstate.log \
	    --status $(CHECK_XSTATE_OUT)/xstate.log.status --what "RTL in four states"

# ======================================================================
# Four-state outputs after reset, on a netlist
# ======================================================================

# An unknown if condition takes a branch in the RTL, so a register left without reset can pass
# there and still stay unknown in the gates. The synthesized netlist is the default, and the final
# netlist of a layout is given as CHECK_XSTATE_NETLIST. The scan set of cell models is used,
# because the final netlist holds a clock tree of zero-delay buffers.
CHECK_XSTATE_NETLIST     ?= build/synth/zurna_dbe.v
CHECK_XSTATE_NETLIST_OUT ?= $(CHECKS_DIR)/xstate_netlist

check-xstate-netlist: $(CHECK_CELLS_SCAN)
	@mkdir -p $(CHECK_XSTATE_NETLIST_OUT)
	@test -f "$(CHECK_XSTATE_NETLIST)" || { echo "xstate FAIL: missing $(CHECK_XSTATE_NETLIST)"; exit 1; }
	@timeout $(CHECK_TIMEOUT_SIM) $(CHECK_SIM) -f $(CHECK_CELLS_SCAN) $(CHECK_MACROS) $(CHECK_XSTATE_NETLIST) \
	    tb/reset_xcheck_tb.sv --top reset_xcheck_tb -nospecify +netlist \
	    > $(CHECK_XSTATE_NETLIST_OUT)/xstate.log 2>&1; echo $$? > $(CHECK_XSTATE_NETLIST_OUT)/xstate.log.status
	@python3 scripts/check_sim_log.py --name xstate --token XCHECK --log $(CHECK_XSTATE_NETLIST_OUT)/xstate.log \
	    --status $(CHECK_XSTATE_NETLIST_OUT)/xstate.log.status --what "$(CHECK_XSTATE_NETLIST) in four states"

# Bad input: the ECO's RTL with the slip toggle of the register file left without reset or
# clear. Its netlist keeps smp_valid unknown after the core reset, so the netlist check must fail
# on smp_valid. The RTL check runs on the same RTL for comparison and is not judged, because in
# the RTL the unknown toggle only drops the slips. Needs the top Makefile for the ECO's sources
# and for synthesis.
CHECK_XSTATE_BAD     ?= build/xstate_bad
CHECK_XSTATE_BAD_RTL  = $(CHECK_XSTATE_BAD)/rtl

check-xstate-bad: $(CHECK_CELLS) $(CHECK_CELLS_SCAN)
	@$(MAKE) --no-print-directory eco-source

# Patched copy, replaced only when its content changes
	@rm -rf $(CHECK_XSTATE_BAD_RTL).new
	@mkdir -p $(CHECK_XSTATE_BAD)
	@cp -r $(ECO_SOURCE)/rtl $(CHECK_XSTATE_BAD_RTL).new
	@patch -p2 -s --no-backup-if-mismatch -d $(CHECK_XSTATE_BAD_RTL).new < eco/xstate_bad.patch \
	    || { echo "check-xstate-bad: eco/xstate_bad.patch does not apply"; exit 1; }
	@test $$(grep -c 'slip_toggle <= ' $(CHECK_XSTATE_BAD_RTL).new/dbe_register_file.sv) -eq 1 \
	    || { echo "check-xstate-bad: the slip toggle keeps an assignment besides its toggle"; exit 1; }
	@diff -r -q $(CHECK_XSTATE_BAD_RTL).new $(CHECK_XSTATE_BAD_RTL) > /dev/null 2>&1 \
	    || { rm -rf $(CHECK_XSTATE_BAD_RTL); mv $(CHECK_XSTATE_BAD_RTL).new $(CHECK_XSTATE_BAD_RTL); }
	@rm -rf $(CHECK_XSTATE_BAD_RTL).new
	@sed 's#"$(ECO_SOURCE)/rtl/#"$(CHECK_XSTATE_BAD_RTL)/#' $(ECO_DESIGN_JSON) > $(CHECK_XSTATE_BAD)/design.json.new
	@test $$(grep -c '"$(CHECK_XSTATE_BAD_RTL)/' $(CHECK_XSTATE_BAD)/design.json.new) -eq $(words $(ECO_RTL)) \
	    || { echo "check-xstate-bad: not every source of $(ECO_DESIGN_JSON) moved to $(CHECK_XSTATE_BAD_RTL)"; exit 1; }
	@cmp -s $(CHECK_XSTATE_BAD)/design.json.new $(CHECK_XSTATE_BAD)/design.json \
	    || mv $(CHECK_XSTATE_BAD)/design.json.new $(CHECK_XSTATE_BAD)/design.json
	@rm -f $(CHECK_XSTATE_BAD)/design.json.new

# Synthesis
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(CHECK_XSTATE_BAD)/design.json SYNTH_DIR=$(CHECK_XSTATE_BAD)/synth \
	    > $(CHECK_XSTATE_BAD)/synth.out 2>&1 \
	    || { tail -20 $(CHECK_XSTATE_BAD)/synth.out; echo "check-xstate-bad: synthesis of the bad RTL failed"; exit 1; }

# RTL check for comparison
	@echo "===== RTL check on the bad RTL, not judged"
	@$(CHECK_SUBMAKE) check-xstate CHECK_RTL="$(subst $(ECO_SOURCE)/rtl/,$(CHECK_XSTATE_BAD_RTL)/,$(ECO_RTL))" \
	    CHECK_XSTATE_OUT=$(CHECK_XSTATE_BAD)/xstate_rtl || true

# Netlist check, which must fail
	@echo "===== netlist check on the bad netlist"
	@$(CHECK_SUBMAKE) check-xstate-netlist CHECK_XSTATE_NETLIST=$(CHECK_XSTATE_BAD)/synth/zurna_dbe.v \
	    CHECK_XSTATE_NETLIST_OUT=$(CHECK_XSTATE_BAD)/xstate_netlist > $(CHECK_XSTATE_BAD)/netlist.out 2>&1; \
	status=$$?; cat $(CHECK_XSTATE_BAD)/netlist.out; \
	if [ $$status -eq 0 ] || ! grep -q '^xstate FAIL:' $(CHECK_XSTATE_BAD)/netlist.out \
	    || ! grep -q '^XCHECK unknown smp_valid ' $(CHECK_XSTATE_BAD)/netlist.out; then \
	    echo "check-xstate-bad: the netlist check did not fail on smp_valid"; exit 1; fi
	@echo "check-xstate-bad: the netlist check failed on the bad netlist"

# ======================================================================
# Rate switches at the clock mux, with delays at SS, TT and FF
# ======================================================================

# The whole netlist of the layout runs with the SDF of one corner, its min
# or its max delays, at 1 fs, at each speed grade of rate A.
CHECK_SWITCH_NETLIST ?= $(CHECK_SDF_DIR)/zurna_dbe_SS.v
CHECK_SWITCH_SDF_DIR ?= $(CHECK_SDF_DIR)
CHECK_SWITCH_OUT     ?= $(CHECKS_DIR)/switch/$(CHECK_TAG)
CHECK_SWITCH_RUNS    ?= SS:min SS:max TT:min TT:max FF:min FF:max
CHECK_SWITCH_GRADES  ?= rate_a rate_a_fast

# Bench define and log folder of each grade
CHECK_SWITCH_DEFINE_rate_a      =
CHECK_SWITCH_DEFINE_rate_a_fast = +define+RATE_A_FAST
CHECK_SWITCH_LOGS_rate_a        = $(CHECK_SWITCH_OUT)
CHECK_SWITCH_LOGS_rate_a_fast   = $(CHECK_SWITCH_OUT)/rate_a_fast

# Both grades take the SDF written with rate_a.sdc. Cell and wire delays and the timing-check
# limits do not depend on the clock period, so the fast grade needs no SDF of its own.

$(CHECK_SDF_DIR)/zurna_dbe_%.sdf: scripts/write_sdf.tcl constraints/rate_a.sdc $(CHECK_CONSTRAINTS) $(CHECK_LAYOUT_FILES)
	@mkdir -p $(@D)
	@test -f "$(CHECK_DEF)" || { echo "switch FAIL: missing $(CHECK_DEF) (make cts-trial writes it)"; exit 1; }
	@echo "sdf: $* from $(CHECK_DEF)"
	@env $(CHECK_STA_ENV) CHECK_SDC=constraints/rate_a.sdc CHECK_CORNER=$* CHECK_SDF=$@.new \
	    CHECK_NETLIST=$(@D)/zurna_dbe_$*.v timeout $(CHECK_TIMEOUT_STA) $(CHECK_STA) scripts/write_sdf.tcl \
	    > $(@D)/sdf_$*.log 2>&1 \
	    || { tail -20 $(@D)/sdf_$*.log; echo "switch FAIL: SDF at $* not written, see $(@D)/sdf_$*.log"; exit 1; }
	@mv $@.new $@

# The simulator's summary of the annotation must show every cell matched and every path and
# wire resolved, since an entry left out would run at zero delay.
CHECK_SDF_WHOLE = '^\[sdf\].*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\).*parse errors 0'

# Every timing-check violation is written to LOG.violations, one line each, below a header. The
# simulator's count line closes the log. A violation fails the run unless its instance is one of
# the synchronizer stages listed in CHECK_SWITCH_STAGES.
CHECK_SWITCH_STAGES  ?= tb/clock_switch_synchronizers.txt
CHECK_TCHK_COUNT      = '^\[tchk\] timing checks \(report-only, unit (?P<unit>[0-9]+[fpn]s)\): (?P<violations>[0-9]+) violation\(s\) on (?P<instances>[0-9]+) instance\(s\)$$'
CHECK_TCHK_HEADER     = '^t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by$$'
CHECK_TCHK_LINE       = '^(?P<time>[0-9]+)\t(?P<instance>[^\t]+)\t[^\t]+\t\$$(?P<check>[a-z]+)\t[0-9]+\t[0-9]+\t-?[0-9]+\t-?[0-9]+$$'
CHECK_SWITCH_JUDGE    = python3 scripts/check_switch.py --synchronizers $(CHECK_SWITCH_STAGES) --scope clock_switch_tb.dut \
                        --count-line $(CHECK_TCHK_COUNT) --violation-header $(CHECK_TCHK_HEADER) \
                        --violation-line $(CHECK_TCHK_LINE)

# A run keeps one core busy for about two thirds of the time-out, so at most CHECK_SWITCH_JOBS runs
# go side by side, one a core by default. Every grade is judged, even when an earlier one fails.
CHECK_SWITCH_JOBS ?= $(shell nproc)
CHECK_SWITCH_LIST  = $(foreach grade,$(CHECK_SWITCH_GRADES),$(foreach run,$(CHECK_SWITCH_RUNS),\
                     $(CHECK_SWITCH_LOGS_$(grade))/switch_$(subst :,_,$(run)).log:$(run):$(CHECK_SWITCH_DEFINE_$(grade))))

check-switch: $(CHECK_CELLS) $(foreach corner,$(CHECK_CORNERS),$(CHECK_SDF_DIR)/zurna_dbe_$(corner).sdf)
	@test "$(CHECK_SWITCH_JOBS)" -ge 1 || { echo "switch FAIL: CHECK_SWITCH_JOBS is $(CHECK_SWITCH_JOBS)"; exit 1; }
	@mkdir -p $(foreach grade,$(CHECK_SWITCH_GRADES),$(CHECK_SWITCH_LOGS_$(grade)))
	@set -- $(CHECK_SWITCH_LIST); \
	while [ $$# -gt 0 ]; do \
	    for slot in $$(seq $(CHECK_SWITCH_JOBS)); do \
	        [ $$# -gt 0 ] || break; \
	        log=$${1%%:*}; rest=$${1#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; delays=$${rest%%:*}; define=$${rest#*:}; \
	        shift; rm -f $$log.violations; \
	        { timeout $(CHECK_TIMEOUT_SIM) $(CHECK_SIM) -f $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_SWITCH_NETLIST) \
	              tb/clock_switch_tb.sv --top clock_switch_tb --timescale-override 1ns/1fs $$define \
	              -sdf $$delays:clock_switch_tb.dut=$(CHECK_SWITCH_SDF_DIR)/zurna_dbe_$$corner.sdf \
	              -tchk_report $$log.violations +delays=$${corner}_$$delays > $$log 2>&1; echo $$? > $$log.status; \
	          grep -Eq $(CHECK_SDF_WHOLE) $$log || { echo "switch: $$log: delays not wholly annotated"; echo 1 > $$log.status; }; \
	        } & \
	    done; wait; \
	done
	@status=0; \
	$(foreach grade,$(CHECK_SWITCH_GRADES),\
	    $(CHECK_SWITCH_JUDGE) --grade $(grade) --netlist $(CHECK_SWITCH_NETLIST) --layout $(CHECK_DEF) \
	        $(foreach run,$(CHECK_SWITCH_RUNS),$(CHECK_SWITCH_LOGS_$(grade))/switch_$(subst :,_,$(run)).log) || status=1;) \
	exit $$status

# ======================================================================
# Bad inputs: every check must fail on its own
# ======================================================================

CHECK_BAD = $(CHECKS_DIR)/bad

CHECK_SUBMAKE = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE)

# $(1) check, $(2) command that must fail with the check's own FAIL line
define check_must_fail
	@echo "===== bad input for $(1)"
	@$(2) > $(CHECK_BAD)/$(1).out 2>&1; status=$$?; cat $(CHECK_BAD)/$(1).out; \
	if [ $$status -eq 0 ] || ! grep -q '^$(1) FAIL:' $(CHECK_BAD)/$(1).out; then \
	    echo "checks-bad: $(1) did not fail on its bad input"; exit 1; fi
endef

# A switch run's own lines and made-up timing-check results: one violation on a listed
# synchronizer stage must pass, and a violation elsewhere, an unparsed line, a missing count or
# 0.01 ps over the base grade's distortion budget must each fail.
CHECK_BAD_SWITCH     = $(CHECK_BAD)/switch_checks
CHECK_TCHK_BAD_HEAD  = t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by\n
CHECK_TCHK_BAD_LINE  = 5000000000\tclock_switch_tb.dut.%s$$_DFF_P_\tSDFHx1_ASAP7_75t_L\t$$setup\t5000004000\t5000000000\t15000\t11000\n
CHECK_TCHK_BAD_COUNT = [tchk] timing checks (report-only, unit 1fs): %s violation(s) on %s instance(s)\n

# A rate_a_fast run's own lines: at the grade's limits (444 ps, 0.35 ps) they must pass, and 0.1 ps
# under the pulse limit, 0.01 ps over the distortion budget or a run judged at the other grade must
# each fail.
CHECK_BAD_FAST       = $(CHECK_BAD)/switch_fast
CHECK_BAD_SHORTEST   = s/^(SWITCH shortest pulse )[0-9.]+/\1$(1)/
CHECK_BAD_DUTY       = s/^(SWITCH duty clk_a: high )\S+ to \S+ (ps \([0-9]+\), low )\S+ to \S+/\1-$(1) to -$(1) \2+$(1) to +$(1)/

# Arrival tables of every mode within the limits of insertion and skew, each bad case putting one
# bad table in their place
CHECK_BAD_WITHIN    = tests/cases/arrivals_within
CHECK_BAD_INSERTION = --rate-a $(CHECK_BAD_WITHIN)_rate_a.txt --rate-a-fast $(CHECK_BAD_WITHIN)_rate_a_fast.txt \
                      --rate-b tests/cases/arrivals_rate_b.txt
CHECK_BAD_SKEW      = $(CHECK_BAD_WITHIN)_rate_a.txt $(CHECK_BAD_WITHIN)_rate_a_fast.txt tests/cases/arrivals_rate_b.txt \
                      $(CHECK_BAD_WITHIN)_scan_shift.txt $(CHECK_BAD_WITHIN)_scan_capture.txt

# The good inputs must be there, or a check would fail for want of them.
checks-bad: $(CHECK_CELLS) $(CHECK_CELLS_SCAN)
	@for file in $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_CHAINS); do \
	    test -f $$file || { echo "checks-bad: missing $$file"; exit 1; }; done
	@mkdir -p $(CHECK_BAD)
	@python3 scripts/check_insertion.py $(CHECK_BAD_INSERTION) > $(CHECK_BAD)/insertion_within.out 2>&1 \
	    || { cat $(CHECK_BAD)/insertion_within.out; echo "checks-bad: insertion failed the tables within its limits"; exit 1; }
	@python3 scripts/check_skew.py $(CHECK_BAD_SKEW) > $(CHECK_BAD)/skew_within.out 2>&1 \
	    || { cat $(CHECK_BAD)/skew_within.out; echo "checks-bad: skew failed the tables within its limits"; exit 1; }
	$(call check_must_fail,insertion,python3 scripts/check_insertion.py \
	    $(CHECK_BAD_INSERTION:$(CHECK_BAD_WITHIN)_rate_a.txt=tests/cases/arrivals_rate_a.txt))
	$(call check_must_fail,insertion,python3 scripts/check_insertion.py \
	    $(filter-out --rate-a-fast $(CHECK_BAD_WITHIN)_rate_a_fast.txt,$(CHECK_BAD_INSERTION)))
	$(call check_must_fail,insertion,python3 scripts/check_insertion.py \
	    $(CHECK_BAD_INSERTION:$(CHECK_BAD_WITHIN)_rate_a_fast.txt=$(CHECK_BAD_WITHIN)_rate_a.txt))
	$(call check_must_fail,insertion,python3 scripts/check_insertion.py \
	    $(CHECK_BAD_INSERTION:$(CHECK_BAD_WITHIN)_rate_a_fast.txt=tests/cases/arrivals_off_rate_a_fast.txt))
	@grep -q 'over: rate match 26.0 ps$$' $(CHECK_BAD)/insertion.out \
	    || { echo "checks-bad: insertion failed the table 26 ps off for another reason"; exit 1; }
	$(call check_must_fail,skew,python3 scripts/check_skew.py \
	    $(CHECK_BAD_SKEW:$(CHECK_BAD_WITHIN)_scan_shift.txt=tests/cases/arrivals_scan_shift.txt))
	$(call check_must_fail,skew,python3 scripts/check_skew.py \
	    $(CHECK_BAD_SKEW:$(CHECK_BAD_WITHIN)_scan_shift.txt=tests/cases/arrivals_scan_shift_untimed.txt))
	$(call check_must_fail,skew,python3 scripts/check_skew.py \
	    $(CHECK_BAD_SKEW:$(CHECK_BAD_WITHIN)_scan_shift.txt=tests/cases/arrivals_scan_shift_absent.txt))
	$(call check_must_fail,skew,python3 scripts/check_skew.py \
	    $(filter-out %_rate_a_fast.txt %_scan_capture.txt,$(CHECK_BAD_SKEW)))
	$(call check_must_fail,skew,python3 scripts/check_skew.py \
	    $(CHECK_BAD_SKEW:$(CHECK_BAD_WITHIN)_rate_a_fast.txt=tests/cases/arrivals_skewed_rate_a_fast.txt))
	@grep -q '^skew FAIL: worst 81.0 ps (rate_a_fast clk_a tree)' $(CHECK_BAD)/skew.out \
	    || { echo "checks-bad: skew failed the skewed rate_a_fast table for another reason"; exit 1; }
	$(call check_must_fail,slvt,python3 scripts/check_slvt.py tests/cases/slvt_heavy.v)
	@awk 'NR > 1 && $$1 == 3 { $$3 = $$3 + 1 } { print }' $(CHECK_CHAINS) > $(CHECK_BAD)/scan_chains.rpt
	$(call check_must_fail,scan,$(CHECK_SUBMAKE) check-scan \
	    CHECK_CHAINS=$(CHECK_BAD)/scan_chains.rpt CHECK_SCAN_OUT=$(CHECK_BAD)/scan)
	@awk 'NR > 1 && $$1 == 12 { $$3 = 701 } { print }' $(CHECK_CHAINS) > $(CHECK_BAD)/scan_chains_701.rpt
	$(call check_must_fail,scan,$(CHECK_SUBMAKE) check-scan \
	    CHECK_CHAINS=$(CHECK_BAD)/scan_chains_701.rpt CHECK_SCAN_OUT=$(CHECK_BAD)/scan_701)
	@awk 'NR > 1 && $$1 == 12 { $$3 = 700 } { print }' $(CHECK_CHAINS) > $(CHECK_BAD)/scan_chains_700.rpt
	@python3 scripts/scan_lengths.py $(CHECK_BAD)/scan_chains_700.rpt --out $(CHECK_BAD)/lengths_700.hex \
	    || { echo "checks-bad: scan refused a chain of 700 flops"; exit 1; }
	@sed "s/^\(\s*\)out_phase <= 1'b0;/\1out_phase <= out_phase;/" rtl/zurna_dbe.sv > $(CHECK_BAD)/zurna_dbe.sv
	@test $$(grep -c "out_phase <= out_phase;" $(CHECK_BAD)/zurna_dbe.sv) -eq 2
	$(call check_must_fail,xstate,$(CHECK_SUBMAKE) check-xstate \
	    CHECK_RTL="$(filter-out rtl/zurna_dbe.sv,$(CHECK_RTL)) $(CHECK_BAD)/zurna_dbe.sv" CHECK_XSTATE_OUT=$(CHECK_BAD)/xstate)
	@$(CHECK_SUBMAKE) $(CHECK_SDF_DIR)/zurna_dbe_TT.sdf
	@sed -E 's/^ DFFLQN(x[0-9]+_ASAP7_75t_[A-Z]+) (\\u_clock_mux\.enable_[ab]\$$)/ DFFHQN\1 \2/' \
	    $(CHECK_SWITCH_NETLIST) > $(CHECK_BAD)/zurna_dbe_TT.v
	@test $$(grep -c '^ DFFHQN.*u_clock_mux.enable_[ab]' $(CHECK_BAD)/zurna_dbe_TT.v) -eq 2
	@perl -0pe 's/"DFFLQN(x\d+_ASAP7_75t_[A-Z]+)"\)(\s*\(INSTANCE u_clock_mux\\.enable_[ab]\\\$$)/"DFFHQN$$1")$$2/g' \
	    $(CHECK_SDF_DIR)/zurna_dbe_TT.sdf > $(CHECK_BAD)/zurna_dbe_TT.sdf
	@test $$(grep -c '"DFFHQN' $(CHECK_BAD)/zurna_dbe_TT.sdf) -eq 2
	$(call check_must_fail,switch,$(CHECK_SUBMAKE) check-switch CHECK_SWITCH_GRADES=rate_a CHECK_SWITCH_RUNS=TT:max \
	    CHECK_SWITCH_NETLIST=$(CHECK_BAD)/zurna_dbe_TT.v CHECK_SWITCH_SDF_DIR=$(CHECK_BAD) CHECK_SWITCH_OUT=$(CHECK_BAD)/switch)
	@for case in listed outside unparsed uncounted distorted; do \
	    log=$(CHECK_BAD_SWITCH)/$$case/switch_TT_max.log; mkdir -p $$(dirname $$log); \
	    cp tests/cases/switch_run.log $$log; echo 0 > $$log.status; \
	    printf '$(CHECK_TCHK_BAD_HEAD)' > $$log.violations; \
	    printf '$(CHECK_TCHK_BAD_LINE)' u_drain_sync_a.sync_stage1 >> $$log.violations; \
	done
	@printf '$(CHECK_TCHK_BAD_LINE)' 'u_west.q_capture[0]' >> $(CHECK_BAD_SWITCH)/outside/switch_TT_max.log.violations
	@printf '$(CHECK_TCHK_BAD_LINE)' 'u_west.q_capture[0]' | cut -f 1-5 >> $(CHECK_BAD_SWITCH)/unparsed/switch_TT_max.log.violations
	@printf '$(CHECK_TCHK_BAD_COUNT)' 1 1 >> $(CHECK_BAD_SWITCH)/listed/switch_TT_max.log
	@printf '$(CHECK_TCHK_BAD_COUNT)' 1 1 >> $(CHECK_BAD_SWITCH)/distorted/switch_TT_max.log
	@sed -i -E '$(call CHECK_BAD_DUTY,0.5100)' $(CHECK_BAD_SWITCH)/distorted/switch_TT_max.log
	@grep -q '^SWITCH duty clk_a: high -0.5100 to -0.5100 ps ([0-9]*), low +0.5100 to +0.5100 ps' \
	    $(CHECK_BAD_SWITCH)/distorted/switch_TT_max.log
	@printf '$(CHECK_TCHK_BAD_COUNT)' 2 2 >> $(CHECK_BAD_SWITCH)/outside/switch_TT_max.log
	@printf '$(CHECK_TCHK_BAD_COUNT)' 2 2 >> $(CHECK_BAD_SWITCH)/unparsed/switch_TT_max.log
	@$(CHECK_SWITCH_JUDGE) --grade rate_a --netlist $(CHECK_SWITCH_NETLIST) --layout $(CHECK_DEF) \
	    $(CHECK_BAD_SWITCH)/listed/switch_TT_max.log > $(CHECK_BAD_SWITCH)/listed.out 2>&1 \
	    || { cat $(CHECK_BAD_SWITCH)/listed.out; echo "checks-bad: switch failed a violation on a listed stage"; exit 1; }
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a --netlist $(CHECK_SWITCH_NETLIST) --layout $(CHECK_DEF) \
	    $(CHECK_BAD_SWITCH)/outside/switch_TT_max.log)
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a --netlist $(CHECK_SWITCH_NETLIST) --layout $(CHECK_DEF) \
	    $(CHECK_BAD_SWITCH)/unparsed/switch_TT_max.log)
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a --netlist $(CHECK_SWITCH_NETLIST) --layout $(CHECK_DEF) \
	    $(CHECK_BAD_SWITCH)/uncounted/switch_TT_max.log)
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a --netlist $(CHECK_SWITCH_NETLIST) --layout $(CHECK_DEF) \
	    $(CHECK_BAD_SWITCH)/distorted/switch_TT_max.log)
	@grep -q 'distortion up to 0.5100 ps at SS_min (budget 0.5, over)' $(CHECK_BAD)/switch.out \
	    || { echo "checks-bad: switch failed the 0.51 ps distortion at the base grade for another reason"; exit 1; }
	@for case in limits short distorted; do \
	    log=$(CHECK_BAD_FAST)/$$case/switch_SS_min.log; mkdir -p $$(dirname $$log); \
	    cp tests/cases/switch_run_fast.log $$log; echo 0 > $$log.status; \
	    printf '$(CHECK_TCHK_BAD_HEAD)' > $$log.violations; printf '$(CHECK_TCHK_BAD_COUNT)' 0 0 >> $$log; \
	done
	@sed -i -E '$(call CHECK_BAD_SHORTEST,444.0000); $(call CHECK_BAD_DUTY,0.3500)' $(CHECK_BAD_FAST)/limits/switch_SS_min.log
	@sed -i -E '$(call CHECK_BAD_SHORTEST,443.9000)' $(CHECK_BAD_FAST)/short/switch_SS_min.log
	@sed -i -E '$(call CHECK_BAD_DUTY,0.3600)' $(CHECK_BAD_FAST)/distorted/switch_SS_min.log
	@test $$(grep -c -e '^SWITCH shortest pulse 444.0000 ps' -e '^SWITCH duty clk_a: high -0.3500 to -0.3500 ps ([0-9]*), low +0.3500 to +0.3500 ps' \
	    $(CHECK_BAD_FAST)/limits/switch_SS_min.log) -eq 2
	@grep -q '^SWITCH shortest pulse 443.9000 ps' $(CHECK_BAD_FAST)/short/switch_SS_min.log
	@grep -q '^SWITCH duty clk_a: high -0.3600 to -0.3600 ps ([0-9]*), low +0.3600 to +0.3600 ps' \
	    $(CHECK_BAD_FAST)/distorted/switch_SS_min.log
	@$(CHECK_SWITCH_JUDGE) --grade rate_a_fast --netlist $(CHECK_SWITCH_NETLIST) --layout $(CHECK_DEF) \
	    $(CHECK_BAD_FAST)/limits/switch_SS_min.log > $(CHECK_BAD_FAST)/limits.out 2>&1 \
	    || { cat $(CHECK_BAD_FAST)/limits.out; echo "checks-bad: switch failed a rate_a_fast run at its limits"; exit 1; }
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a_fast --netlist $(CHECK_SWITCH_NETLIST) \
	    --layout $(CHECK_DEF) $(CHECK_BAD_FAST)/short/switch_SS_min.log)
	@grep -q 'shortest pulse 443.9000 ps (limit 444)' $(CHECK_BAD)/switch.out \
	    || { echo "checks-bad: switch failed the 443.9 ps pulse for another reason"; exit 1; }
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a_fast --netlist $(CHECK_SWITCH_NETLIST) \
	    --layout $(CHECK_DEF) $(CHECK_BAD_FAST)/distorted/switch_SS_min.log)
	@grep -q 'distortion up to 0.3600 ps at SS_min (budget 0.35, over)' $(CHECK_BAD)/switch.out \
	    || { echo "checks-bad: switch failed the 0.36 ps distortion for another reason"; exit 1; }
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a --netlist $(CHECK_SWITCH_NETLIST) \
	    --layout $(CHECK_DEF) $(CHECK_BAD_FAST)/limits/switch_SS_min.log)
	$(call check_must_fail,switch,$(CHECK_SWITCH_JUDGE) --grade rate_a_fast --netlist $(CHECK_SWITCH_NETLIST) \
	    --layout $(CHECK_DEF) $(CHECK_BAD_SWITCH)/listed/switch_TT_max.log)
	@echo "checks-bad: every check failed on its bad input"

# ======================================================================
# Hold cells by scene, clock pair, endpoint and sender
# ======================================================================

CHECK_HOLD        = $(CHECKS_DIR)/hold/$(CHECK_TAG)
CHECK_HOLD_MODES  = $(basename $(notdir $(wildcard constraints/*.sdc)))

.PHONY: hold-cells

$(CHECK_HOLD)/%.txt: scripts/hold_buffers.tcl constraints/%.sdc $(CHECK_CONSTRAINTS) $(CHECK_LAYOUT_FILES)
	@mkdir -p $(@D)
	@test -f "$(CHECK_SPEF)" || { echo "hold cells FAIL: no SPEF given (CHECK_SPEF)"; exit 1; }
	@env $(CHECK_STA_ENV) CHECK_SDC=constraints/$*.sdc CHECK_OUT=$@.new \
	    timeout $(CHECK_TIMEOUT_STA) $(CHECK_STA) scripts/hold_buffers.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; echo "hold cells FAIL: $* did not finish, see $(@D)/$*.log"; exit 1; }
	@mv $@.new $@

hold-cells: $(foreach mode,$(CHECK_HOLD_MODES),$(CHECK_HOLD)/$(mode).txt)
	@python3 scripts/hold_summary.py $^ > $(CHECK_HOLD)/summary.txt
	@head -1 $(CHECK_HOLD)/summary.txt
