// ============================================================================
// top_bench_pkg.sv   Shared records and patterns of the top bench
// ============================================================================

package top_bench_pkg;

  import dcv_pkg::*;

  // ---------------------------------------------------------------- records of the stand-ins
  int unsigned standin_errors;
  int unsigned pixel_capture_cycle [PARTITIONS][PIXEL_BEATS];
  int unsigned kernel_capture_cycle [PARTITIONS][KERNEL_BEATS];
  logic [95:0] kernel_kept [PARTITIONS];
  int unsigned kept_count [PARTITIONS];
  logic [63:0] kept_sum [PARTITIONS];
  int unsigned load_beats_seen [PARTITIONS];
  int unsigned command_cycle [PARTITIONS][$];
  logic [6:0]  command_code [PARTITIONS][$];
  int unsigned halo_beats_received;
  int unsigned halo_latency_min = 32'hFFFF_FFFF;
  int unsigned halo_latency_max;

  // ---------------------------------------------------------------- load filter
  function automatic bit keeps_beat(int part, int row, int word);
    int frame_row;
    int frame_word;
    frame_row  = row - CORE_SIZE * (part / 2) + HALO;
    frame_word = word - 8 * (part % 2) + 1;
    return (frame_row >= 0) && (frame_row < FRAME_ROWS) && (frame_word >= 0) && (frame_word < ROW_WORDS);
  endfunction

  function automatic logic [63:0] mix(logic [63:0] sum, int index, logic [95:0] data);
    return (sum * 64'h9E37_79B9_7F4A_7C15) ^ data[63:0] ^ {data[95:64], 20'd0, 12'(index)};
  endfunction

  // ---------------------------------------------------------------- unload words
  // Partition, word index and a pattern, with the launch cycle in the low bits
  function automatic logic [127:0] unload_word(int part, int index, int unsigned stamp);
    logic [71:0] pattern;
    pattern = {24'(index * 40503), 24'(part * 7919 + index), 24'(index ^ 24'h5A5A5A)};
    return {8'(part), 16'(index), pattern, stamp};
  endfunction

  function automatic int egress_partition(int beat);
    return 2 * ((beat / 16) / CORE_SIZE) + (beat % 16) / 8;
  endfunction

  function automatic int egress_index(int beat);
    return ((beat / 16) % CORE_SIZE) * 8 + (beat % 8);
  endfunction

  // ---------------------------------------------------------------- halo roles
  // Link 1 is north and link 2 south, 0 none
  function automatic int halo_beats(logic [3:0] op);
    case (op)
      OP_HALO_NORTH:  return 16 * HALO;
      OP_HALO_SOUTH:  return 16 * HALO;
      OP_HALO_ACROSS: return 2 * CORE_SIZE;
      OP_HALO_DIAG_N: return 2 * HALO;
      OP_HALO_DIAG_S: return 2 * HALO;
      default:        return 0;
    endcase
  endfunction

  function automatic int send_link(logic [3:0] op, int part);
    case (op)
      OP_HALO_NORTH:  return (part / 2 < 3) ? 1 : 0;
      OP_HALO_SOUTH:  return (part / 2 > 0) ? 2 : 0;
      OP_HALO_ACROSS: return 2;
      OP_HALO_DIAG_N: return (part / 2 < 3) ? 1 : 0;
      OP_HALO_DIAG_S: return (part / 2 > 0) ? 2 : 0;
      default:        return 0;
    endcase
  endfunction

  function automatic int receive_link(logic [3:0] op, int part);
    case (op)
      OP_HALO_NORTH:  return (part / 2 > 0) ? 2 : 0;
      OP_HALO_SOUTH:  return (part / 2 < 3) ? 1 : 0;
      OP_HALO_ACROSS: return 2;
      OP_HALO_DIAG_N: return (part / 2 > 0) ? 2 : 0;
      OP_HALO_DIAG_S: return (part / 2 < 3) ? 1 : 0;
      default:        return 0;
    endcase
  endfunction

  function automatic int halo_sender(logic [3:0] op, int part);
    case (op)
      OP_HALO_NORTH:  return part - 2;
      OP_HALO_SOUTH:  return part + 2;
      OP_HALO_ACROSS: return part ^ 1;
      OP_HALO_DIAG_N: return (part - 2) ^ 1;
      OP_HALO_DIAG_S: return (part + 2) ^ 1;
      default:        return -1;
    endcase
  endfunction

endpackage
