# ============================================================================
# Makefile   Itaipu-DCV deconvolver: tests, flow and hand-off views
# ============================================================================

.DEFAULT_GOAL := test

include tools/tools.mk
include tools/mutant_equiv.mk
include tests/mutants/induction.mk
include checks/checks.mk
include tb/bench.mk
include tests/unit/datapath/datapath.mk
include tests/unit/part/part.mk
include tests/unit/top/top.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco2.mk

.PHONY: test unit
test:
	python3 -m pytest -q tests

# Unit benches of the datapath, the partition and the top's units.
unit: unit-datapath unit-part unit-top

# ---------------------------------------------------------------- flow
# Each level's stages run in build/<level>/; see flow/flow.mk.
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: part-synth part-floorplan part-gpl part-place part-equiv part-abstract
.PHONY: part-cts part-route part-final part-gds part-views part-sdc
.PHONY: top-synth top-floorplan top-gpl top-place top-equiv
.PHONY: top-cts top-route top-final top-gds top-sdc

part-synth:
	$(FLOW) LEVEL=dcv_part synth

part-floorplan:
	$(FLOW) LEVEL=dcv_part pdn

part-gpl:
	$(FLOW) LEVEL=dcv_part gpl

part-place:
	$(FLOW) LEVEL=dcv_part place

part-equiv: part-gpl
	$(FLOW) LEVEL=dcv_part equiv

part-abstract: part-place
	$(FLOW) LEVEL=dcv_part abstract

part-cts:
	$(FLOW) LEVEL=dcv_part cts

part-route:
	$(FLOW) LEVEL=dcv_part route

part-final:
	$(FLOW) LEVEL=dcv_part final

part-gds:
	$(FLOW) LEVEL=dcv_part gds

part-views:
	$(FLOW) LEVEL=dcv_part views

part-sdc:
	$(FLOW) LEVEL=dcv_part sdc

top-synth: part-abstract
	$(FLOW) LEVEL=dcv_top synth

top-floorplan: part-abstract
	$(FLOW) LEVEL=dcv_top pdn

top-gpl: part-abstract
	$(FLOW) LEVEL=dcv_top gpl

top-place: part-abstract
	$(FLOW) LEVEL=dcv_top place

top-equiv: top-gpl
	$(FLOW) LEVEL=dcv_top equiv

top-cts: part-views
	$(FLOW) LEVEL=dcv_top cts

top-route: part-views
	$(FLOW) LEVEL=dcv_top route

top-final: part-views
	$(FLOW) LEVEL=dcv_top final

top-gds: part-views part-gds
	$(FLOW) LEVEL=dcv_top gds

top-sdc: part-views
	$(FLOW) LEVEL=dcv_top sdc

# ---------------------------------------------------------------- sign-off
# Release 1.4 is release 1.2 with ECO 1 in the partition (flow/eco1.mk) and
# ECO 2 in the top (flow/eco2.mk). From a clean checkout make signoff
# rebuilds the frozen levels, applies both ECOs, runs the sign-off command
# on the ECO 1 partition and the ECO 2 top, and the project's own checks on
# their layouts. Outside CI.
SIGNOFF_CORES ?= 4

.PHONY: signoff signoff-part-eco1 signoff-top-eco2 signoff-top-eco1 signoff-frozen signoff-part signoff-top release

# The frozen partition is built alone first, so that the ECO partition's
# sign-off and the frozen top's flow can then run side by side without
# sharing a stage. The top's sign-off then reads the partition's run,
# which is not repeated.
signoff:
	$(MAKE) --no-print-directory part-final part-gds part-views eco2-src
	$(MAKE) --no-print-directory -j 2 signoff-part-eco1 top-final
	$(MAKE) --no-print-directory top-eco2
	signoff run signoff/dcv_top_eco2.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory part-eco1-equiv top-eco2-equiv checks-eco2

signoff-part-eco1: part-eco1
	signoff run signoff/dcv_part_eco1.toml -j $(SIGNOFF_CORES)

signoff-top-eco2: signoff-part-eco1 top-eco2
	signoff run signoff/dcv_top_eco2.toml -j $(SIGNOFF_CORES)

# The top of release 1.3, judged as that release was.
signoff-top-eco1: signoff-part-eco1 top-eco1
	signoff run signoff/dcv_top_eco1.toml -j $(SIGNOFF_CORES)

# The frozen levels of release 1.2, judged as that release was.
signoff-frozen: signoff-part signoff-top

signoff-part: part-final part-gds part-views
	signoff run signoff/dcv_part.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-part top-final top-gds
	signoff run signoff/dcv_top.toml -j $(SIGNOFF_CORES)

# The release bars on the same layouts, each level in a folder of its own
# so that the top's level check still reads the partition's sign-off.
release: signoff
	signoff run signoff/dcv_part_eco1.toml --release -j $(SIGNOFF_CORES) --out build/signoff-release/dcv_part_eco1
	signoff run signoff/dcv_top_eco2.toml --release -j $(SIGNOFF_CORES) --out build/signoff-release/dcv_top_eco2
