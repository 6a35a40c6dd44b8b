# ============================================================================
# mutant_equiv.mk   Equivalence of a mutated RTL copy with the RTL
# ============================================================================

# make mutant-equiv MUTANT=top16 proves the RTL with tests/mutants/top16.patch
# against the RTL itself, in the module that tests/mutants/mutants.mk names.
# A scope there can take another mutant's patch, set parameters of the
# mutated module and add a harness module of its own, read unpatched in both
# designs, so that a mutant of one instance is proved in its module.
# The reference is written by synthesis from the RTL, the mutant by Yosys as
# plain gates, since the checker takes word cells from the reference alone.
# A scope with MUTANT_REFERENCE := gates has the reference written by the
# same Yosys script as the mutant, so that registers pair by name. Only
# such a scope can set harness parameters in both designs or leave modules
# as boxes, and its patch may be none.
#
# make mutant-differs MUTANT=... passes only where the checker finds a
# difference. It shows that a scope's proof can fail on a bad input.

include tests/mutants/mutants.mk

MUTANT            ?= top16
mutant_space      := $(subst ,, )
mutant_comma      := ,

MUTANT_FOLDER     ?= build/mutants
MUTANT_DIR        := $(MUTANT_FOLDER)/$(MUTANT)
MUTANT_REAL        = $(realpath $(MUTANT_DIR))
MUTANT_PATCH_NAME := $(or $(MUTANT_PATCH_$(MUTANT)),$(MUTANT))
MUTANT_PATCH      := $(if $(filter none,$(MUTANT_PATCH_NAME)),,tests/mutants/$(MUTANT_PATCH_NAME).patch)
MUTANT_TOP        := $(MUTANT_TOP_$(MUTANT))
MUTANT_SETTINGS   := $(addprefix -G ,$(MUTANT_PARAMETERS_$(MUTANT)))
MUTANT_HARNESS    := $(MUTANT_HARNESS_$(MUTANT))
MUTANT_SHARED     := $(addprefix -G ,$(MUTANT_HARNESS_PARAMETERS_$(MUTANT)))
MUTANT_BOXES      := $(MUTANT_BOXES_$(MUTANT))
MUTANT_REFERENCE  := $(or $(MUTANT_REFERENCE_$(MUTANT)),synthesis)
MUTANT_GOLDEN     := $(if $(filter gates,$(MUTANT_REFERENCE)),in/ref_gates.v,in/ref.v)
MUTANT_CLOCKS     := $(or $(MUTANT_CLOCKS_$(MUTANT)),clk$(mutant_comma) ring_clk)
MUTANT_RESET      := $(or $(MUTANT_RESET_$(MUTANT)),rst_n: 0$(mutant_comma) ring_rst_n: 0)
MUTANT_BUDGET     ?= 1500
MUTANT_THREADS    ?= 3
MUTANT_UNSET      ?=

# MUTANT_SOURCE can name a patched copy of the sources, as build/eco2/src
# with MUTANT_FOLDER=build/mutants-eco2. MUTANT_RTL holds the files from
# that folder on, and MUTANT_FILES their paths.
MUTANT_SOURCE     ?= .
MUTANT_RTL        := $(shell python3 -c "import json, os; print(' '.join(os.path.relpath(name, '$(MUTANT_SOURCE)') for name in json.load(open('$(MUTANT_SOURCE)/designs/dcv_top.json'))['files']))")
MUTANT_FILES      := $(addprefix $(MUTANT_SOURCE)/,$(MUTANT_RTL))
MUTANT_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS       := $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                     $(MUTANT_LIB_DIR)/fakeram_256x128.lib \
                     $(MUTANT_LIB_DIR)/fakeregfile_128x64.lib \
                     $(MUTANT_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: mutant-equiv mutant-differs

ifneq ($(MUTANT_SHARED)$(MUTANT_BOXES),)
ifneq ($(MUTANT_REFERENCE),gates)
$(error scope $(MUTANT) sets harness parameters or boxes without MUTANT_REFERENCE_$(MUTANT) := gates)
endif
endif

# ---------------------------------------------------------------- mutated copy
$(MUTANT_DIR)/rtl/patched: $(MUTANT_PATCH) $(MUTANT_FILES)
	@test -n "$(MUTANT_TOP)" || { echo "no scope for $(MUTANT) in tests/mutants/mutants.mk"; exit 1; }
	@rm -rf $(MUTANT_DIR)/rtl && mkdir -p $(MUTANT_DIR)/rtl
	@cp $(MUTANT_FILES) $(MUTANT_DIR)/rtl/
	@$(if $(MUTANT_PATCH),patch -s -d $(MUTANT_DIR) -p1 < $(MUTANT_PATCH),true)
	@touch $@

# ---------------------------------------------------------------- reference
# The assertions are simulation checks, and the clock gate and the macros
# come from their Liberty views in both designs.
$(MUTANT_DIR)/in/ref.v: $(MUTANT_FILES) $(MUTANT_HARNESS) tools/mutant_equiv.mk tests/mutants/mutants.mk
	@mkdir -p $(@D)
	@$(SYNTH) ref --top $(MUTANT_TOP) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --ignore-assertions \
	  $(foreach box,$(MUTANT_BOXES),--blackbox $(box)) --findings $(@D)/findings.txt -o $@ -I $(MUTANT_SOURCE)/rtl $(MUTANT_FILES) $(MUTANT_HARNESS) \
	  > $(MUTANT_DIR)/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/ref.log; exit 1; }

