# ============================================================================
# Makefile  Build, verification and layout of the rfd block
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A fresh checkout gives every file a new date, so each stage depends on a
# hash of its inputs' content. The stamp is rewritten only when the hash
# changes, and the stage then runs again.
STAMP_DIR := build/stamps

.PHONY: FORCE
FORCE:

# CI runs several make calls side by side, so each writes its own temporary
# file.
$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(STAMP_INPUTS_$*) > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include rfd4/rfd4.mk
include tools/throughput.mk
include tools/checks.mk
include model/model.mk

SIGNOFF     ?= signoff
SIGNOFF_CFG  = signoff/rfd.toml
SIGNOFF_ARGS ?=
SIGNOFF_OUT  = build/signoff
PLACED_DEF   = $(FLOW_RESULTS)/3_place.def
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_1_floorplan.def

.PHONY: help lint model-test bench bench-ci early checks ci signoff

help:
	@echo "make lint         RTL lint"
	@echo "make model-test   reference model self-test"
	@echo "make bench        sign-off lock, design and testbench checks"
	@echo "make synth        synthesis"
	@echo "make place        floorplan and placement"
	@echo "make route        clock tree and routing"
	@echo "make eco          repair of the routed layout"
	@echo "make views        hand-off views in build/views"
	@echo "make top-trial    top-level trial around the committed abstract"
	@echo "make images       layout pictures in doc/images"
	@echo "make checks       floorplan, spare-cell, scan, Vt and register-file reports"
	@echo "make xsim         four-state reset simulation of the RTL"
	@echo "make scan-sim     scan shift through every chain of the layout netlist"
	@echo "make equivalence  equivalence of the synthesis and layout netlists with the RTL"
	@echo "make early        sign-off constraint check on the placed layout"
	@echo "make ci           everything that CI runs"
	@echo "make signoff      whole sign-off run"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module recifo_rfd $(RTL_FILES) tb/models/*.sv

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-ci:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench-ci

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# The -check targets read the layout as it stands, so that several can run
# side by side without entering the flow.
.PHONY: early-check floorplan-check
early: place
	$(MAKE) --no-print-directory early-check

early-check:
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

checks: place
	$(MAKE) --no-print-directory floorplan-check

# The spare groups are checked on the placed layout, and on the final one
# against it. CI stops at the ECO, whose routed DEF then stands for the final.
SPARE_FINAL_DEF ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/5_route.def))
SPARE_LOGS       = $(SIGNOFF_OUT)/spares
SPARES_USED     ?=

floorplan-check:
	mkdir -p $(SPARE_LOGS)
	RFD_FLOORPLAN_DEF=$(FLOORPLAN_DEF) RFD_PLACED_DEF=$(PLACED_DEF) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
	RFD_DEF=$(PLACED_DEF) openroad -python -exit scripts/check_spares.py > $(SPARE_LOGS)/placed.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^     |^check_spares|^error" $(SPARE_LOGS)/placed.log; exit $$status
	@test -n "$(SPARE_FINAL_DEF)" || (echo "check_spares: no routed or final layout"; exit 1)
	RFD_DEF=$(SPARE_FINAL_DEF) RFD_SPARE_REFERENCE=$(PLACED_DEF) RFD_SPARES_USED=$(SPARES_USED) \
	  openroad -python -exit scripts/check_spares.py > $(SPARE_LOGS)/final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^     |^check_spares|^error" $(SPARE_LOGS)/final.log; exit $$status

# The spare check must fail on layouts with faulty groups.
.PHONY: floorplan-check-negative
floorplan-check-negative:
	scripts/spare_check_negative.sh $(PLACED_DEF) $(SPARE_LOGS)/negative

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Kept out of flow/, so that a change to the views leaves the layout as built.

VIEWS_DIR     = $(CURDIR)/build/views
VIEWS_RESULTS = $(FLOW_RESULTS)
VIEWS_RUN     = RFD_ROOT=$(CURDIR) RFD_DB=$(VIEWS_RESULTS)/6_final.odb RFD_VIEWS=$(VIEWS_DIR)
HANDOFF_CASES = func-slow func-fast shift-slow shift-fast
# The RTL whose port list gives the pin-order file
PIN_ORDER_RTL ?= rtl/recifo_rfd.sv rtl/rfd_pkg.sv
HANDOFF_CASE  = RFD_MODE=$(word 1,$(subst -, ,$*)) RFD_CORNER=$(word 2,$(subst -, ,$*))

# The parasitics come first, since the timing models are written on them.
.PHONY: views views-write views-check
views: finish
	$(MAKE) --no-print-directory views-write

views-write:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	RFD_DEF=$(VIEWS_RESULTS)/6_final.def RFD_SPEF=$(VIEWS_DIR)/recifo_rfd_SS.spef \
	  openroad -exit -no_splash scripts/views_spef.tcl > $(VIEWS_DIR)/views_spef.log 2>&1 \
	  || (tail -5 $(VIEWS_DIR)/views_spef.log; exit 1)
	cp $(VIEWS_DIR)/recifo_rfd_SS.spef $(VIEWS_DIR)/recifo_rfd_FF.spef
	$(VIEWS_RUN) RFD_CORNER=slow $(LAYOUT_EXE) -exit scripts/views.tcl > $(VIEWS_DIR)/views_slow.log 2>&1 \
	  || (tail -5 $(VIEWS_DIR)/views_slow.log; exit 1)
	$(VIEWS_RUN) RFD_CORNER=fast $(LAYOUT_EXE) -exit scripts/views.tcl > $(VIEWS_DIR)/views_fast.log 2>&1 \
	  || (tail -5 $(VIEWS_DIR)/views_fast.log; exit 1)
	RFD_DEF=$(VIEWS_RESULTS)/6_final.def RFD_LEF=$(VIEWS_DIR)/recifo_rfd.lef \
	  openroad -python -exit scripts/abstract_lef.py > $(VIEWS_DIR)/abstract_lef.log 2>&1 \
	  || (tail -5 $(VIEWS_DIR)/abstract_lef.log; exit 1)
	for corner in SS FF; do \
	  sed -i "1s|^/\* generated-by:.*|/* recifo_rfd_$$corner.lib  Timing model of recifo_rfd at $$corner, written by scripts/views.tcl */|" \
	    $(VIEWS_DIR)/recifo_rfd_$$corner.lib; done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/recifo_rfd.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/recifo_rfd.v
	tclsh scripts/pin_order.tcl $(PIN_ORDER_RTL) > $(VIEWS_DIR)/pin_order.cfg
	$(MAKE) --no-print-directory -j 4 $(addprefix handoff-sdc-,$(HANDOFF_CASES))

