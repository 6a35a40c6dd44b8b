# ============================================================================
# part.mk   Partition testbench: eight partitions, full tile, resets
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

PART_TESTS := tests/unit/part
PART_BUILD := build/unit-part
PART_FILES := $(PART_TESTS)/part.f
PART_RTL   := $(shell grep -v '^//' $(PART_FILES))

# Each run is CASE.TEST.ITERATIONS.JUNCTION: a tile case from the reference
# model, the bench's test, the iterations that its expected egress holds, and
# the halo cycles from a tx register to the neighbour's rx register. A
# junction of 4 cycles makes every received word complete on a write cycle.
PART_RUNS := random.tile.2.3 edges.tile.3.4 random.reset.1.3

PART_WORDS = $(subst ., ,$*)
PART_CASE  = $(word 1,$(PART_WORDS))
PART_TEST  = $(word 2,$(PART_WORDS))
PART_ITER  = $(word 3,$(PART_WORDS))
PART_HOPS  = $(word 4,$(PART_WORDS))

.PHONY: unit-part unit-part-verilator
.PHONY: $(addprefix unit-part-,$(PART_RUNS)) $(addprefix unit-part-verilator-,$(PART_RUNS))

# ---------------------------------------------------------------- reference
$(PART_BUILD)/random/pixels.hex: $(PART_TESTS)/make_case.py model/dcv_model.py
	python3 $(PART_TESTS)/make_case.py --case random --seed 1 --iterations 2 --out $(PART_BUILD)/random

$(PART_BUILD)/edges/pixels.hex: $(PART_TESTS)/make_case.py model/dcv_model.py
	python3 $(PART_TESTS)/make_case.py --case edges --seed 7 --iterations 3 --out $(PART_BUILD)/edges

# ---------------------------------------------------------------- simulator
unit-part: $(addprefix unit-part-,$(PART_RUNS))

$(addprefix unit-part-,$(PART_RUNS)): unit-part-%: $(PART_BUILD)/random/pixels.hex $(PART_BUILD)/edges/pixels.hex
	$(SIM) --threads $(SIM_THREADS) --top tb_part -f $(PART_FILES) \
	  +case_dir=$(PART_BUILD)/$(PART_CASE) +test=$(PART_TEST) +iterations=$(PART_ITER) +junction=$(PART_HOPS) \
	  > $(PART_BUILD)/$*.log 2>&1 || (cat $(PART_BUILD)/$*.log; exit 1)
	grep -q '^PASS $(PART_TEST) ' $(PART_BUILD)/$*.log
	grep '^PASS ' $(PART_BUILD)/$*.log

# ---------------------------------------------------------------- Verilator
$(PART_BUILD)/verilator/Vtb_part: $(PART_RTL)
	mkdir -p $(PART_BUILD)/verilator
	verilator --binary --timing --assert -j 2 --Mdir $(PART_BUILD)/verilator --top-module tb_part \
	  -f $(PART_FILES) > $(PART_BUILD)/verilator.log 2>&1 || (cat $(PART_BUILD)/verilator.log; exit 1)

unit-part-verilator: $(addprefix unit-part-verilator-,$(PART_RUNS))

$(addprefix unit-part-verilator-,$(PART_RUNS)): unit-part-verilator-%: $(PART_BUILD)/verilator/Vtb_part \
  $(PART_BUILD)/random/pixels.hex $(PART_BUILD)/edges/pixels.hex
	$(PART_BUILD)/verilator/Vtb_part +case_dir=$(PART_BUILD)/$(PART_CASE) +test=$(PART_TEST) \
	  +iterations=$(PART_ITER) +junction=$(PART_HOPS) > $(PART_BUILD)/$*.verilator.log 2>&1 \
	  || (cat $(PART_BUILD)/$*.verilator.log; exit 1)
	grep -q '^PASS $(PART_TEST) ' $(PART_BUILD)/$*.verilator.log
	grep '^PASS ' $(PART_BUILD)/$*.verilator.log
