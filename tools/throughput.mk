# ============================================================================
# throughput.mk  Worst-case read throughput runs in the simulator
# ============================================================================
#
# Needs tools/tools.mk and rfd4/rfd4.mk.

THROUGHPUT_DIR     ?= build/throughput
THROUGHPUT_SEED    ?= 1
THROUGHPUT_MIN     ?= 950
THROUGHPUT_THREADS ?= 4
THROUGHPUT_PYTHON  ?= python3
THROUGHPUT_TOP      = rfd_throughput_tb
THROUGHPUT_BENCH    = tests/throughput/rfd_throughput_tb.sv
THROUGHPUT_CHECK    = tests/throughput/check_throughput.sh

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

# The RTL and the locked testbench's parts come from a design description,
# in its order. The locked top is left out and the throughput top added.
THROUGHPUT_LIST = $(THROUGHPUT_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  bench = [f for f in d["bench"]["files"] if not f.endswith("/" + d["bench"]["top"] + ".sv")]; \
  print("\n".join(d["files"] + bench + [sys.argv[2]]))'

# $(1) file list, $(2) log, $(3) plusargs. The exit status and run time go
# at the end of the log.
define throughput_run
start=$$(date +%s%N); \
$(POPPY) sim -f $(1) --top $(THROUGHPUT_TOP) --seed $(THROUGHPUT_SEED) --threads $(THROUGHPUT_THREADS) \
  --build-threads $(THROUGHPUT_THREADS) +seed=$(THROUGHPUT_SEED) $(3) > $(2) 2>&1; status=$$?; \
echo "run time $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(2); \
echo "exit $$status" >> $(2)
endef

.PHONY: throughput-rfd4 throughput-release11 throughput-negative

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Four lanes must reach the threshold.
throughput-rfd4: rfd4-src
	mkdir -p $(THROUGHPUT_DIR)/rfd4
	$(THROUGHPUT_LIST) rfd4/design.json $(THROUGHPUT_BENCH) > $(THROUGHPUT_DIR)/rfd4/files.f
	$(call throughput_run,$(THROUGHPUT_DIR)/rfd4/files.f,$(THROUGHPUT_DIR)/rfd4/rfd4.log,+min_beats=$(THROUGHPUT_MIN))
	grep -E "^(throughput|idle cycles|FIGURE|run time)" $(THROUGHPUT_DIR)/rfd4/rfd4.log
	bash $(THROUGHPUT_CHECK) $(THROUGHPUT_DIR)/rfd4/rfd4.log at-least $(THROUGHPUT_MIN)

# The frozen RTL has three lanes and must fall short of the threshold, with
# every window still correct.
throughput-release11:
	mkdir -p $(THROUGHPUT_DIR)/release11
	$(THROUGHPUT_LIST) design.json $(THROUGHPUT_BENCH) > $(THROUGHPUT_DIR)/release11/files.f
	$(call throughput_run,$(THROUGHPUT_DIR)/release11/files.f,$(THROUGHPUT_DIR)/release11/release11.log,+below_beats=$(THROUGHPUT_MIN))
	grep -E "^(throughput|idle cycles|FIGURE|run time)" $(THROUGHPUT_DIR)/release11/release11.log
	bash $(THROUGHPUT_CHECK) $(THROUGHPUT_DIR)/release11/release11.log below $(THROUGHPUT_MIN)

# ----------------------------------------------------------------------------
# Negative runs
# ----------------------------------------------------------------------------

# Each case runs on the four-lane RTL and must fail in the simulation, in
# the log check and with its own message: a threshold above the figure, a
# corrupted expected window, a beat lost from the scoreboard, an empty span,
# a watchdog before the measurement, and the release 1.1 check on a run that
# reaches the threshold.
NEGATIVE_CASES = threshold corrupt_window drop_beat empty_span watchdog reaches

NEGATIVE_ARGS_threshold         = +min_beats=1001
NEGATIVE_CHECK_threshold        = at-least 1001
NEGATIVE_MESSAGE_threshold      = expected at least 1001

NEGATIVE_ARGS_corrupt_window    = +corrupt_window=2000
NEGATIVE_CHECK_corrupt_window   = at-least $(THROUGHPUT_MIN)
NEGATIVE_MESSAGE_corrupt_window = sample (0, 0) is

NEGATIVE_ARGS_drop_beat         = +drop_beat=3000
NEGATIVE_CHECK_drop_beat        = at-least $(THROUGHPUT_MIN)
NEGATIVE_MESSAGE_drop_beat      = leaves before its tiles returned

NEGATIVE_ARGS_empty_span        = +span=0
NEGATIVE_CHECK_empty_span       = at-least $(THROUGHPUT_MIN)
NEGATIVE_MESSAGE_empty_span     = no read beat in the measured span

NEGATIVE_ARGS_watchdog          = +max_cycles=1500
NEGATIVE_CHECK_watchdog         = at-least $(THROUGHPUT_MIN)
NEGATIVE_MESSAGE_watchdog       = watchdog

NEGATIVE_ARGS_reaches           = +below_beats=$(THROUGHPUT_MIN)
NEGATIVE_CHECK_reaches          = below $(THROUGHPUT_MIN)
NEGATIVE_MESSAGE_reaches        = expected fewer than $(THROUGHPUT_MIN)

throughput-negative: rfd4-src
	rm -rf $(THROUGHPUT_DIR)/negative
	mkdir -p $(THROUGHPUT_DIR)/negative
	$(THROUGHPUT_LIST) rfd4/design.json $(THROUGHPUT_BENCH) > $(THROUGHPUT_DIR)/negative/files.f
	@failed=0; \
	$(foreach case,$(NEGATIVE_CASES), \
	  log=$(THROUGHPUT_DIR)/negative/$(case).log; \
	  $(call throughput_run,$(THROUGHPUT_DIR)/negative/files.f,$$log,$(NEGATIVE_ARGS_$(case))); \
	  verdict=$$(bash $(THROUGHPUT_CHECK) $$log $(NEGATIVE_CHECK_$(case))); checked=$$?; \
	  if [ "$$status" -ne 0 ] && [ $$checked -ne 0 ] && grep -q "FAIL .*$(NEGATIVE_MESSAGE_$(case))" $$log; then \
	    echo "PASS $(case) failed, as it must: $$(grep -m1 ' FAIL ' $$log | sed 's/^\[[^]]*\] //')"; \
	  else \
	    echo "FAIL $(case) did not fail as expected (status $$status, check: $$verdict)"; failed=1; \
	  fi;) \
	exit $$failed

# ----------------------------------------------------------------------------
# Read latency
# ----------------------------------------------------------------------------

# A report, not a check: the worst-case figure of each lane count with every
# read returned a fixed number of cycles after its address, for the fabric
# latency up to which the 64 outstanding reads keep the lanes busy.
THROUGHPUT_LATENCIES ?= 20 40 58 60 61 62 64 66 70 78 80 81 82 84 85 90 100 120

.PHONY: throughput-latency
throughput-latency: rfd4-src
	rm -rf $(THROUGHPUT_DIR)/latency
	mkdir -p $(THROUGHPUT_DIR)/latency
	$(THROUGHPUT_LIST) rfd4/design.json $(THROUGHPUT_BENCH) > $(THROUGHPUT_DIR)/latency/rfd4.f
	$(THROUGHPUT_LIST) design.json $(THROUGHPUT_BENCH) > $(THROUGHPUT_DIR)/latency/release11.f
	@failed=0; \
	$(foreach level,rfd4 release11,$(foreach latency,$(THROUGHPUT_LATENCIES), \
	  log=$(THROUGHPUT_DIR)/latency/$(level)_$(latency).log; \
	  $(call throughput_run,$(THROUGHPUT_DIR)/latency/$(level).f,$$log,+min_beats=0 +latency_min=$(latency) +latency_max=$(latency)); \
	  figure=$$(sed -n 's/^FIGURE worst_beats_per_kcycle //p' $$log); \
	  peak=$$(sed -n 's/.*peak \([0-9]*\) reads outstanding.*/\1/p' $$log); \
	  if [ "$$status" -ne 0 ] || [ -z "$$figure" ] || [ -z "$$peak" ]; then \
	    echo "FAIL $(level) latency $(latency): exit $$status, no figure"; failed=1; \
	  else \
	    printf 'latency %-9s %3d cycles: %4d read beats per 1000 cycles, peak %2d reads outstanding\n' \
	      $(level) $(latency) $$figure $$peak; \
	  fi;)) \
	exit $$failed