handoff-sdc-%:
	RFD_VIEWS=$(VIEWS_DIR) RFD_HANDOFF=$(VIEWS_DIR) $(HANDOFF_CASE) \
	  openroad -exit -no_splash scripts/handoff_sdc.tcl > $(VIEWS_DIR)/handoff_sdc_$*.log 2>&1 \
	  || (tail -5 $(VIEWS_DIR)/handoff_sdc_$*.log; exit 1)

# Checks of the views on their own: the timing models against the block's
# own timing, the abstract against the final DEF, and a fresh timing session
# of the hand-off netlist, SPEF and SDC against the flow check.
views-check:
	RFD_VIEWS=$(VIEWS_DIR) sta -threads 4 -no_splash -exit scripts/check_liberty.tcl > $(VIEWS_DIR)/check_liberty.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|MISMATCH) |^check_liberty" $(VIEWS_DIR)/check_liberty.log | tail -20; exit $$status
	$(MAKE) --no-print-directory abstract-check ABSTRACT_PIN_ORDER=$(VIEWS_DIR)/pin_order.cfg
	$(MAKE) --no-print-directory -j 4 $(addprefix handoff-timing-,$(HANDOFF_CASES))

# The abstract against the final layout: its pins, their order and size
# (check_abstract.tcl), and the pins' access and the obstructions' cover
# (check_abstract_access.py). CI holds the committed abstract against its
# own layout.
ABSTRACT_LEF       ?= $(VIEWS_DIR)/recifo_rfd.lef
ABSTRACT_PIN_ORDER ?= flow/pin_order.cfg
# CI stops at the ECO, whose routed DEF differs from the final one only in
# its header lines.
ABSTRACT_DEF       ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/5_route.def))
ABSTRACT_LOGS       = $(SIGNOFF_OUT)/abstract
ABSTRACT_COMMITTED ?= handoff/recifo_rfd.lef
.PHONY: abstract-check abstract-check-negative
abstract-check:
	mkdir -p $(ABSTRACT_LOGS)
	RFD_LEF=$(ABSTRACT_LEF) RFD_DEF=$(ABSTRACT_DEF) RFD_PIN_ORDER=$(ABSTRACT_PIN_ORDER) \
	  openroad -threads 4 -exit -no_splash scripts/check_abstract.tcl > $(ABSTRACT_LOGS)/check_abstract.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^check_abstract" $(ABSTRACT_LOGS)/check_abstract.log; exit $$status
	RFD_LEF=$(ABSTRACT_LEF) RFD_DEF=$(ABSTRACT_DEF) \
	  openroad -python -exit scripts/check_abstract_access.py > $(ABSTRACT_LOGS)/check_abstract_access.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^     |^check_abstract_access|^error" $(ABSTRACT_LOGS)/check_abstract_access.log; exit $$status

