# ============================================================================
# checks.mk  Scan shift, four-state reset and equivalence checks
# ============================================================================
#
# Needs tools/tools.mk and flow/flow.mk.

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 4
EQCHECK_WALL  ?= 1800

# The last layout stage that the flow has written
LAYOUT_DEF ?= $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)))

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS    = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
MACRO_MODELS  = tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv
GATE_MODEL    = tb/models/ICGx1_ASAP7_75t_L.sv

LAYOUT_DIR       = $(CHECKS_DIR)/layout
LAYOUT_NETLIST   = $(LAYOUT_DIR)/recifo_rfd_scan.v
FUNCTION_NETLIST = $(LAYOUT_DIR)/recifo_rfd_function.v
CELL_MODELS      = $(LAYOUT_DIR)/cells.v

.PHONY: xsim scan-sim equivalence equivalence-synth equivalence-layout layout-netlist

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

XPROP_BENCH ?= tests/xprop/rfd_xprop_tb.sv

xsim:
	mkdir -p $(CHECKS_DIR)/xprop
	$(POPPY) sim $(RTL_FILES) $(GATE_MODEL) $(MACRO_MODELS) $(XPROP_BENCH) \
	  --top rfd_xprop_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/xprop/xsim.log 2>&1 || (tail -20 $(CHECKS_DIR)/xprop/xsim.log; exit 1)
	tail -1 $(CHECKS_DIR)/xprop/xsim.log | grep "XPROP PASS" || (tail -20 $(CHECKS_DIR)/xprop/xsim.log; exit 1)

# ----------------------------------------------------------------------------
# Netlist of the last layout stage
# ----------------------------------------------------------------------------

# Written again on every call, so that a check never reads a stale netlist
layout-netlist:
	@test -n "$(LAYOUT_DEF)" || (echo "no placed or routed DEF in $(FLOW_RESULTS)"; exit 1)
	rm -rf $(LAYOUT_DIR)
	mkdir -p $(LAYOUT_DIR)
	RFD_DEF=$(LAYOUT_DEF) RFD_NETLIST=$(LAYOUT_NETLIST) RFD_FUNCTION_NETLIST=$(FUNCTION_NETLIST) \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/scan_netlist.tcl \
	  > $(LAYOUT_DIR)/netlist.log 2>&1 || (tail -5 $(LAYOUT_DIR)/netlist.log; exit 1)
	tail -1 $(LAYOUT_DIR)/netlist.log
	echo "$(LAYOUT_DEF)" > $(LAYOUT_DIR)/source.txt

# ----------------------------------------------------------------------------
# Scan shift simulation of the layout netlist
# ----------------------------------------------------------------------------

# The clock gate has no Liberty function, so the testbench's own model
# stands in for it.
scan-sim: layout-netlist
	RFD_CELL_MODELS=$(CELL_MODELS) yosys -q -l $(LAYOUT_DIR)/cells.log -c scripts/scan_cells.tcl
	$(POPPY) sim $(CELL_MODELS) $(GATE_MODEL) $(MACRO_MODELS) $(LAYOUT_NETLIST) tests/scan/rfd_scan_tb.sv \
	  --top rfd_scan_tb -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  +flops=$$(grep -c '^ *SDFH' $(LAYOUT_NETLIST)) \
	  > $(LAYOUT_DIR)/scan_sim.log 2>&1 || (tail -30 $(LAYOUT_DIR)/scan_sim.log; exit 1)
	grep "^chain" $(LAYOUT_DIR)/scan_sim.log
	tail -1 $(LAYOUT_DIR)/scan_sim.log | grep "SCAN PASS" || (tail -30 $(LAYOUT_DIR)/scan_sim.log; exit 1)

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the resolved folder with its inputs in in/.
# Only exit 0 passes, since a real difference can also end as 2 (no answer).
comma := ,
space := $(subst ,, )
quoted = $(subst $(space),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))

