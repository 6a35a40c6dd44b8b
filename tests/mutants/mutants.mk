# ============================================================================
# mutants.mk   Scope of each mutant's equivalence proof
# ============================================================================

# Each patch holds one mutant of the sign-off's draw as an edit of the RTL.
# The proof compares the module named here, with and without the patch,
# from a reset of both domains. A module whose ports cannot tell the
# mutant apart proves it for the whole block.

# Top mutant 16: only the status receiver reads the synchronizer.
MUTANT_TOP_top16       := dcv_top_regs
MUTANT_CONSTANTS_top16 :=

# Top mutant 24: after a reset of two edges the partition's halo data
# output can differ while its valid is low, so the proof takes the whole top.
MUTANT_TOP_top24       := dcv_top
MUTANT_CONSTANTS_top24 := scan_en: 0

# Top mutant 25 is not equivalent: the first status transfer after a ring
# reset is taken one edge after the synchronizer fills.
MUTANT_TOP_top25       := dcv_top_regs
MUTANT_CONSTANTS_top25 :=

# Top mutant 24 in the partition alone: the patch's parameter is cleared in
# the partition itself, and its macros are compared at their pins.
MUTANT_TOP_top24_part        := dcv_part
MUTANT_PATCH_top24_part      := top24
MUTANT_PARAMETERS_top24_part := SEND_HIGH_RESET=0
MUTANT_CONSTANTS_top24_part  := scan_en: 0

# Top mutant 24 in the partition as the block drives it: the core reset
# comes through the top's synchronizer and halo data counts only with its
# valid. top24_part.patch clears the flag's reset in every partition.
MUTANT_TOP_top24_links       := dcv_part_links
MUTANT_PATCH_top24_links     := top24_part
MUTANT_HARNESS_top24_links   := tests/mutants/dcv_part_links.sv
MUTANT_CONSTANTS_top24_links := scan_en: 0