# ---------------------------------------------------------------- mutant
# The reset synchronizers' flops load a constant while cleared, which
# opt_dff turns into a plain clear. Undefined bits become 0, which the
# reference's free x admits. A box is read from the ports that synthesis
# wrote for it, and its own file (rtl/NAME.sv) is left out, so that the
# instance keeps no parameters, which the checker refuses.
# $(1): folder prefix of the RTL, $(2): parameters, $(3): netlist, $(4): script
define mutant_gates
	@mkdir -p $(@D)
	@{ echo "read_liberty -lib $(MUTANT_LIBS)"; \
	   $(if $(MUTANT_BOXES),echo "read_verilog -lib $(MUTANT_DIR)/in/ref.v.boxes";) \
	   echo "read_slang --ignore-assertions --top $(MUTANT_TOP) $(2) $(MUTANT_SHARED) $(addprefix $(1),$(filter-out $(addprefix rtl/,$(addsuffix .sv,$(MUTANT_BOXES))),$(MUTANT_RTL))) $(MUTANT_HARNESS)"; \
	   echo "hierarchy -top $(MUTANT_TOP)"; \
	   echo "proc"; \
	   echo "opt_dff -nodffe -nosdff"; \
	   echo "flatten"; \
	   echo "memory -nomap"; \
	   echo "memory_map"; \
	   echo "opt_clean"; \
	   echo "techmap"; \
	   echo "opt_clean"; \
	   echo "setundef -zero"; \
	   echo "write_verilog -noattr -noexpr $(3)"; } > $(4)
	@yosys -q -s $(4) > $(4:.ys=.log) 2>&1 \
	  || { tail -20 $(4:.ys=.log); exit 1; }
endef

$(MUTANT_DIR)/in/mutant.v: $(MUTANT_DIR)/rtl/patched $(MUTANT_HARNESS) $(if $(MUTANT_BOXES),$(MUTANT_DIR)/in/ref.v) tools/mutant_equiv.mk tests/mutants/mutants.mk
	$(call mutant_gates,$(MUTANT_DIR)/,$(MUTANT_SETTINGS),$@,$(MUTANT_DIR)/mutant.ys)

# reference in the mutant's own gates
$(MUTANT_DIR)/in/ref_gates.v: $(MUTANT_FILES) $(MUTANT_HARNESS) $(if $(MUTANT_BOXES),$(MUTANT_DIR)/in/ref.v) tools/mutant_equiv.mk tests/mutants/mutants.mk
	$(call mutant_gates,$(MUTANT_SOURCE)/,,$@,$(MUTANT_DIR)/ref_gates.ys)

# ---------------------------------------------------------------- proof
# Registers are free and both designs start from a reset of both domains,
# held for 12 core cycles. Resets later in the run are free inputs.
# MUTANT_UNSET=chosen_after_reset lets the checker choose the power-up
# values of registers that no reset sets. A pass under it says less, and
# its verdict line names it.
$(MUTANT_DIR)/job.yaml: $(MUTANT_DIR)/in/ref.v $(MUTANT_DIR)/$(MUTANT_GOLDEN) $(MUTANT_DIR)/in/mutant.v tools/mutant_equiv.mk tests/mutants/mutants.mk
	@rm -rf $(MUTANT_DIR)/out && mkdir -p $(MUTANT_DIR)/out
	@{ echo "input_paths:"; \
	   echo "  - ['$(MUTANT_GOLDEN)', 'in/ref.v.boxes']"; \
	   echo "  - ['in/mutant.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(MUTANT_TOP)'"; \
	   echo "verilog_design2_top: '$(MUTANT_TOP)'"; \
	   echo "liberty_files: [$(subst $(mutant_space),$(mutant_comma) ,$(strip $(foreach lib,$(MUTANT_LIBS),'$(lib)')))]"; \
	   echo "mode: reset"; \
	   echo "reset: {$(MUTANT_RESET)}"; \
	   echo "reset_cycles: 12"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: $(if $(filter gates,$(MUTANT_REFERENCE)),false,true)"; \
	   echo "fine_cells: both"; \
	   echo "clock: [$(MUTANT_CLOCKS)]"; \
	   echo "control_rule: off"; \
	   echo "crossings: best_effort"; \
	   echo "constants: {$(MUTANT_CONSTANTS_$(MUTANT))}"; \
	   echo "threads: $(MUTANT_THREADS)"; \
	   echo "budget_wall_s: $(MUTANT_BUDGET)"; \
	   $(if $(MUTANT_UNSET),echo "unset_registers: $(MUTANT_UNSET)";) \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > $@

# Only exit 0 passes: 1 is a difference and 2 no answer.
$(MUTANT_DIR)/passed: $(MUTANT_DIR)/job.yaml
	@echo "equivalence of mutant $(MUTANT) in $(MUTANT_TOP)"
	@rm -f $@
	@cd $(MUTANT_REAL) && $(EQUIV) --config job.yaml > out/run.log 2>&1 \
	  || { grep -v 'search is at work' out/run.log | tail -8; exit 1; }
	@grep -v 'search is at work' $(MUTANT_DIR)/out/run.log | tail -3
	@touch $@

# Here only exit 1 passes: no answer is no difference either.
$(MUTANT_DIR)/differs: $(MUTANT_DIR)/job.yaml
	@echo "difference of $(MUTANT) in $(MUTANT_TOP)"
	@rm -f $@
	@cd $(MUTANT_REAL) && { $(EQUIV) --config job.yaml > out/run.log 2>&1; echo $$? > out/exit; }
	@grep -v 'search is at work' $(MUTANT_DIR)/out/run.log | tail -3
	@test "$$(cat $(MUTANT_DIR)/out/exit)" = 1 \
	  || { echo "checker exit $$(cat $(MUTANT_DIR)/out/exit), not a difference"; exit 1; }
	@touch $@

mutant-equiv: $(MUTANT_DIR)/passed

mutant-differs: $(MUTANT_DIR)/differs
