# ============================================================================
# checks.mk   The project's own checks beside sign-off
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

# ---------------------------------------------------------------- levels
# Each level's build folder and sign-off run, the sources of the RTL runs,
# the latency bench's folder and the folder of the results.
CHECKS_PART_BUILD   ?= build/dcv_part
CHECKS_TOP_BUILD    ?= build/dcv_top
CHECKS_PART_SIGNOFF ?= build/signoff/dcv_part
CHECKS_TOP_SIGNOFF  ?= build/signoff/dcv_top
CHECKS_SOURCE       ?= .
CHECKS_BENCH        ?= build/bench
CHECKS_BUILD        ?= build/checks

LEVEL_FOLDERS = --part-build $(CHECKS_PART_BUILD) --top-build $(CHECKS_TOP_BUILD)

# $(1) is the script and its arguments, $(2) the name of its record.
CHECKS_RUN    = python3 -B checks/$(1) > $(CHECKS_BUILD)/$(2).txt 2>&1; \
                code=$$?; cat $(CHECKS_BUILD)/$(2).txt; [ $$code -eq 0 ]

# Layouts default to each level's latest DEF; give a stage's files to pin one.
SCAN_PART_DEF    ?=
SCAN_TOP_DEF     ?=
SCAN_PART_CHAINS ?= $(CHECKS_PART_BUILD)/reports/scan_chains.txt
SCAN_TOP_CHAINS  ?= $(CHECKS_TOP_BUILD)/reports/scan_chains.txt
TARGETS_PART_DEF ?=
TARGETS_TOP_DEF  ?=
LATENCY_LOG      ?= $(CHECKS_BENCH)/sim/logs/latency.log

# The netlist runs of the reset check read the synthesized netlists.
RESET_PART_NETLIST ?= $(CHECKS_PART_BUILD)/synth.v
RESET_TOP_NETLIST  ?= $(CHECKS_TOP_BUILD)/synth.v

# Flat timing reads each level's latest stage netlist and SPEF unless they
# are named here. FLAT_ESTIMATED=1 times the latest layouts with parasitics
# estimated from placement instead.
FLAT_TOP_NETLIST  ?=
FLAT_PART_NETLIST ?=
FLAT_TOP_SPEF     ?=
FLAT_PART_SPEF    ?=
FLAT_ESTIMATED    ?=

# The top's layout check compares the ECO top with the frozen top.
LAYOUT_TOP         ?= build/dcv_top_eco1
LAYOUT_PART        ?= build/dcv_part_eco1
LAYOUT_FROZEN_TOP  ?= build/dcv_top
LAYOUT_FROZEN_PART ?= build/dcv_part

optional = $(if $(2),$(1) $(2))

.PHONY: check-scan check-reset check-flat-timing check-port-budgets check-targets check-clock-arrival
.PHONY: check-top-layout checks checks-eco1

$(CHECKS_BUILD):
	@mkdir -p $@

# ---------------------------------------------------------------- scan shift
SCAN_ARGUMENTS = $(LEVEL_FOLDERS) --part-chains $(SCAN_PART_CHAINS) --work $(CHECKS_BUILD)/scan \
                 $(call optional,--part-def,$(SCAN_PART_DEF))

check-scan: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,scan_shift.py dcv_part $(SCAN_ARGUMENTS),scan_dcv_part)
	@$(call CHECKS_RUN,scan_shift.py dcv_top $(SCAN_ARGUMENTS) --top-chains $(SCAN_TOP_CHAINS) \
	  $(call optional,--def,$(SCAN_TOP_DEF)),scan_dcv_top)

# ---------------------------------------------------------------- reset
# Every run is made, and the target fails after them if any failed.
check-reset: | $(CHECKS_BUILD)
	@status=0; \
	for level in dcv_part dcv_top; do \
	  for view in rtl netlist; do \
	    $(call CHECKS_RUN,reset_x.py $$level $$view --source $(CHECKS_SOURCE) --part-netlist $(RESET_PART_NETLIST) \
	      --top-netlist $(RESET_TOP_NETLIST) --work $(CHECKS_BUILD)/reset,reset_$${level}_$$view) || status=1; \
	  done; \
	done; \
	exit $$status

# ---------------------------------------------------------------- flat timing
FLAT_FILES = $(LEVEL_FOLDERS) \
  $(call optional,--top-netlist,$(FLAT_TOP_NETLIST)) $(call optional,--part-netlist,$(FLAT_PART_NETLIST)) \
  $(call optional,--top-spef,$(FLAT_TOP_SPEF)) $(call optional,--part-spef,$(FLAT_PART_SPEF))

