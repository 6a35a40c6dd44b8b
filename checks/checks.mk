# ============================================================================
# checks.mk   The project's own checks beside sign-off
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

CHECKS_BUILD := build/checks

# $(1) is the script and its arguments, $(2) the name of its record.
CHECKS_RUN    = python3 -B checks/$(1) > $(CHECKS_BUILD)/$(2).txt 2>&1; \
                code=$$?; cat $(CHECKS_BUILD)/$(2).txt; [ $$code -eq 0 ]

# Layouts default to each level's latest DEF; give a stage's files to pin one.
SCAN_PART_DEF ?=
SCAN_TOP_DEF  ?=
TARGETS_PART_DEF ?=
TARGETS_TOP_DEF  ?=
LATENCY_LOG   ?= build/bench/sim/logs/latency.log

# Flat timing reads each level's latest stage netlist and SPEF unless they
# are named here. FLAT_ESTIMATED=1 times the latest layouts with parasitics
# estimated from placement instead.
FLAT_TOP_NETLIST  ?=
FLAT_PART_NETLIST ?=
FLAT_TOP_SPEF     ?=
FLAT_PART_SPEF    ?=
FLAT_ESTIMATED    ?=

# Clock arrival reads each level's latest stage netlist and the SPEF of its
# sign-off run; a snapshot's folders can be named instead.
ARRIVAL_BUILD   ?=
ARRIVAL_SIGNOFF ?=

optional = $(if $(2),$(1) $(2))

.PHONY: check-scan check-reset check-flat-timing check-port-budgets check-targets check-clock-arrival checks

$(CHECKS_BUILD):
	@mkdir -p $@

# ---------------------------------------------------------------- scan shift
check-scan: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,scan_shift.py dcv_part $(call optional,--part-def,$(SCAN_PART_DEF)),scan_dcv_part)
	@$(call CHECKS_RUN,scan_shift.py dcv_top $(call optional,--part-def,$(SCAN_PART_DEF)) \
	  $(call optional,--def,$(SCAN_TOP_DEF)),scan_dcv_top)

# ---------------------------------------------------------------- reset
# Every run is made, and the target fails after them if any failed.
check-reset: | $(CHECKS_BUILD)
	@status=0; \
	for level in dcv_part dcv_top; do \
	  for view in rtl netlist; do \
	    $(call CHECKS_RUN,reset_x.py $$level $$view,reset_$${level}_$$view) || status=1; \
	  done; \
	done; \
	exit $$status

# ---------------------------------------------------------------- flat timing
check-flat-timing: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,flat_timing.py $(if $(FLAT_ESTIMATED),--estimated) \
	  $(call optional,--top-netlist,$(FLAT_TOP_NETLIST)) $(call optional,--part-netlist,$(FLAT_PART_NETLIST)) \
	  $(call optional,--top-spef,$(FLAT_TOP_SPEF)) $(call optional,--part-spef,$(FLAT_PART_SPEF)),flat_timing)

# ---------------------------------------------------------------- port budgets
check-port-budgets: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,port_budgets.py \
	  $(call optional,--top-netlist,$(FLAT_TOP_NETLIST)) $(call optional,--part-netlist,$(FLAT_PART_NETLIST)) \
	  $(call optional,--top-spef,$(FLAT_TOP_SPEF)) $(call optional,--part-spef,$(FLAT_PART_SPEF)),port_budgets)

# ---------------------------------------------------------------- clock arrival
check-clock-arrival: | $(CHECKS_BUILD)
	@$(call CHECKS_RUN,clock_arrival.py $(call optional,--build,$(ARRIVAL_BUILD)) \
	  $(call optional,--signoff,$(ARRIVAL_SIGNOFF)),clock_arrival)

# ---------------------------------------------------------------- targets
# The latency bench runs first, so that its figures follow the RTL.
check-targets: | $(CHECKS_BUILD)
	@$(MAKE) --no-print-directory -f tb/bench.mk latency > $(CHECKS_BUILD)/latency_bench.txt 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/latency_bench.txt; exit 1; }
	@$(call CHECKS_RUN,targets.py --latency-log $(LATENCY_LOG) \
	  $(call optional,--part-def,$(TARGETS_PART_DEF)) $(call optional,--top-def,$(TARGETS_TOP_DEF)),targets)

checks: check-scan check-reset check-flat-timing check-port-budgets check-targets