# $(call equivalence,NAME,NETLIST,CONSTANTS,REFERENCE_OPTIONS)
define equivalence
	@test -s $(2) || (echo "$(2) is missing"; exit 1)
	mkdir -p $(CHECKS_DIR)/eqcheck/$(1)
	@echo "equivalence $(1): $(2) against the RTL in $$(realpath $(CHECKS_DIR)/eqcheck/$(1))"
	@job=$$(realpath $(CHECKS_DIR)/eqcheck/$(1)) && rm -rf $$job/in $$job/*.json $$job/*.log && mkdir $$job/in && \
	$(GATESYN) ref --top recifo_rfd $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --ignore-assertions $(4) \
	  --threads $(CHECK_THREADS) \
	  --findings $$job/in/findings.txt -o $$job/in/ref.v $(RTL_FILES) > $$job/ref.log 2>&1 \
	  || { tail -5 $$job/ref.log; exit 1; } && \
	cp $(2) $$job/in/net.v && \
	sed -e "s|@LIBERTY@|$(call quoted,$(CELL_LIBS) $(MACRO_LIBS))|" -e "s|@CONSTANTS@|$(3)|" \
	  -e "s|@HINTS@|$$(test -d $(SYNTH_DIR)/stages && echo "'$$(realpath $(SYNTH_DIR)/stages)'")|" \
	  -e "s|@BUDGET@|$(EQCHECK_WALL)|" -e "s|@THREADS@|$(CHECK_THREADS)|" tools/eqcheck_job.yaml > $$job/job.yaml && \
	cd $$job && start=$$(date +%s) && status=0 && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	{ grep -h "Verdict" eqcheck.log run.log | tail -1 | cut -c1-400; } && \
	echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s" && \
	test $$status -eq 0
endef

# $(call equivalence_netlists,NAME,GOLDEN,CANDIDATE,CONSTANTS): the golden's
# scan_out becomes an internal wire, as the candidate's does.
define equivalence_netlists
	@test -s $(2) || (echo "$(2) is missing"; exit 1)
	@test -s $(3) || (echo "$(3) is missing"; exit 1)
	mkdir -p $(CHECKS_DIR)/eqcheck/$(1)
	@echo "equivalence $(1): $(3) against $(2) in $$(realpath $(CHECKS_DIR)/eqcheck/$(1))"
	@job=$$(realpath $(CHECKS_DIR)/eqcheck/$(1)) && rm -rf $$job/in $$job/*.json $$job/*.log && mkdir $$job/in && \
	sed -e '0,/scan_in, scan_out,/s//scan_in,/' -e 's/^  output \[16:0\] scan_out;/  wire [16:0] scan_out;/' \
	  $(2) > $$job/in/gold.v && \
	cp $(3) $$job/in/net.v && \
	sed -e "s|@LIBERTY@|$(call quoted,$(CELL_LIBS) $(MACRO_LIBS))|" -e "s|@CONSTANTS@|$(4)|" \
	  -e "s|@BUDGET@|$(EQCHECK_WALL)|" -e "s|@THREADS@|$(CHECK_THREADS)|" tools/eqcheck_netlist_job.yaml > $$job/job.yaml && \
	cd $$job && start=$$(date +%s) && status=0 && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	{ grep -h "Verdict" eqcheck.log run.log | tail -1 | cut -c1-400; } && \
	echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s" && \
	test $$status -eq 0
endef

equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(SYNTH_NETLIST)
	$(call equivalence,synth,$(SYNTH_NETLIST),,)

# Scan is held off. scan_out, which the RTL ties low, is taken off the
# reference and turned into an internal wire in the netlist's copy.
equivalence-layout: layout-netlist
	$(call equivalence,layout,$(FUNCTION_NETLIST),scan_en: 0,--remove-port scan_out)

# ----------------------------------------------------------------------------
# Release 1.2 cases on release 1.1
# ----------------------------------------------------------------------------

# The patched testbench's read_error run must fail on the frozen RTL and on
# release 1.1's layout netlist, which have no ERROR register. The basic run
# on the same netlist must pass, to show that the netlist set-up works.
RELEASE11_DIR   = $(CHECKS_DIR)/release11
RELEASE11_BENCH = $(ECO_SRC)/model/rfd_model_pkg.sv $(addprefix $(ECO_SRC)/tb/,rfd_tb_support.sv \
                  rfd_tb_axi_memory.sv rfd_tb_mc.sv rfd_tb_port_checker.sv rfd_tb_ring_driver.sv \
                  rfd_tb_watermark_driver.sv rfd_tb.sv)
RELEASE11_RUN   = +test=read_error +seed=11 +period_ns=0.678

.PHONY: eco-cases-on-1.1
eco-cases-on-1.1: $(ECO_SOURCES)
	rm -rf $(RELEASE11_DIR)
	mkdir -p $(RELEASE11_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j $(CHECK_THREADS) --prefix Vbench \
	  --top-module rfd_tb -o bench --x-initial unique --x-assign unique --Mdir $(RELEASE11_DIR)/rtl_obj \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(RTL_FILES) $(GATE_MODEL) $(MACRO_MODELS) $(RELEASE11_BENCH) \
	  > $(RELEASE11_DIR)/rtl_build.log 2>&1 || (tail -20 $(RELEASE11_DIR)/rtl_build.log; exit 1)
	$(RELEASE11_DIR)/rtl_obj/bench +verilator+seed+1 +verilator+error+limit+1000 $(RELEASE11_RUN) \
	  > $(RELEASE11_DIR)/rtl_read_error.log 2>&1; echo "exit $$?" >> $(RELEASE11_DIR)/rtl_read_error.log
	RFD_CELL_MODELS=$(RELEASE11_DIR)/cells.v yosys -q -l $(RELEASE11_DIR)/cells.log -c scripts/scan_cells.tcl
	$(POPPY) sim $(RELEASE11_DIR)/cells.v $(GATE_MODEL) $(MACRO_MODELS) $(FLOW_RESULTS)/6_final.v rtl/rfd_pkg.sv \
	  $(RELEASE11_BENCH) --top rfd_tb -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  $(RELEASE11_RUN) > $(RELEASE11_DIR)/netlist_read_error.log 2>&1; \
	  echo "exit $$?" >> $(RELEASE11_DIR)/netlist_read_error.log
	$(POPPY) sim $(RELEASE11_DIR)/cells.v $(GATE_MODEL) $(MACRO_MODELS) $(FLOW_RESULTS)/6_final.v rtl/rfd_pkg.sv \
	  $(RELEASE11_BENCH) --top rfd_tb -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  +test=basic +seed=1 +period_ns=0.678 > $(RELEASE11_DIR)/netlist_basic.log 2>&1; \
	  echo "exit $$?" >> $(RELEASE11_DIR)/netlist_basic.log
	@failed=0; \
	for run in rtl_read_error netlist_read_error; do \
	  log=$(RELEASE11_DIR)/$$run.log; \
	  if grep -q "FAIL ERROR reads" $$log && grep -q "^BENCH FAIL" $$log && ! grep -q "BENCH PASS" $$log; then \
	    echo "PASS $$run failed on release 1.1, as it must: $$(grep -c 'FAIL ' $$log) failures, first: $$(grep -m1 'FAIL ' $$log)"; \
	  else echo "FAIL $$run did not fail on release 1.1 ($$(tail -1 $$log))"; failed=1; fi; done; \
	if grep -q "BENCH PASS" $(RELEASE11_DIR)/netlist_basic.log && grep -q "^exit 0" $(RELEASE11_DIR)/netlist_basic.log; then \
	  echo "PASS netlist_basic passed on release 1.1"; \
	else echo "FAIL netlist_basic did not pass on release 1.1"; failed=1; fi; \
	exit $$failed

# The layout of a metal fix against the resynthesized patched RTL. Its
# logic comes from release 1.1's synthesis, so the hints of the new one do
# not lead to it, and a direct comparison with the patched RTL ended with
# no answer. The chain through the new synthesis netlist, which
# equivalence-synth proves equal to the patched RTL, needs no hints.
.PHONY: equivalence-fix
equivalence-fix: layout-netlist
	$(call equivalence_netlists,fix,$(SYNTH_NETLIST),$(FUNCTION_NETLIST),scan_en: 0)
