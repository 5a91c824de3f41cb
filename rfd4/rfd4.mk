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

# Only where the netlist is the derivative's. In the make call of rfd4-synth,
# and of the equivalence check, it is SYNTH_NETLIST, whose rule in
# tools/tools.mk would otherwise be replaced by this one, which calls
# rfd4-synth again without end.
ifneq ($(SYNTH_DIR),$(RFD4_SYNTH_DIR))
$(RFD4_SYNTH_NETLIST): $(RFD4_SOURCES)
	$(MAKE) --no-print-directory rfd4-synth
endif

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

# ----------------------------------------------------------------------------
# Views and checks of the derivative's layout
# ----------------------------------------------------------------------------

# Each check of release 1.1 again, on the derivative's layout, with its logs
# under build/rfd4. CI stops at the ECO, whose routed DEF then stands for
# the final one.
RFD4_VIEWS         = $(CURDIR)/$(RFD4_DIR)/views
RFD4_HANDOFF       = handoff/rfd4
RFD4_FLOW_CHECKS   = $(CURDIR)/$(RFD4_DIR)/flow_check
RFD4_CHECKS        = $(RFD4_DIR)/checks
RFD4_FLOORPLAN_DEF = $(RFD4_RESULTS)/2_1_floorplan.def
RFD4_GLOBAL_DEF    = $(RFD4_RESULTS)/3_3_place_gp.def
RFD4_PLACED_DEF    = $(RFD4_RESULTS)/3_place.def
RFD4_ROUTED_DEF    = $(RFD4_RESULTS)/5_route.def
RFD4_FINAL_DEF     = $(RFD4_RESULTS)/6_final.def
RFD4_LAYOUT_DEF    = $(firstword $(wildcard $(RFD4_FINAL_DEF) $(RFD4_ROUTED_DEF)))

RFD4_OWN_CHECKS = rfd4-views-check rfd4-abstract-check-negative rfd4-top-trial rfd4-scan-sim rfd4-xsim \
                  rfd4-equivalence rfd4-checks rfd4-floorplan-check-negative rfd4-slvt-share rfd4-tile-reach

.PHONY: rfd4-views rfd4-views-write rfd4-flow-check $(RFD4_OWN_CHECKS)

# Hand-off views

rfd4-views: rfd4-finish
	$(MAKE) --no-print-directory rfd4-views-write

rfd4-views-write: $(RFD4_SOURCES)
	$(MAKE) --no-print-directory views-write VIEWS_DIR=$(RFD4_VIEWS) VIEWS_RESULTS=$(RFD4_RESULTS) \
	  PIN_ORDER_RTL="$(RFD4_SRC)/rtl/recifo_rfd.sv $(RFD4_SRC)/rtl/rfd_pkg.sv"

# The flow check reads the derivative's own stage logs and routing report.
# It writes its SPEF next to the report, so the report is copied out of the
# flow's tree first.
rfd4-flow-check:
	@test -s $(RFD4_ROUTED_DEF) || (echo "flow_check: no $(RFD4_ROUTED_DEF)"; exit 1)
	rm -rf $(RFD4_FLOW_CHECKS)
	mkdir -p $(RFD4_FLOW_CHECKS)/reports
	cp $(RFD4_REPORTS)/5_route_drc.rpt $(RFD4_FLOW_CHECKS)/reports/
	$(MAKE) --no-print-directory -j 4 $(addprefix rfd4-flow-check-,$(FLOW_CHECKS))

rfd4-flow-check-%:
	RFD_DEF=$(RFD4_ROUTED_DEF) RFD_LOGS=$(RFD4_LOGS) RFD_REPORTS=$(RFD4_FLOW_CHECKS)/reports \
	  RFD_MODE=$(word 1,$(subst -, ,$*)) RFD_CORNER=$(word 2,$(subst -, ,$*)) \
	  openroad -exit -no_splash scripts/flow_check.tcl > $(RFD4_FLOW_CHECKS)/flow_check_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^flow_check" $(RFD4_FLOW_CHECKS)/flow_check_$*.log; exit $$status

rfd4-handoff-timing-%:
	RFD_VIEWS=$(RFD4_VIEWS) RFD_HANDOFF=$(RFD4_VIEWS) $(HANDOFF_CASE) RFD_FLOW_CHECKS=$(RFD4_FLOW_CHECKS) \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(RFD4_VIEWS)/handoff_timing_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^handoff_timing" $(RFD4_VIEWS)/handoff_timing_$*.log; exit $$status

rfd4-views-check:
	RFD_VIEWS=$(RFD4_VIEWS) sta -threads 4 -no_splash -exit scripts/check_liberty.tcl > $(RFD4_VIEWS)/check_liberty.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|MISMATCH) |^check_liberty" $(RFD4_VIEWS)/check_liberty.log | tail -20; exit $$status
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(RFD4_VIEWS)/recifo_rfd.lef ABSTRACT_DEF=$(RFD4_LAYOUT_DEF) \
	  ABSTRACT_PIN_ORDER=$(RFD4_VIEWS)/pin_order.cfg ABSTRACT_LOGS=$(RFD4_DIR)/abstract
	$(MAKE) --no-print-directory rfd4-flow-check
	$(MAKE) --no-print-directory -j 4 $(addprefix rfd4-handoff-timing-,$(HANDOFF_CASES))

