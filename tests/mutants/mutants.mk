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

# Top mutant 24, taken apart in three proofs whose references are written
# by the same gate script as the candidates, so that registers pair by
# name. In the block, partition 4 takes its core reset through the same
# synchronizer and sends its link data to the halo switch alone, so the
# three together cover the block. First, the controller behind the top's
# reset path, with the done flag, the send flags and the send data seen as
# its partition reads them.
MUTANT_TOP_top24_ctrl       := dcv_addr_ctrl_links
MUTANT_HARNESS_top24_ctrl   := tests/mutants/dcv_addr_ctrl_links.sv
MUTANT_REFERENCE_top24_ctrl := gates
MUTANT_CLOCKS_top24_ctrl    := clk
MUTANT_RESET_top24_ctrl     := rst_n: 0
MUTANT_CONSTANTS_top24_ctrl := scan_en: 0

# Second, the partition reads those four outputs only in that form: the
# partition with them masked against the partition as it is, with halo
# data compared under its valid. The controller and the units that do not
# touch the halo links are boxes, so the proof holds whatever they do. The
# link data registers differ while their valid is low, which the checker's
# search does not settle, so this scope is proved by make mutant-induction.
MUTANT_TOP_top24_reads       := dcv_part_links
MUTANT_APART_top24_reads     := u_part.halo_?_tx_data
MUTANT_PATCH_top24_reads     := part_reads
MUTANT_HARNESS_top24_reads   := tests/mutants/dcv_part_links.sv
MUTANT_BOXES_top24_reads     := dcv_addr_ctrl dcv_frame_buffer dcv_conv dcv_correlator dcv_divider dcv_ring_node dcv_part_regs
MUTANT_REFERENCE_top24_reads := gates
MUTANT_CONSTANTS_top24_reads := scan_en: 0

# Third, the halo switch, the only reader of the partitions' link data,
# takes no data while a link's valid is low.
MUTANT_TOP_top24_switch        := dcv_switch_links
MUTANT_PATCH_top24_switch      := none
MUTANT_PARAMETERS_top24_switch := MASK_IDLE=1
MUTANT_HARNESS_top24_switch    := tests/mutants/dcv_switch_links.sv
MUTANT_REFERENCE_top24_switch  := gates
MUTANT_CLOCKS_top24_switch     := clk
MUTANT_RESET_top24_switch      := rst_n: 0
MUTANT_CONSTANTS_top24_switch  := scan_en: 0

# Each of the three has a bad input: a reset of one edge at the controller
# and scan_en left free at the switch (make mutant-differs), and link data
# compared while its valid is low (make mutant-induction-differs).
MUTANT_TOP_top24_ctrl_direct                := dcv_addr_ctrl_links
MUTANT_PATCH_top24_ctrl_direct              := top24_ctrl
MUTANT_HARNESS_top24_ctrl_direct            := tests/mutants/dcv_addr_ctrl_links.sv
MUTANT_HARNESS_PARAMETERS_top24_ctrl_direct := RESET_SYNC=0
MUTANT_REFERENCE_top24_ctrl_direct          := gates
MUTANT_CLOCKS_top24_ctrl_direct             := clk
MUTANT_RESET_top24_ctrl_direct              := rst_n: 0
MUTANT_CONSTANTS_top24_ctrl_direct          := scan_en: 0

MUTANT_TOP_top24_reads_unmasked                := dcv_part_links
MUTANT_APART_top24_reads_unmasked              := $(MUTANT_APART_top24_reads)
MUTANT_PATCH_top24_reads_unmasked              := part_reads
MUTANT_HARNESS_top24_reads_unmasked            := tests/mutants/dcv_part_links.sv
MUTANT_HARNESS_PARAMETERS_top24_reads_unmasked := MASK_IDLE=0
MUTANT_BOXES_top24_reads_unmasked              := $(MUTANT_BOXES_top24_reads)
MUTANT_REFERENCE_top24_reads_unmasked          := gates
MUTANT_CONSTANTS_top24_reads_unmasked          := scan_en: 0

MUTANT_TOP_top24_switch_scan        := dcv_switch_links
MUTANT_PATCH_top24_switch_scan      := none
MUTANT_PARAMETERS_top24_switch_scan := MASK_IDLE=1
MUTANT_HARNESS_top24_switch_scan    := tests/mutants/dcv_switch_links.sv
MUTANT_REFERENCE_top24_switch_scan  := gates
MUTANT_CLOCKS_top24_switch_scan     := clk
MUTANT_RESET_top24_switch_scan      := rst_n: 0
MUTANT_CONSTANTS_top24_switch_scan  :=
