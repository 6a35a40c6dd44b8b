# ============================================================================
# bench.mk   Builds and runs of the block testbenches
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

BENCH_BUILD   := build/bench
BENCH_DESIGN  := designs/dcv_top.json
BENCH_PERIOD  := 0.8889
BENCH_SECONDS := 40

# ---------------------------------------------------------------- sources
# The design files and the runs come from the design description, which
# sign-off reads too. The bench goes first so that its time scale holds.
BENCH_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_RUNS      := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")
BENCH_MODELS    := tb/dcv_icg_model.sv $(wildcard rtl/models/*.v)
BENCH_SOURCES   := tb/dcv_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
LATENCY_SOURCES := tb/dcv_latency_tb.sv $(BENCH_MODELS) $(BENCH_RTL)

VERILATOR_FLAGS := --binary --timing -Wno-fatal -j $(SIM_THREADS)

# ---------------------------------------------------------------- run loop
# $(1) is the command that runs the bench, $(2) the log folder. A run passes
# when it exits 0, prints no BENCH FAIL and ends on BENCH PASS; the lines
# that the simulator adds after $finish start with "- ".
define bench_loop
	@mkdir -p $(2)
	@status=0; begin=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  arguments=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	  start=$$(date +%s.%N); \
	  $(1) $$arguments +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; status=1; \
	  fi; \
	  printf "%-26s %-4s %6.2f s  %s\n" "$$arguments" $$verdict $$seconds "$$(grep -h '^FIGURE' $(2)/$$name.log | tr '\n' ' ')"; \
	done; \
	total=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	printf "all runs %.1f s\n" $$total; \
	echo $$total > $(2)/total_seconds; \
	exit $$status
endef

.PHONY: bench bench-verilator bench-sim latency latency-verilator

# ---------------------------------------------------------------- main bench
# two-state build of the simulator
$(BENCH_BUILD)/verilate/dcv_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(SIM_VERILATE) $(VERILATOR_FLAGS) --Mdir $(@D) --top-module dcv_tb -o dcv_tb $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

bench: $(BENCH_BUILD)/verilate/dcv_tb
	$(call bench_loop,$<,$(BENCH_BUILD)/verilate/logs)

# Verilator, as sign-off builds it, with the time budget of all runs
$(BENCH_BUILD)/verilator/dcv_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module dcv_tb -o dcv_tb $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

bench-verilator: $(BENCH_BUILD)/verilator/dcv_tb
	$(call bench_loop,$<,$(BENCH_BUILD)/verilator/logs)
	@total=$$(cat $(BENCH_BUILD)/verilator/logs/total_seconds); \
	if [ $$(echo "$$total > $(BENCH_SECONDS)" | bc) -eq 1 ]; then \
	  echo "runs took $$total s, above $(BENCH_SECONDS) s"; exit 1; \
	fi

# four-state simulator, compiled at each run
$(BENCH_BUILD)/sim/bench.f: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	@printf "%s\n" $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_BUILD)/sim/bench.f
	$(call bench_loop,$(SIM) -f $< --top-module dcv_tb --threads $(SIM_THREADS),$(BENCH_BUILD)/sim/logs)

# ---------------------------------------------------------------- latency bench
$(BENCH_BUILD)/sim/latency.f: $(LATENCY_SOURCES)
	@mkdir -p $(@D)
	@printf "%s\n" $(LATENCY_SOURCES) > $@

latency: $(BENCH_BUILD)/sim/latency.f
	@mkdir -p $(BENCH_BUILD)/sim/logs
	$(SIM) -f $< --top-module dcv_latency_tb --threads $(SIM_THREADS) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/sim/logs/latency.log 2>&1; \
	code=$$?; grep -v "^- " $(BENCH_BUILD)/sim/logs/latency.log | grep -E "^(ingest|egress|halo|FIGURE|BENCH)"; \
	[ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_BUILD)/sim/logs/latency.log | tail -n 1)" = "BENCH PASS" ]

$(BENCH_BUILD)/verilator-latency/dcv_latency_tb: $(LATENCY_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module dcv_latency_tb -o dcv_latency_tb $(LATENCY_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

latency-verilator: $(BENCH_BUILD)/verilator-latency/dcv_latency_tb
	$< +period_ns=$(BENCH_PERIOD) > $(<D)/latency.log 2>&1; \
	code=$$?; grep -E "^(ingest|egress|halo|FIGURE|BENCH)" $(<D)/latency.log; \
	[ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(<D)/latency.log | tail -n 1)" = "BENCH PASS" ]