# The faults are seeded into copies of the committed abstract. The release
# 1.0 abstract is of the smaller die, and a copy obstructed like it takes its
# place.
RFD4_ABSTRACT_NEGATIVE_LEF ?= $(RFD4_HANDOFF)/recifo_rfd.lef
rfd4-abstract-check-negative:
	scripts/abstract_check_negative.sh "$(RFD4_LAYOUT_DEF)" $(RFD4_ABSTRACT_NEGATIVE_LEF) $(RFD4_DIR)/abstract/negative covered

# CI stops at the routed ECO: it writes the abstract from that layout, holds
# it and the committed one against the layout, and runs the negative test on
# the written one.
RFD4_CI_ABSTRACT = $(RFD4_DIR)/ci_abstract
.PHONY: rfd4-abstract-ci
rfd4-abstract-ci:
	@test -s $(RFD4_ROUTED_DEF) || (echo "abstract: no $(RFD4_ROUTED_DEF)"; exit 1)
	rm -rf $(RFD4_CI_ABSTRACT)
	mkdir -p $(RFD4_CI_ABSTRACT)
	RFD_DEF=$(RFD4_ROUTED_DEF) RFD_LEF=$(RFD4_CI_ABSTRACT)/recifo_rfd.lef \
	  openroad -python -exit scripts/abstract_lef.py > $(RFD4_CI_ABSTRACT)/abstract_lef.log 2>&1 \
	  || (tail -5 $(RFD4_CI_ABSTRACT)/abstract_lef.log; exit 1)
	status=0; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(RFD4_CI_ABSTRACT)/recifo_rfd.lef ABSTRACT_DEF=$(RFD4_ROUTED_DEF) \
	  ABSTRACT_PIN_ORDER=flow/pin_order.cfg ABSTRACT_LOGS=$(RFD4_CI_ABSTRACT)/written || status=1; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(RFD4_HANDOFF)/recifo_rfd.lef ABSTRACT_DEF=$(RFD4_ROUTED_DEF) \
	  ABSTRACT_PIN_ORDER=flow/pin_order.cfg ABSTRACT_LOGS=$(RFD4_CI_ABSTRACT)/committed || status=1; \
	$(MAKE) --no-print-directory rfd4-abstract-check-negative RFD4_LAYOUT_DEF=$(RFD4_ROUTED_DEF) \
	  RFD4_ABSTRACT_NEGATIVE_LEF=$(RFD4_CI_ABSTRACT)/recifo_rfd.lef || status=1; \
	exit $$status

# Top-level trial

# Around the committed views
RFD4_TRIAL = TRIAL_LEF=$(RFD4_HANDOFF)/recifo_rfd.lef TRIAL_LIB=$(RFD4_HANDOFF)/recifo_rfd_SS.lib \
             TRIAL_SDC=$(RFD4_HANDOFF)/recifo_rfd_func_SS.sdc TRIAL_DIR=$(RFD4_DIR)/top_trial

.PHONY: rfd4-top-trial-image
rfd4-top-trial:
	$(MAKE) --no-print-directory top-trial $(RFD4_TRIAL)

# After make rfd4-top-trial, redrawn by hand and committed
rfd4-top-trial-image:
	$(MAKE) --no-print-directory top-trial-image $(RFD4_TRIAL) TRIAL_IMAGE=doc/images/rfd4_top_trial.png

# Scan, reset and equivalence

rfd4-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS_DIR=$(RFD4_CHECKS) LAYOUT_DEF=$(RFD4_LAYOUT_DEF)

rfd4-xsim: $(RFD4_SOURCES)
	$(MAKE) --no-print-directory xsim CHECKS_DIR=$(RFD4_CHECKS) RTL_FILES="$(RFD4_RTL_FILES)"

# The synthesis netlist and the layout netlist, each against the patched RTL
rfd4-equivalence: $(RFD4_SOURCES)
	$(MAKE) --no-print-directory equivalence CHECKS_DIR=$(RFD4_CHECKS) RTL_FILES="$(RFD4_RTL_FILES)" \
	  SYNTH_DIR=$(RFD4_SYNTH_DIR) STAMP_DIR=$(RFD4_DIR)/stamps LAYOUT_DEF=$(RFD4_LAYOUT_DEF)

# CI takes the two proofs one at a time, and the layout netlist from the
# routed ECO.
.PHONY: rfd4-equivalence-synth rfd4-equivalence-layout rfd4-bench-ci rfd4-early-check
rfd4-equivalence-synth: $(RFD4_SOURCES)
	$(MAKE) --no-print-directory equivalence-synth CHECKS_DIR=$(RFD4_CHECKS) RTL_FILES="$(RFD4_RTL_FILES)" \
	  SYNTH_DIR=$(RFD4_SYNTH_DIR) STAMP_DIR=$(RFD4_DIR)/stamps