check-flat-timing: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,flat_timing.py $(if $(FLAT_ESTIMATED),--estimated) $(FLAT_FILES) \
	  --work $(CHECKS_BUILD)/flat,flat_timing)

# ---------------------------------------------------------------- port budgets
check-port-budgets: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,port_budgets.py $(FLAT_FILES) --work $(CHECKS_BUILD)/budgets,port_budgets)

# ---------------------------------------------------------------- clock arrival
check-clock-arrival: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,clock_arrival.py $(LEVEL_FOLDERS) --part-signoff $(CHECKS_PART_SIGNOFF) \
	  --top-signoff $(CHECKS_TOP_SIGNOFF) --work $(CHECKS_BUILD)/arrival,clock_arrival)

# ---------------------------------------------------------------- targets
# The latency bench runs first, so that its figures follow the RTL.
check-targets: | $(CHECKS_BUILD)
	@$(MAKE) --no-print-directory -f tb/bench.mk latency BENCH_DESIGN=$(CHECKS_SOURCE)/designs/dcv_top.json \
	  BENCH_BUILD=$(CHECKS_BENCH) > $(CHECKS_BUILD)/latency_bench.txt 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/latency_bench.txt; exit 1; }
	@$(call CHECKS_RUN,targets.py $(LEVEL_FOLDERS) --latency-log $(LATENCY_LOG) \
	  --bench-files $(CHECKS_BENCH)/sim/latency.f --source $(CHECKS_SOURCE) \
	  $(call optional,--part-def,$(TARGETS_PART_DEF)) $(call optional,--top-def,$(TARGETS_TOP_DEF)),targets)

# ---------------------------------------------------------------- top layout
check-top-layout: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,top_layout.py --top $(LAYOUT_TOP) --part $(LAYOUT_PART) \
	  --frozen-top $(LAYOUT_FROZEN_TOP) --frozen-part $(LAYOUT_FROZEN_PART),top_layout)

checks: check-scan check-reset check-flat-timing check-port-budgets check-targets

# ---------------------------------------------------------------- ECO 1
# Every check on the ECO's folders, each one run whatever the others gave.
# The ECO top is the frozen top's layout, and the ECO left the scan chains
# as they were, so the top's synthesized netlist and both chain lists come
# from the frozen levels.
CHECKS_ECO1 ?= check-scan check-reset check-flat-timing check-port-budgets check-targets check-clock-arrival \
               check-top-layout

checks-eco1: build/eco1/src/.patched
	@$(MAKE) --no-print-directory -k -f checks/checks.mk $(CHECKS_ECO1) CHECKS_BUILD=build/checks-eco1 \
	  CHECKS_PART_BUILD=build/dcv_part_eco1 CHECKS_TOP_BUILD=build/dcv_top_eco1 \
	  CHECKS_PART_SIGNOFF=build/signoff/dcv_part_eco1 CHECKS_TOP_SIGNOFF=build/signoff/dcv_top_eco1 \
	  CHECKS_SOURCE=build/eco1/src CHECKS_BENCH=build/bench-eco1 \
	  SCAN_PART_CHAINS=build/dcv_part/reports/scan_chains.txt SCAN_TOP_CHAINS=build/dcv_top/reports/scan_chains.txt \
	  RESET_TOP_NETLIST=build/dcv_top/synth.v

# ---------------------------------------------------------------- ECO 2
# Every check on the ECO 2 top with the ECO 1 partition. The new flops of
# ECO 2 join no chain, so both chain lists come from the frozen levels.
CHECKS_ECO2 ?= check-scan check-reset check-flat-timing check-port-budgets check-targets check-clock-arrival

.PHONY: checks-eco2

checks-eco2: build/eco2/src/.patched
	@$(MAKE) --no-print-directory -k -f checks/checks.mk $(CHECKS_ECO2) CHECKS_BUILD=build/checks-eco2 \
	  CHECKS_PART_BUILD=build/dcv_part_eco1 CHECKS_TOP_BUILD=build/dcv_top_eco2 \
	  CHECKS_PART_SIGNOFF=build/signoff/dcv_part_eco1 CHECKS_TOP_SIGNOFF=build/signoff/dcv_top_eco2 \
	  CHECKS_SOURCE=build/eco2/src CHECKS_BENCH=build/bench-eco2 \
	  SCAN_PART_CHAINS=build/dcv_part/reports/scan_chains.txt SCAN_TOP_CHAINS=build/dcv_top/reports/scan_chains.txt
