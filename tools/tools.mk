# ============================================================================
# tools.mk  Tool commands and the synthesis rule
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# The rest of the build knows the steps by these names.
SYNTHESIS_EXE ?= $(GATESYN)
LAYOUT_EXE    ?= $(LAYPNR)
SIMULATOR_EXE ?= $(POPPY)
EQUIVALENCE_EXE ?= $(EQCHECK)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES     ?= rtl/rfd_pkg.sv $(filter-out rtl/rfd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DIR     ?= build/flow/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/recifo_rfd.v
SYNTH_SDC     ?= constraints/rfd_func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

STAMP_DIR           ?= build/stamps
STAMP_INPUTS_synth   = $(RTL_FILES) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	RFD_CONSTRAINTS=$(CURDIR)/constraints $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout databases as DEF
# ----------------------------------------------------------------------------

# OpenROAD cannot read the layout tool's databases, so every stage is also
# written as DEF for the open tools and sign-off.
%.def: %.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $@.tcl
	$(LAYPNR) -exit -no_init $@.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	rm -f $@.tcl
