# ============================================================================
# flow.mk  Layout stages through OpenROAD-flow-scripts
# ============================================================================
#
# Needs tools/tools.mk for the synthesized netlist and the layout tool.

FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/rfd/base
# Pinned: the placer and router give the same layout only at the same count.
FLOW_THREADS := 8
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

# A change to any layout script or setting restarts the layout too.
STAMP_INPUTS_layout = $(sort $(wildcard flow/*.tcl flow/*.mk flow/*.cfg constraints/*.sdc))

$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMP_DIR)/layout.sha256 $(FLOW_RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/[2-6]_*
	cp constraints/rfd_flow.sdc $@

# The pin order is a committed file, rewritten only when its content changes.
STAMP_INPUTS_pins = rtl/recifo_rfd.sv rtl/rfd_pkg.sv scripts/pin_order.tcl

flow/pin_order.cfg: $(STAMP_DIR)/pins.sha256
	tclsh scripts/pin_order.tcl rtl/recifo_rfd.sv rtl/rfd_pkg.sv > $(STAMP_DIR)/pin_order.cfg
	cmp -s $(STAMP_DIR)/pin_order.cfg $@ || cp $(STAMP_DIR)/pin_order.cfg $@

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc flow/pin_order.cfg

# ----------------------------------------------------------------------------
# Stages, each saved as a database and a DEF
# ----------------------------------------------------------------------------

.PHONY: floorplan place cts grt route finish
floorplan: $(FLOW_INPUTS)
	$(FLOW) floorplan
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/2_1_floorplan.def $(FLOW_RESULTS)/2_floorplan.def

place: floorplan
	$(FLOW) place
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_place.def

cts: place
	$(FLOW) cts
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/4_cts.def

grt: cts
	$(FLOW) grt
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/5_1_grt.def

route: grt
	$(FLOW) route
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/5_route.def

finish: eco
	$(FLOW) finish
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The repair reads the router's filled result and is written back as the
# routing stage's own, which finish and the checks then take.
ECO_DB       = $(FLOW_RESULTS)/5_4_eco.odb
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/rfd/base

.PHONY: eco
eco: route
	$(MAKE) --no-print-directory $(ECO_DB)
	$(MAKE) -f tools/tools.mk $(FLOW_RESULTS)/5_route.def

$(ECO_DB): $(FLOW_RESULTS)/5_3_fillcell.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	  || (tail -20 $(FLOW_WORK)/logs/asap7/rfd/base/5_4_eco.log; exit 1)
	cp $(ECO_DB) $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_REPORTS)/5_4_eco_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------

# Each check runs in a session of its own, one mode and corner at a time.
FLOW_CHECKS    = func-slow func-fast shift-slow shift-fast
CLOCK_CORNERS  = slow typical fast
FLOW_CHECK_RUN = RFD_DEF=$(FLOW_RESULTS)/5_route.def RFD_LOGS=$(FLOW_WORK)/logs/asap7/rfd/base \
                 RFD_REPORTS=$(FLOW_WORK)/reports/asap7/rfd/base

.PHONY: flow-check clock-report
flow-check: $(addprefix flow-check-,$(FLOW_CHECKS))
clock-report: $(addprefix clock-report-,$(CLOCK_CORNERS))

flow-check-%:
	$(FLOW_CHECK_RUN) RFD_MODE=$(word 1,$(subst -, ,$*)) RFD_CORNER=$(word 2,$(subst -, ,$*)) \
	  openroad -exit -no_splash scripts/flow_check.tcl > $(FLOW_WORK)/flow_check_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^flow_check" $(FLOW_WORK)/flow_check_$*.log; exit $$status

clock-report-%:
	RFD_DEF=$(FLOW_RESULTS)/5_route.def RFD_CORNER=$* \
	  openroad -exit -no_splash scripts/clock_report.tcl > $(FLOW_WORK)/clock_report_$*.log 2>&1; \
	  status=$$?; sed -n '/^Clock report/,$$p' $(FLOW_WORK)/clock_report_$*.log; exit $$status
