# ============================================================================
# handoff.mk   Hand-off views, bus plan and pin orders
# ============================================================================

HANDOFF := build/handoff

.PHONY: bus-plan pin-order doc-images handoff

# ---------------------------------------------------------------- documents
# Both read the latest layouts: each level's final.def, else its latest stage.
# The bus plan also reads the bus queries of make check-flat-timing, which
# must be newer than the top's layout.
bus-plan:
	python3 -B flow/bus_plan.py

pin-order:
	python3 -B flow/pin_order.py

# The layout pictures in doc/images, drawn from each level's routed layout.
doc-images:
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=dcv_part doc-image
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=dcv_top doc-image

# ---------------------------------------------------------------- views
# Each entry is the file and its name in the hand-off folder.
HANDOFF_VIEWS := \
  build/dcv_top/final.gds:dcv_top.gds \
  build/dcv_part/final.gds:dcv_part.gds \
  build/dcv_part/dcv_part.lef:dcv_part.lef \
  build/dcv_part/dcv_part_slow.lib:dcv_part_slow.lib \
  build/dcv_part/dcv_part_typical.lib:dcv_part_typical.lib \
  build/dcv_part/dcv_part_fast.lib:dcv_part_fast.lib \
  build/dcv_top/6_final.v:dcv_top.v \
  build/dcv_part/6_final.v:dcv_part.v \
  build/dcv_top/6_final.spef:dcv_top.spef \
  build/dcv_part/6_final.spef:dcv_part.spef \
  $(foreach sdc,$(sort $(wildcard constraints/dcv_*.sdc)),$(sdc):$(notdir $(sdc))) \
  doc/bus_plan.rst:bus_plan.rst \
  doc/pin_order.rst:pin_order.rst

HANDOFF_SDC_MODES := dcv_top.func dcv_top.shift dcv_part.func dcv_part.shift
BUDGET_SOURCE     := signoff/dcv_part.toml

# The documents must name the routed layouts that are handed off, with the
# checksums that those files have now.
HANDOFF_SOURCES := doc/bus_plan.rst:build/dcv_top/final.def \
                   doc/pin_order.rst:build/dcv_top/final.def \
                   doc/pin_order.rst:build/dcv_part/final.def

# Instances of the partition's cell at the top cell of a GDS.
GDS_INSTANCES = python3 -c 'import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[2]); \
  print(-1 if top is None else sum(inst.cell_inst.size() for inst in top.each_inst() \
  if inst.cell.name == sys.argv[3]))'

handoff:
	@missing=""; \
	for entry in $(HANDOFF_VIEWS); do \
	  file=$${entry%%:*}; [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	for mode in $(HANDOFF_SDC_MODES); do \
	  [ -s constraints/$$mode.sdc ] || missing="$$missing constraints/$$mode.sdc"; \
	done; \
	grep -q '^\[\[timing\.port\]\]' $(BUDGET_SOURCE) 2>/dev/null || missing="$$missing $(BUDGET_SOURCE)[[timing.port]]"; \
	if [ -n "$$missing" ]; then \
	  echo "hand-off incomplete, missing:"; for file in $$missing; do echo "  $$file"; done; exit 1; \
	fi
	@stale=""; \
	for entry in $(HANDOFF_SOURCES); do \
	  document=$${entry%%:*}; layout=$${entry#*:}; \
	  [ -s $$layout ] || { stale="$$stale $$document($$layout missing)"; continue; }; \
	  digest=$$(sha256sum $$layout | cut -d' ' -f1); \
	  grep -q "^\.\. source $$layout sha256 $$digest$$" $$document || stale="$$stale $$document($$layout)"; \
	done; \
	if [ -n "$$stale" ]; then \
	  echo "documents not made from the routed layouts, run make bus-plan pin-order:"; \
	  for item in $$stale; do echo "  $$item"; done; exit 1; \
	fi
	@grep -q "^The slack figures come from the flat timing" doc/bus_plan.rst || \
	  { echo "doc/bus_plan.rst takes its slack from no flat timing run, run make check-flat-timing bus-plan"; exit 1; }
	@count=$$($(GDS_INSTANCES) build/dcv_top/final.gds dcv_top dcv_part) || exit 1; \
	if [ "$$count" != 8 ]; then \
	  echo "build/dcv_top/final.gds holds $$count partition instances in dcv_top, not 8"; exit 1; \
	fi
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for entry in $(HANDOFF_VIEWS); do cp $${entry%%:*} $(HANDOFF)/$${entry#*:}; done
	@{ echo "# dcv_part port budgets, the [[timing.port]] tables of $(BUDGET_SOURCE)"; echo; \
	  awk '/^\[/ { keep = ($$0 == "[[timing.port]]") } /^# -/ { keep = 0 } keep' $(BUDGET_SOURCE); \
	} > $(HANDOFF)/dcv_part.port_budgets.toml
	@cd $(HANDOFF) && for file in $$(ls | grep -v '^MANIFEST$$' | sort); do \
	  printf '%s  %12d  %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	done > MANIFEST
	@echo "hand-off views in $(HANDOFF):"
	@cat $(HANDOFF)/MANIFEST