# The access check must fail the release 1.0 abstract and a copy of the
# committed one with seeded faults.
abstract-check-negative:
	scripts/abstract_check_negative.sh "$(ABSTRACT_DEF)" $(ABSTRACT_COMMITTED) $(ABSTRACT_LOGS)/negative

# ----------------------------------------------------------------------------
# Top-level trial
# ----------------------------------------------------------------------------

# A small top around the committed abstract, routed by the flow's router,
# with a power grid joined to the block, and timed with the SS model.
# TRIAL_LEF names another abstract, e.g. tests/abstract/recifo_rfd_v1.0.lef.
# The neighbours are clocked at the latency that the block's SS hand-off
# SDC gives.
TRIAL_LEF ?= handoff/recifo_rfd.lef
TRIAL_LIB ?= handoff/recifo_rfd_SS.lib
TRIAL_SDC ?= handoff/recifo_rfd_func_SS.sdc
TRIAL_DIR ?= build/top_trial
TRIAL_RUN  = RFD_TRIAL_LEF=$(TRIAL_LEF) RFD_TRIAL_LIB=$(TRIAL_LIB) RFD_TRIAL_SDC=$(TRIAL_SDC) RFD_PIN_ORDER=flow/pin_order.cfg RFD_TRIAL_DIR=$(TRIAL_DIR)
.PHONY: top-trial
top-trial:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	$(TRIAL_RUN) $(LAYOUT_EXE) -exit scripts/top_trial.tcl > $(TRIAL_DIR)/top_trial.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^top_trial|^error" $(TRIAL_DIR)/top_trial.log; exit $$status
	$(TRIAL_RUN) openroad -python -exit scripts/check_top_trial.py > $(TRIAL_DIR)/check_top_trial.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^     |^check_top_trial|^error" $(TRIAL_DIR)/check_top_trial.log; exit $$status
	$(TRIAL_RUN) openroad -exit -no_splash scripts/top_trial_timing.tcl > $(TRIAL_DIR)/top_trial_timing.log 2>&1; \
	  status=$$?; sed -n '/^top_trial_timing: block-boundary/,$$p' $(TRIAL_DIR)/top_trial_timing.log; exit $$status

handoff-timing-%: flow-check-%
	RFD_VIEWS=$(VIEWS_DIR) RFD_HANDOFF=$(VIEWS_DIR) $(HANDOFF_CASE) RFD_FLOW_CHECKS=$(FLOW_WORK) \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(VIEWS_DIR)/handoff_timing_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^handoff_timing" $(VIEWS_DIR)/handoff_timing_$*.log; exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Redrawn by hand after a layout change, and committed
PYTHON_EXE ?= python3

.PHONY: images
images:
	$(PYTHON_EXE) scripts/floorplan_image.py $(FLOW_RESULTS)/6_final.def doc/images/rfd_floorplan.png
	QT_QPA_PLATFORM=offscreen RFD_DEF=$(FLOW_RESULTS)/6_final.def RFD_IMAGE=doc/images/rfd_layout.png RFD_IMAGE_WIDTH=700 \
	  openroad -exit -no_splash scripts/layout_image.tcl

