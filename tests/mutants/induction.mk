# ============================================================================
# induction.mk   Mutant scopes proved by k-induction on a miter
# ============================================================================

# The two gate netlists of a scope with MUTANT_REFERENCE := gates are joined
# in a miter that asserts every port and every register equal, except the
# registers that MUTANT_APART names, and SymbiYosys proves it by induction.
# Boxes become ports, so both designs read the same box outputs and have to
# give the boxes the same inputs. Every register starts at 0 in both, and
# clk and ring_clk tick freely, with no reset assumed.

INDUCTION_DIR   := $(MUTANT_DIR)/induction
INDUCTION_DEPTH ?= 6
INDUCTION_APART := $(MUTANT_APART_$(MUTANT))

.PHONY: mutant-induction mutant-induction-differs

# ---------------------------------------------------------------- miter
$(INDUCTION_DIR)/miter.il: $(MUTANT_DIR)/in/ref_gates.v $(MUTANT_DIR)/in/mutant.v tb/dcv_icg_model.sv \
                           tests/mutants/induction.mk tests/mutants/mutants.mk
	@mkdir -p $(@D)
	@{ echo "read_verilog -sv tb/dcv_icg_model.sv"; \
	   $(if $(MUTANT_BOXES),echo "read_verilog -lib $(MUTANT_DIR)/in/ref.v.boxes";) \
	   echo "read_verilog -icells $(MUTANT_DIR)/in/ref_gates.v"; \
	   echo "rename $(MUTANT_TOP) gold"; \
	   echo "read_verilog -icells $(MUTANT_DIR)/in/mutant.v"; \
	   echo "rename $(MUTANT_TOP) gate"; \
	   echo "hierarchy -check"; \
	   echo "proc"; \
	   $(if $(MUTANT_BOXES),echo "expose -evert $(foreach box,$(MUTANT_BOXES),gold/t:$(box) gate/t:$(box))";) \
	   echo "flatten"; \
	   echo "select -set registers gold/w:* gate/w:*"; \
	   $(if $(INDUCTION_APART),echo "select -set apart $(foreach name,$(INDUCTION_APART),gold/w:$(name) gate/w:$(name))";) \
	   echo "expose -dff @registers$(if $(INDUCTION_APART), @apart %d)"; \
	   echo "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter"; \
	   echo "hierarchy -top miter"; \
	   echo "setundef -zero -init"; \
	   echo "write_rtlil $@"; } > $(INDUCTION_DIR)/miter.ys
	@yosys -q -s $(INDUCTION_DIR)/miter.ys > $(INDUCTION_DIR)/miter.log 2>&1 \
	  || { tail -20 $(INDUCTION_DIR)/miter.log; exit 1; }

$(INDUCTION_DIR)/proof.sby: $(INDUCTION_DIR)/miter.il
	@{ echo "[options]"; \
	   echo "mode prove"; \
	   echo "depth $(INDUCTION_DEPTH)"; \
	   echo "multiclock on"; \
	   echo ""; \
	   echo "[engines]"; \
	   echo "smtbmc yices"; \
	   echo ""; \
	   echo "[script]"; \
	   echo "read_rtlil miter.il"; \
	   echo "prep -top miter"; \
	   echo ""; \
	   echo "[files]"; \
	   echo "miter.il"; } > $@

# ---------------------------------------------------------------- proof
# Only PASS passes. A failed base case or induction step, and a run that
# ends in error or unknown, fail.
$(INDUCTION_DIR)/passed: $(INDUCTION_DIR)/proof.sby
	@echo "induction of $(MUTANT) in $(MUTANT_TOP)"
	@rm -rf $@ $(INDUCTION_DIR)/proof
	@(cd $(INDUCTION_DIR) && sby -f proof.sby > proof.log 2>&1); \
	  grep -E 'summary|DONE' $(INDUCTION_DIR)/proof.log | cut -d' ' -f3- | tail -4; \
	  grep -q 'DONE (PASS, rc=0)' $(INDUCTION_DIR)/proof.log
	@touch $@

# Here only a counterexample passes.
$(INDUCTION_DIR)/differs: $(INDUCTION_DIR)/proof.sby
	@echo "counterexample of $(MUTANT) in $(MUTANT_TOP)"
	@rm -rf $@ $(INDUCTION_DIR)/proof
	@(cd $(INDUCTION_DIR) && sby -f proof.sby > proof.log 2>&1); \
	  grep -E 'summary|DONE' $(INDUCTION_DIR)/proof.log | cut -d' ' -f3- | tail -4; \
	  grep -q 'DONE (FAIL, rc=2)' $(INDUCTION_DIR)/proof.log
	@touch $@

mutant-induction: $(INDUCTION_DIR)/passed

mutant-induction-differs: $(INDUCTION_DIR)/differs
