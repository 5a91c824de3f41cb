# ============================================================================
# flow.mk  Layout stages through OpenROAD-flow-scripts
# ============================================================================
#
# Needs tools/tools.mk for the synthesized netlist and the layout tool.

FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/rfd/base
FLOW_THREADS ?= 8
FLOW_CONFIG  ?= $(CURDIR)/flow/config.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Hand-off from synthesis
# ----------------------------------------------------------------------------

# A new netlist restarts the layout from the floorplan.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/[1-6]_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/rfd_flow.sdc $(FLOW_RESULTS)/1_2_yosys.v
	cp $< $@

flow/pin_order.cfg: rtl/recifo_rfd.sv rtl/rfd_pkg.sv scripts/pin_order.tcl
	tclsh scripts/pin_order.tcl rtl/recifo_rfd.sv rtl/rfd_pkg.sv > $@

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc flow/pin_order.cfg

# ----------------------------------------------------------------------------
# Stages, each saved as a database and a DEF
# ----------------------------------------------------------------------------

.PHONY: floorplan place cts route finish
floorplan: $(FLOW_INPUTS)
	$(FLOW) floorplan
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/2_1_floorplan.def $(FLOW_RESULTS)/2_floorplan.def

place: floorplan
	$(FLOW) place
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_place.def

cts: place
	$(FLOW) cts
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/4_cts.def

route: cts
	$(FLOW) route
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/5_route.def

finish: route
	$(FLOW) finish
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/6_final.def
