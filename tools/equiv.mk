# ============================================================================
# equiv.mk   Equivalence of a level's placed netlist with its RTL
# ============================================================================

# Included by flow/flow.mk, whose variables it reads.

EQUIV_STAGE  ?= 3_2_stitch
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_BUDGET ?= 1500

# Mode replace claims that every power-up of the netlist acts as one of the
# RTL. Mode reset claims it from a reset of EQUIV_RESET_CYCLES ticks with
# the inputs of EQUIV_RESET held.
EQUIV_MODE         ?= replace
EQUIV_RESET        ?=
EQUIV_RESET_CYCLES ?= 16

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
EQUIV_REAL    = $(realpath $(EQUIV_DIR))

space        := $(subst ,, )
comma        := ,
EQUIV_CLOCKS  = $(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCK_LIST)))

$(EQUIV_DIR)/in/ref.v: $(RTL_SOURCES) tools/equiv.mk | $(LOGS)
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top $(TOP) $(foreach lib,$(LIBS),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES),--blackbox $(box)) \
	  $(foreach port,$(EQUIV_DROP_PORTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $@ -I rtl $(RTL_SOURCES) \
	  > $(LOGS)/equiv_ref.log 2>&1 || { tail -20 $(LOGS)/equiv_ref.log; exit 1; }

$(EQUIV_DIR)/in/netlist.v: $(BUILD)/$(EQUIV_STAGE).odb flow/netlist.tcl | $(LOGS)
	@mkdir -p $(EQUIV_DIR)/in
	@STAGE=$(EQUIV_STAGE) NETLIST=$@ DROP_PORTS='$(EQUIV_DROP_PORTS)' PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/netlist.tcl \
	  > $(LOGS)/equiv_netlist.log 2>&1 || { tail -20 $(LOGS)/equiv_netlist.log; exit 1; }

$(EQUIV_DIR)/settings.sum: FORCE
	@python3 flow/stamp.py $@ $(call values,EQUIV_MODE EQUIV_RESET EQUIV_RESET_CYCLES EQUIV_CONSTANTS EQUIV_BUDGET)

$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/netlist.v $(BUILD)/synth.v tools/equiv.mk $(EQUIV_DIR)/settings.sum
	@rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/out
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@mkdir -p $(EQUIV_DIR)/out
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIBS),'$(realpath $(lib))')))]"; \
	   echo "mode: $(EQUIV_MODE)"; \
	   $(if $(EQUIV_RESET),echo "reset: {$(EQUIV_RESET)}"; echo "reset_cycles: $(EQUIV_RESET_CYCLES)";) \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(EQUIV_CLOCKS)]"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(EQUIV_CONSTANTS)}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(PNR_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > $@

# Only exit 0 is a pass; 2 (no answer) fails as well.
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/job.yaml
	@echo "equivalence of $(LEVEL) at $(EQUIV_STAGE)"
	@rm -f $@
	@cd $(EQUIV_REAL) && $(EQUIV) --config job.yaml > out/run.log 2>&1 \
	  || { tail -20 out/run.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/out/run.log
	@touch $@

equiv: $(EQUIV_DIR)/passed