# After make top-trial
TRIAL_IMAGE ?= doc/images/rfd_top_trial.png
.PHONY: top-trial-image
top-trial-image:
	QT_QPA_PLATFORM=offscreen RFD_TRIAL_DIR=$(TRIAL_DIR) RFD_TRIAL_LEF=$(TRIAL_LEF) RFD_IMAGE=$(TRIAL_IMAGE) \
	  openroad -exit -no_splash scripts/top_trial_image.tcl

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# The layout runs at full size through detailed routing and its ECO, and
# the layout netlist is then proved equal to the RTL. scripts/ci.sh runs the
# independent steps side by side and prints the time of each.
ci:
	scripts/ci.sh

# The project's own checks run on the same layout as the sign-off. Every
# one runs even when another fails, and the target fails if any did.
FINAL_DEF   = $(FLOW_RESULTS)/6_final.def
OWN_FAILED  = $(SIGNOFF_OUT)/own_checks_failed.txt
SPEF_slow   = SS
SPEF_fast   = FF

# Three levels: release 1.1 (rfd), its metal fix, release 1.2 (rfd_eco),
# and the four-lane derivative of release 2.0 (rfd4). The sign-off runs go
# one after the other, for their memory, and rfd4's on four cores, at which
# its size fits.
OWN_CHECKS     = views-check abstract-check-negative top-trial scan-sim xsim equivalence checks \
                 floorplan-check-negative slvt-share
ECO_OWN_CHECKS = eco-views-check eco-abstract-check-negative eco-top-trial eco-scan-sim eco-xsim \
                 eco-equivalence eco-checks eco-spare-check-negative eco-slvt-share eco-cases-on-1.1
RFD4_SIGNOFF_CHECKS = $(RFD4_OWN_CHECKS) throughput-rfd4 throughput-release11 throughput-negative

# The own checks of the three levels run side by side, each check's output
# in a log of its own, which is printed when every list is done.
OWN_LOGS = $(SIGNOFF_OUT)/own

signoff: views eco-views eco-synth rfd4-views rfd4-synth
	mkdir -p $(SIGNOFF_OUT) $(OWN_LOGS) && rm -f $(OWN_FAILED) $(OWN_LOGS)/*.log && touch $(OWN_FAILED)
	for list in "$(OWN_CHECKS)" "$(ECO_OWN_CHECKS)" "$(RFD4_SIGNOFF_CHECKS)"; do \
	  for check in $$list; do \
	    $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1 || echo "$$check" >> $(OWN_FAILED); \
	  done & \
	done; wait
	for check in $(OWN_CHECKS) $(ECO_OWN_CHECKS) $(RFD4_SIGNOFF_CHECKS); do echo "== $$check"; cat $(OWN_LOGS)/$$check.log; done
	$(SIGNOFF) run $(SIGNOFF_CFG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/rfd || echo "signoff" >> $(OWN_FAILED)
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory regfile-report-$$corner || echo "regfile-report-$$corner" >> $(OWN_FAILED); done
	$(SIGNOFF) run signoff/rfd_eco.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/rfd_eco || echo "signoff-eco" >> $(OWN_FAILED)
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory eco-regfile-report-$$corner || echo "eco-regfile-report-$$corner" >> $(OWN_FAILED); done
	$(SIGNOFF) run signoff/rfd4.toml -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/rfd4 || echo "signoff-rfd4" >> $(OWN_FAILED)
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory rfd4-regfile-report-$$corner || echo "rfd4-regfile-report-$$corner" >> $(OWN_FAILED); done
	@if [ -s $(OWN_FAILED) ]; then echo "failed: $$(tr '\n' ' ' < $(OWN_FAILED))"; exit 1; fi
	@echo "signoff and own checks passed"

.PHONY: slvt-share
slvt-share:
	tclsh scripts/slvt_share.tcl $(FINAL_DEF)

# With the sign-off run's extracted parasitics of the same layout
regfile-report-%:
	@test -s $(SIGNOFF_OUT)/rfd/parasitics/$(SPEF_$*).spef || (echo "no $(SPEF_$*).spef in $(SIGNOFF_OUT)/rfd"; exit 1)
	RFD_DEF=$(FINAL_DEF) RFD_CORNER=$* RFD_SPEF=$(SIGNOFF_OUT)/rfd/parasitics/$(SPEF_$*).spef \
	  openroad -exit -no_splash scripts/regfile_report.tcl > $(SIGNOFF_OUT)/regfile_$*.log 2>&1; \
	  status=$$?; sed -n '/^Register file/,$$p' $(SIGNOFF_OUT)/regfile_$*.log; exit $$status
