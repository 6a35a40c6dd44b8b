# ============================================================================
# top.mk   Unit bench of dcv_top with stand-in partitions
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

UNIT_TOP_BUILD ?= build/unit-top
UNIT_TOP_SEED  ?= 1

.PHONY: unit-top
unit-top:
	mkdir -p $(UNIT_TOP_BUILD)
	$(SIM) -f tests/unit/top/top.f --top tb_top --timescale 1ps/1ps \
	  --seed $(UNIT_TOP_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(UNIT_TOP_BUILD)/cache > $(UNIT_TOP_BUILD)/sim.log 2>&1 \
	  || { tail -n 40 $(UNIT_TOP_BUILD)/sim.log; exit 1; }
	grep FIGURE $(UNIT_TOP_BUILD)/sim.log
	grep -q "PASS unit-top" $(UNIT_TOP_BUILD)/sim.log
