# ============================================================================
# rfd4.mk  Release 2.0: the four-lane derivative rfd4
# ============================================================================
#
# Needs the Makefile's stamps, tools/tools.mk and flow/flow.mk.

RFD4_DIR = build/rfd4
RFD4_SRC = $(RFD4_DIR)/src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The derivative differs from the frozen RTL in the lane count alone. The
# patch applies to a copy, without fuzz, and a patch that does not apply
# stops the build. The testbench is the frozen one and is not copied.
RFD4_PATCHES = rfd4/rtl.patch
STAMP_INPUTS_rfd4_src = $(sort $(wildcard rtl/*.sv)) $(RFD4_PATCHES)

RFD4_SOURCES = $(RFD4_SRC)/applied.txt

.PHONY: rfd4-src
rfd4-src: $(RFD4_SOURCES)

$(RFD4_SOURCES): $(STAMP_DIR)/rfd4_src.sha256
	rm -rf $(RFD4_SRC)
	mkdir -p $(RFD4_SRC)
	cp -r rtl $(RFD4_SRC)/
	for patch in $(RFD4_PATCHES); do \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -r - -d $(RFD4_SRC) < $$patch > $(RFD4_SRC)/$$(basename $$patch).log 2>&1 \
	    || { cat $(RFD4_SRC)/$$(basename $$patch).log; echo "$$patch does not apply"; exit 1; }; done
	cat $(RFD4_SRC)/*.patch.log > $@

RFD4_RTL_FILES = $(RFD4_SRC)/rtl/rfd_pkg.sv $(filter-out $(RFD4_SRC)/rtl/rfd_pkg.sv,$(addprefix $(RFD4_SRC)/,$(sort $(wildcard rtl/*.sv))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RFD4_SYNTH_DIR     = $(RFD4_DIR)/synth
RFD4_SYNTH_NETLIST = $(RFD4_SYNTH_DIR)/recifo_rfd.v

.PHONY: rfd4-synth
rfd4-synth: $(RFD4_SOURCES)
	$(MAKE) --no-print-directory synth RTL_FILES="$(RFD4_RTL_FILES)" SYNTH_DIR=$(RFD4_SYNTH_DIR) STAMP_DIR=$(RFD4_DIR)/stamps

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The derivative's layout is a design of its own (DESIGN_NICKNAME rfd4) with
# the flow scripts of release 1.1 and its own outline and floorplan.
RFD4_RESULTS = $(FLOW_WORK)/results/asap7/rfd4/base
RFD4_REPORTS = $(FLOW_WORK)/reports/asap7/rfd4/base
RFD4_LOGS    = $(FLOW_WORK)/logs/asap7/rfd4/base

RFD4_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/rfd4/config.mk WORK_HOME=$(FLOW_WORK) \
            OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
            -o $(RFD4_RESULTS)/1_2_yosys.v -o $(RFD4_RESULTS)/1_2_yosys.sdc

$(RFD4_RESULTS)/1_2_yosys.v: $(RFD4_SYNTH_NETLIST)
	mkdir -p $(@D)
	rm -f $(RFD4_RESULTS)/[1-6]_*
	cp $< $@

$(RFD4_SYNTH_NETLIST): $(RFD4_SOURCES)
	$(MAKE) --no-print-directory rfd4-synth

STAMP_INPUTS_rfd4_layout = $(sort $(wildcard flow/*.tcl flow/*.mk flow/*.cfg constraints/*.sdc rfd4/*.tcl rfd4/config.mk))

$(RFD4_RESULTS)/1_2_yosys.sdc: $(STAMP_DIR)/rfd4_layout.sha256 $(RFD4_RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	rm -f $(RFD4_RESULTS)/[2-6]_*
	cp constraints/rfd_flow.sdc $@

RFD4_FLOW_INPUTS = $(RFD4_RESULTS)/1_2_yosys.v $(RFD4_RESULTS)/1_2_yosys.sdc flow/pin_order.cfg

.PHONY: rfd4-floorplan rfd4-place rfd4-cts rfd4-grt rfd4-route rfd4-eco rfd4-finish
rfd4-floorplan: $(RFD4_FLOW_INPUTS)
	$(RFD4_FLOW) floorplan
	$(MAKE) -f tools/tools.mk $(RFD4_RESULTS)/2_1_floorplan.def $(RFD4_RESULTS)/2_floorplan.def

rfd4-place: rfd4-floorplan
	$(RFD4_FLOW) place
	$(MAKE) -f tools/tools.mk $(RFD4_RESULTS)/3_3_place_gp.def $(RFD4_RESULTS)/3_place.def

rfd4-cts: rfd4-place
	$(RFD4_FLOW) cts
	$(MAKE) -f tools/tools.mk $(RFD4_RESULTS)/4_cts.def

rfd4-grt: rfd4-cts
	$(RFD4_FLOW) grt
	$(MAKE) -f tools/tools.mk $(RFD4_RESULTS)/5_1_grt.def

rfd4-route: rfd4-grt
	$(RFD4_FLOW) route
	$(MAKE) -f tools/tools.mk $(RFD4_RESULTS)/5_route.def

# The repair of the routed layout, as for release 1.1
RFD4_ECO_DB = $(RFD4_RESULTS)/5_4_eco.odb

rfd4-eco: rfd4-route
	$(MAKE) --no-print-directory $(RFD4_ECO_DB)
	$(MAKE) -f tools/tools.mk $(RFD4_RESULTS)/5_route.def

$(RFD4_ECO_DB): $(RFD4_RESULTS)/5_3_fillcell.odb
	$(RFD4_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	  || (tail -20 $(RFD4_LOGS)/5_4_eco.log; exit 1)
	cp $(RFD4_ECO_DB) $(RFD4_RESULTS)/5_route.odb
	cp $(RFD4_REPORTS)/5_4_eco_drc.rpt $(RFD4_REPORTS)/5_route_drc.rpt

rfd4-finish: rfd4-eco
	$(RFD4_FLOW) finish
	$(MAKE) -f tools/tools.mk $(RFD4_RESULTS)/6_final.def
