// ============================================================
// koto_bench_pkg.sv
// Testbench data, slab image and lane expectations
// ============================================================

package koto_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POOL_SIZE   = 1024;
  localparam int SLAB_BLOCKS = 4096;
  localparam int FILL_BEATS  = 2048;
  localparam int LANES       = 4;
  localparam int CASE_BEATS  = 512;
  localparam int NO_ENTRY    = -1;

  // Model data from tests/cases
  logic [127:0] pool_block     [POOL_SIZE];
  logic [259:0] pool_sample    [POOL_SIZE];
  logic [9:0]   map_a          [SLAB_BLOCKS];
  logic [9:0]   map_b          [SLAB_BLOCKS];
  logic [9:0]   map_case       [SLAB_BLOCKS];
  logic [131:0] case_stream    [CASE_BEATS];
  logic [15:0]  case_malformed [2 * LANES];
  logic [11:0]  case_coverage  [2];

  // Slab image: the pool entry last written to each block, and the one it
  // replaced while a lane may still read either
  int slab_entry [SLAB_BLOCKS];
  int slab_older [SLAB_BLOCKS];

  // Decoders a lane, from the ID register
  int decoders = 8;

  // Sweep that each receiver arms next
  int sweep_range_log2  [LANES];
  int sweep_first_block [LANES];
  int sweep_block_count [LANES];
  int sweep_case_offset [LANES];
  int arm_count         [LANES];

  // Receiver controls
  int     stop_count     [LANES];
  real    stop_deadline  [LANES];
  bit     hold_credits   [LANES];
  bit     pregrant       [LANES];
  int     init_credits   [LANES];
  int     return_delay   [LANES];

  // Receiver results
  int     rx_sweep       [LANES];
  int     rx_bursts      [LANES];
  int     rx_total       [LANES];
  bit     rx_done        [LANES];
  bit     rx_in_burst    [LANES];
  int     rx_beat        [LANES];
  int     rx_outstanding [LANES];
  int     rx_started     [LANES];
  int     rx_beats       [LANES];
  int     rx_old_blocks  [LANES];
  int     rx_new_blocks  [LANES];
  real    rx_first_ns    [LANES];
  real    rx_last_ns     [LANES];

  int  error_count;
  bit  verbose;
  real core_period_ns = 0.70922;

  // Failures
  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 40) begin
      $display("BENCH FAIL");
      $error("too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void clear_slab();
    for (int address = 0; address < SLAB_BLOCKS; address++) begin
      slab_entry[address] = NO_ENTRY;
      slab_older[address] = NO_ENTRY;
    end
  endfunction

  function automatic int map_entry(int map_select, int address);
    case (map_select)
      0:       return int'(map_a[address]);
      1:       return int'(map_b[address]);
      default: return int'(map_case[address]);
    endcase
  endfunction

  // Geometry
  function automatic int clamp_log2(int range_log2);
    if (range_log2 < 2)
      return 2;
    if (range_log2 > 9)
      return 9;
    return range_log2;
  endfunction

  function automatic int range_blocks(int range_log2);
    return 1 << clamp_log2(range_log2);
  endfunction

  function automatic int chirps(int range_log2);
    return SLAB_BLOCKS / range_blocks(range_log2);
  endfunction

  function automatic int sweep_bursts(int range_log2, int block_count);
    return block_count * chirps(range_log2) / 4;
  endfunction

  // Skewed bank pair of a block address
  function automatic int bank_pair(int address);
    return (address ^ (address >> 4) ^ (address >> 8)) & 15;
  endfunction

  function automatic bit in_sweep(int address, int range_log2, int first_block, int block_count);
    int count = range_blocks(range_log2);
    int range_block = address % count;
    int step = (range_block - (first_block % count) + count) % count;
    return block_count >= count || step < block_count;
  endfunction

  // Corner-turn order of the interface's stream section
  function automatic void beat_layout(
    input  int range_log2,
    input  int first_block,
    input  int burst,
    input  int beat,
    output int range_sample,
    output int first_address,
    output int address_step,
    output logic [1:0] frame
  );
    int per_range_block = chirps(range_log2) / 4;
    int range_block = (first_block + burst / per_range_block) % range_blocks(range_log2);
    int place = burst % per_range_block;
    int first_chirp;
    int tile;
    int half;
    if (decoders == 8) begin
      first_chirp = (place / 2) * 8;
      tile = place % 2;
      range_sample = 4 * tile + beat / 2;
      half = beat % 2;
    end else begin
      first_chirp = place * 4;
      tile = 0;
      range_sample = beat;
      half = 0;
    end
    address_step = range_blocks(range_log2);
    first_address = (first_chirp + 4 * half) * address_step + range_block;
    frame[0] = (beat == 0);
    frame[1] = (beat == 0) && (place == 0);
  endfunction

  // Malformed blocks that a sweep decodes, each block once
  function automatic int sweep_malformed(int range_log2, int first_block, int block_count);
    int count = range_blocks(range_log2);
    int malformed = 0;
    for (int step = 0; step < block_count && step < count; step++)
      for (int chirp = 0; chirp < chirps(range_log2); chirp++)
        malformed += int'(pool_sample[slab_entry[chirp * count + (first_block + step) % count]][256]);
    return malformed;
  endfunction

  function automatic logic [31:0] entry_sample(int entry, int range_sample);
    return pool_sample[entry][32 * range_sample +: 32];
  endfunction

  function automatic bit entry_malformed(int entry);
    return pool_sample[entry][256];
  endfunction

endpackage
