# ============================================================================
# handoff.mk   Hand-off views, bus plan and pin orders
# ============================================================================

HANDOFF := build/handoff

# Release 1.4 hands off the ECO 1 partition (flow/eco1.mk) and the ECO 2
# top (flow/eco2.mk).
HANDOFF_PART     := build/dcv_part_eco1
HANDOFF_TOP      := build/dcv_top_eco2
HANDOFF_CHECKS   := build/checks-eco2

.PHONY: bus-plan pin-order doc-images handoff

# ---------------------------------------------------------------- documents
# Both read the handed-off layouts. The bus plan also reads the bus queries
# of the flat timing of make checks-eco2, which must be newer than the top's
# layout.
bus-plan:
	python3 -B flow/bus_plan.py --def $(HANDOFF_TOP)/final.def \
	  --bus-timing $(HANDOFF_CHECKS)/flat/func_SS.buses.txt $(HANDOFF_CHECKS)/flat/func_FF.buses.txt

pin-order:
	python3 -B flow/pin_order.py --part-def $(HANDOFF_PART)/final.def --top-def $(HANDOFF_TOP)/final.def

# The layout pictures in doc/images, drawn from each level's routed layout.
doc-images:
	$(ECO1_FLOW) doc-image
	$(ECO2_FLOW) doc-image

# ---------------------------------------------------------------- views
# Each entry is the file and its name in the hand-off folder. The SDC of
# each level and mode is its standalone form, which sources nothing.
HANDOFF_VIEWS := \
  $(HANDOFF_TOP)/final.gds:dcv_top.gds \
  $(HANDOFF_PART)/final.gds:dcv_part.gds \
  $(HANDOFF_PART)/dcv_part.lef:dcv_part.lef \
  $(HANDOFF_PART)/dcv_part_slow.lib:dcv_part_slow.lib \
  $(HANDOFF_PART)/dcv_part_typical.lib:dcv_part_typical.lib \
  $(HANDOFF_PART)/dcv_part_fast.lib:dcv_part_fast.lib \
  $(HANDOFF_TOP)/6_final.v:dcv_top.v \
  $(HANDOFF_PART)/6_final.v:dcv_part.v \
  $(HANDOFF_TOP)/6_final.spef:dcv_top.spef \
  $(HANDOFF_PART)/6_final.spef:dcv_part.spef \
  $(foreach mode,dcv_part.func dcv_part.shift,$(HANDOFF_PART)/standalone/$(mode).sdc:$(mode).sdc) \
  $(foreach mode,dcv_top.func dcv_top.shift,$(HANDOFF_TOP)/standalone/$(mode).sdc:$(mode).sdc) \
  doc/bus_plan.rst:bus_plan.rst \
  doc/pin_order.rst:pin_order.rst

BUDGET_SOURCE     := signoff/dcv_part_eco1.toml
HANDOFF_NAMES      = $(foreach entry,$(HANDOFF_VIEWS),$(lastword $(subst :, ,$(entry)))) dcv_part.port_budgets.toml

# Each level's verdict from its last sign-off run, which make handoff does
# not repeat.
SIGNOFF_REPORTS := dcv_part=build/signoff/dcv_part_eco1/report.json dcv_top=build/signoff/dcv_top_eco2/report.json

# The ASAP7 platform has one extraction rule set (rcx_patterns.rules), so
# one SPEF of each level serves every corner.
HANDOFF_SPEF := dcv_part.spef dcv_top.spef
SPEF_CORNERS := slow, typical and fast alike (the platform has one extraction rule set, rcx_patterns.rules)

# The documents must name the routed layouts that are handed off, with the
# checksums that those files have now.
HANDOFF_SOURCES := doc/bus_plan.rst:$(HANDOFF_TOP)/final.def \
                   doc/pin_order.rst:$(HANDOFF_TOP)/final.def \
                   doc/pin_order.rst:$(HANDOFF_PART)/final.def

# Every view is built as make signoff builds it, short of sign-off itself.
handoff: part-eco1 part-eco1-sdc top-eco2 top-eco2-sdc
	@missing=""; \
	for entry in $(HANDOFF_VIEWS); do \
	  file=$${entry%%:*}; [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	for entry in $(SIGNOFF_REPORTS); do \
	  report=$${entry#*=}; [ -s $$report ] || missing="$$missing $$report"; \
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
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for entry in $(HANDOFF_VIEWS); do cp $${entry%%:*} $(HANDOFF)/$${entry#*:}; done
	@{ echo "# dcv_part port budgets, the [[timing.port]] tables of $(BUDGET_SOURCE)"; echo; \
	  awk '/^\[/ { keep = ($$0 == "[[timing.port]]") } /^# -/ { keep = 0 } keep' $(BUDGET_SOURCE); \
	} > $(HANDOFF)/dcv_part.port_budgets.toml
	@python3 -B flow/handoff_manifest.py $(HANDOFF) $(foreach entry,$(SIGNOFF_REPORTS),--signoff $(entry)) \
	  $(foreach name,$(HANDOFF_SPEF),--corners $(name)) --corner-text '$(SPEF_CORNERS)'
	@python3 -B flow/handoff_check.py $(HANDOFF) $(HANDOFF_NAMES) > build/handoff_check.txt 2>&1; \
	  code=$$?; cat build/handoff_check.txt; [ $$code -eq 0 ]
	@echo "hand-off views in $(HANDOFF):"
	@cat $(HANDOFF)/MANIFEST
