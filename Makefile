# ----------------------------------------------------------------------
# Makefile   Build and check targets of Zurna-DBE
# ----------------------------------------------------------------------

.DEFAULT_GOAL := synth

# ======================================================================
# Stages
# ======================================================================

include tools/synth.mk
-include tools/layout.mk

# ======================================================================
# Early sign-off of the synthesized netlist
# ======================================================================

SIGNOFF_CONFIG ?= signoff/zurna_dbe.toml

.PHONY: early-synth

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff_early
