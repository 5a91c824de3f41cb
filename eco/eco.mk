# ============================================================================
# eco.mk  Release 1.2 metal-only change on the release 1.1 layout
# ============================================================================
#
# Needs the Makefile's stamps, tools/tools.mk and flow/flow.mk, and tools/checks.mk
# for the checks.

ECO_DIR  = build/eco
ECO_SRC  = $(ECO_DIR)/src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The patches apply to a copy, without
# fuzz, and a patch that does not apply stops the build.
ECO_PATCHES = eco/rtl.patch eco/tb.patch
STAMP_INPUTS_eco_src = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.txt tb/models/*.sv model/*.sv tests/xprop/*.sv)) $(ECO_PATCHES)

ECO_SOURCES = $(ECO_SRC)/applied.txt

.PHONY: eco-src
eco-src: $(ECO_SOURCES)

$(ECO_SOURCES): $(STAMP_DIR)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/xprop $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$patch).log; echo "$$patch does not apply"; exit 1; }; done
	cat $(ECO_SRC)/*.patch.log > $@

ECO_RTL_FILES = $(ECO_SRC)/rtl/rfd_pkg.sv $(filter-out $(ECO_SRC)/rtl/rfd_pkg.sv,$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv))))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The equivalence checks of the fix compare against it. The layout does not
# take it in.
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/recifo_rfd.v

.PHONY: eco-synth
eco-synth: $(ECO_SOURCES)
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) STAMP_DIR=$(ECO_DIR)/stamps

# ----------------------------------------------------------------------------
# Metal fix on the release 1.1 layout
# ----------------------------------------------------------------------------

# The fix is a flow variant of its own. It starts from the final database
# of the base flow, and finish and the GDS merge of the flow write its
# results as for the base layout.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/rfd/eco
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/rfd/eco
ECO_LOGS    = $(FLOW_WORK)/logs/asap7/rfd/eco
ECO_FLOW    = $(FLOW) FLOW_VARIANT=eco

STAMP_INPUTS_eco_layout = eco/eco.tcl $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc

.PHONY: eco-layout
eco-layout: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco_layout.sha256
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	  || (tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1)
	test -s $@
	grep "^rfd eco:" $(ECO_LOGS)/6_0_eco.log
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report > /dev/null || (tail -20 $(ECO_LOGS)/6_report.log; exit 1)
	$(ECO_FLOW) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/6_gds.log; exit 1)

# ----------------------------------------------------------------------------
# Views and checks of the fixed layout
# ----------------------------------------------------------------------------

ECO_VIEWS       = $(CURDIR)/$(ECO_DIR)/views
ECO_CHECKS      = $(ECO_DIR)/checks
ECO_OUT         = $(SIGNOFF_OUT)/eco
ECO_FINAL_DEF   = $(ECO_RESULTS)/6_final.def
ECO_SPARES_USED = $(ECO_REPORTS)/6_0_eco_spares.txt
ECO_HANDOFF     = handoff/eco

.PHONY: eco-views eco-views-check eco-flow-check eco-abstract-check-negative eco-top-trial
.PHONY: eco-scan-sim eco-xsim eco-equivalence eco-equivalence-layout eco-checks eco-spare-check-negative eco-slvt-share
eco-views: eco-layout
	$(MAKE) --no-print-directory views-write VIEWS_DIR=$(ECO_VIEWS) VIEWS_RESULTS=$(ECO_RESULTS)

# The flow check reads the router's log and DRC report under the names of
# the base flow's routing stage. For the fix they are those of its own
# routing.
ECO_FLOW_CHECKS = $(CURDIR)/$(ECO_DIR)/flow_check

eco-flow-check:
	rm -rf $(ECO_FLOW_CHECKS)
	mkdir -p $(ECO_FLOW_CHECKS)/logs $(ECO_FLOW_CHECKS)/reports
	cp $(ECO_LOGS)/*.log $(ECO_FLOW_CHECKS)/logs/
	cp $(ECO_LOGS)/6_0_eco.log $(ECO_FLOW_CHECKS)/logs/5_2_route.log
	cp $(ECO_REPORTS)/6_0_eco_drc.rpt $(ECO_FLOW_CHECKS)/reports/5_route_drc.rpt
	$(MAKE) --no-print-directory -j 4 $(addprefix eco-flow-check-,$(FLOW_CHECKS))

eco-flow-check-%:
	RFD_DEF=$(ECO_FINAL_DEF) RFD_LOGS=$(ECO_FLOW_CHECKS)/logs RFD_REPORTS=$(ECO_FLOW_CHECKS)/reports \
	  RFD_MODE=$(word 1,$(subst -, ,$*)) RFD_CORNER=$(word 2,$(subst -, ,$*)) \
	  openroad -exit -no_splash scripts/flow_check.tcl > $(ECO_FLOW_CHECKS)/flow_check_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^flow_check" $(ECO_FLOW_CHECKS)/flow_check_$*.log; exit $$status

eco-handoff-timing-%:
	RFD_VIEWS=$(ECO_VIEWS) RFD_HANDOFF=$(ECO_VIEWS) $(HANDOFF_CASE) RFD_FLOW_CHECKS=$(ECO_FLOW_CHECKS) \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(ECO_VIEWS)/handoff_timing_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^handoff_timing" $(ECO_VIEWS)/handoff_timing_$*.log; exit $$status

eco-views-check:
	RFD_VIEWS=$(ECO_VIEWS) sta -threads 4 -no_splash -exit scripts/check_liberty.tcl > $(ECO_VIEWS)/check_liberty.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|MISMATCH) |^check_liberty" $(ECO_VIEWS)/check_liberty.log | tail -20; exit $$status
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(ECO_VIEWS)/recifo_rfd.lef ABSTRACT_DEF=$(ECO_FINAL_DEF) \
	  ABSTRACT_PIN_ORDER=$(ECO_VIEWS)/pin_order.cfg ABSTRACT_LOGS=$(ECO_OUT)/abstract
	$(MAKE) --no-print-directory eco-flow-check
	$(MAKE) --no-print-directory -j 4 $(addprefix eco-handoff-timing-,$(HANDOFF_CASES))

eco-abstract-check-negative:
	$(MAKE) --no-print-directory abstract-check-negative ABSTRACT_DEF=$(ECO_FINAL_DEF) \
	  ABSTRACT_COMMITTED=$(ECO_HANDOFF)/recifo_rfd.lef ABSTRACT_LOGS=$(ECO_OUT)/abstract

eco-top-trial:
	$(MAKE) --no-print-directory top-trial TRIAL_LEF=$(ECO_HANDOFF)/recifo_rfd.lef \
	  TRIAL_LIB=$(ECO_HANDOFF)/recifo_rfd_SS.lib TRIAL_SDC=$(ECO_HANDOFF)/recifo_rfd_func_SS.sdc \
	  TRIAL_DIR=$(ECO_DIR)/top_trial

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS_DIR=$(ECO_CHECKS) LAYOUT_DEF=$(ECO_FINAL_DEF)

eco-xsim: $(ECO_SOURCES)
	$(MAKE) --no-print-directory xsim CHECKS_DIR=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL_FILES)" \
	  XPROP_BENCH=$(ECO_SRC)/tests/xprop/rfd_xprop_tb.sv

ECO_EQUIVALENCE = CHECKS_DIR=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
                  STAMP_DIR=$(ECO_DIR)/stamps LAYOUT_DEF=$(ECO_FINAL_DEF)

# The fixed layout is proved equal to the patched RTL in two steps, through
# the resynthesized netlist. eco-equivalence-layout compares it with the
# patched RTL directly, which has ended with no answer.
eco-equivalence: $(ECO_SOURCES)
	$(MAKE) --no-print-directory equivalence-synth equivalence-fix $(ECO_EQUIVALENCE)

eco-equivalence-layout: $(ECO_SOURCES)
	$(MAKE) --no-print-directory equivalence-layout $(ECO_EQUIVALENCE)

# The fix keeps the floorplan and the placement (the frozen placement item
# of its sign-off), so the floorplan check reads release 1.1's floorplan
# and placed layouts. The spare check reads the fixed layout, with the list
# of spares that the fix uses.
eco-checks:
	$(MAKE) --no-print-directory floorplan-check SPARE_FINAL_DEF=$(ECO_FINAL_DEF) \
	  SPARES_USED=$(ECO_SPARES_USED) SPARE_LOGS=$(ECO_OUT)/spares

eco-spare-check-negative:
	scripts/spare_used_negative.sh $(ECO_FINAL_DEF) $(ECO_SPARES_USED) $(ECO_OUT)/spares/negative

eco-slvt-share:
	tclsh scripts/slvt_share.tcl $(ECO_FINAL_DEF)

eco-regfile-report-%:
	@test -s $(SIGNOFF_OUT)/rfd_eco/parasitics/$(SPEF_$*).spef || (echo "no $(SPEF_$*).spef in $(SIGNOFF_OUT)/rfd_eco"; exit 1)
	RFD_DEF=$(ECO_FINAL_DEF) RFD_CORNER=$* RFD_SPEF=$(SIGNOFF_OUT)/rfd_eco/parasitics/$(SPEF_$*).spef \
	  openroad -exit -no_splash scripts/regfile_report.tcl > $(ECO_OUT)/regfile_$*.log 2>&1; \
	  status=$$?; sed -n '/^Register file/,$$p' $(ECO_OUT)/regfile_$*.log; exit $$status

# The patched testbench with coverage and mutants, for CI
eco-bench-ci: $(ECO_SOURCES)
	$(SIGNOFF) run signoff/rfd_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-bench-ci

# Picture of the fix, redrawn by hand after a change and committed
.PHONY: eco-image
eco-image:
	RFD_DEF=$(ECO_FINAL_DEF) RFD_SPARES=$(ECO_SPARES_USED) RFD_NETS=$(ECO_REPORTS)/6_0_eco_nets.txt \
	  RFD_IMAGE=doc/images/rfd_eco_fix.png $(PYTHON_EXE) scripts/eco_image.py