rfd4-equivalence-layout: $(RFD4_SOURCES)
	$(MAKE) --no-print-directory equivalence-layout CHECKS_DIR=$(RFD4_CHECKS) RTL_FILES="$(RFD4_RTL_FILES)" \
	  SYNTH_DIR=$(RFD4_SYNTH_DIR) STAMP_DIR=$(RFD4_DIR)/stamps LAYOUT_DEF=$(RFD4_LAYOUT_DEF)

# The frozen testbench on the derivative's RTL, and the early check of its
# placed layout
rfd4-bench-ci: $(RFD4_SOURCES)
	$(SIGNOFF) run signoff/rfd4.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rfd4-bench-ci

rfd4-early-check:
	$(SIGNOFF) run signoff/rfd4.toml --early $(RFD4_PLACED_DEF) --out $(SIGNOFF_OUT)/rfd4-early

# Floorplan and spares

# The outline is read from the derivative's own settings.
rfd4-checks:
	RFD_FLOW_CONFIG=rfd4/config.mk $(MAKE) --no-print-directory floorplan-check FLOORPLAN_DEF=$(RFD4_FLOORPLAN_DEF) \
	  PLACED_DEF=$(RFD4_PLACED_DEF) SPARE_FINAL_DEF=$(RFD4_LAYOUT_DEF) SPARE_LOGS=$(RFD4_DIR)/spares

# The register-file band, in which the negative test removes the spare
# groups, is the derivative's own region u_sbrf.
rfd4-floorplan-check-negative:
	RFD_SPARE_REGION=u_sbrf scripts/spare_check_negative.sh $(RFD4_PLACED_DEF) $(RFD4_DIR)/spares/negative

rfd4-slvt-share:
	tclsh scripts/slvt_share.tcl $(RFD4_FINAL_DEF)

# Tile-buffer reach

# 143.8 um is the farthest tile-register load of release 1.1 with its three
# lanes, measured on its 3_3_place_gp.def, and no load of the four lanes may
# lie farther out. The second run must fail, to show that the limit is read.
RFD4_REACH_MAX = 143.8

rfd4-tile-reach:
	mkdir -p $(RFD4_CHECKS)/tile_reach
	RFD_DEF=$(RFD4_GLOBAL_DEF) RFD_REACH_MAX=$(RFD4_REACH_MAX) openroad -exit -no_splash scripts/tile_reach.tcl \
	  > $(RFD4_CHECKS)/tile_reach/reach.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^tile_reach|ERROR|^Error" $(RFD4_CHECKS)/tile_reach/reach.log; exit $$status
	RFD_DEF=$(RFD4_GLOBAL_DEF) RFD_REACH_MAX=10 openroad -exit -no_splash scripts/tile_reach.tcl \
	  > $(RFD4_CHECKS)/tile_reach/negative.log 2>&1; \
	  status=$$?; if [ $$status -eq 1 ] && grep -q "^FAIL tile_reach: .* beyond 10.0 um" $(RFD4_CHECKS)/tile_reach/negative.log; then \
	    echo "PASS negative tile_reach: failed at a limit of 10 um, as it must"; \
	  else echo "FAIL negative tile_reach: exit $$status at a limit of 10 um"; tail -3 $(RFD4_CHECKS)/tile_reach/negative.log; exit 1; fi

# With the parasitics of the derivative's sign-off run
rfd4-regfile-report-%:
	@test -s $(SIGNOFF_OUT)/rfd4/parasitics/$(SPEF_$*).spef || (echo "no $(SPEF_$*).spef in $(SIGNOFF_OUT)/rfd4"; exit 1)
	mkdir -p $(RFD4_DIR)/regfile
	RFD_DEF=$(RFD4_FINAL_DEF) RFD_CORNER=$* RFD_SPEF=$(SIGNOFF_OUT)/rfd4/parasitics/$(SPEF_$*).spef \
	  openroad -exit -no_splash scripts/regfile_report.tcl > $(RFD4_DIR)/regfile/regfile_$*.log 2>&1; \
	  status=$$?; sed -n '/^Register file/,$$p' $(RFD4_DIR)/regfile/regfile_$*.log; exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Redrawn by hand after a layout change, and committed
.PHONY: rfd4-images
rfd4-images:
	$(PYTHON_EXE) scripts/floorplan_image.py $(RFD4_FINAL_DEF) doc/images/rfd4_floorplan.png
	QT_QPA_PLATFORM=offscreen RFD_DEF=$(RFD4_FINAL_DEF) RFD_IMAGE=doc/images/rfd4_layout.png RFD_IMAGE_WIDTH=700 \
	  openroad -exit -no_splash scripts/layout_image.tcl
