// ============================================================
// koto_fill_port.sv
// Fill input register and split into two pair writes
// ============================================================

module koto_fill_port (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_async_n,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [10:0]  fill_addr,
  input  logic [255:0] fill_data,
  output logic [15:0]  write_pair,
  output logic [15:0]  hit_pair,
  output logic [7:0]   write_row,
  output logic [127:0] write_data_even,
  output logic [127:0] write_data_odd
);

  logic         transfer;
  logic [3:0]   even_pair;
  logic         swap;
  logic [15:0]  beat_pair;
  logic [7:0]   beat_row;
  logic [255:0] beat_data;
  logic         beat_swap;
  logic [255:0] moved_data;
  logic         moved_swap;

  // The fill has priority at every pair, so the port is ready whenever the
  // core is out of reset. The asynchronous copy drops ready as soon as the
  // reset is asserted.
  assign fill_ready = rst_async_n & rst_sync_n;
  assign transfer   = fill_valid & fill_ready;

  // Pairs of the two blocks
  // Blocks 2f and 2f+1 differ only in address bit 0 and land on pairs
  // that differ only in bit 0.
  assign even_pair = {fill_addr[2:0], 1'b0} ^ fill_addr[6:3] ^ fill_addr[10:7];
  assign swap      = even_pair[0];

  // Input register
  // It needs no reset of its own because no beat is transferred while
  // fill_ready is low. A beat taken just before a reset is still written.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 16; pair++) begin
      beat_pair[pair] <= transfer & (even_pair[3:1] == 3'(pair >> 1));
    end
    beat_row  <= fill_addr[10:3];
    beat_data <= fill_data;
    beat_swap <= swap;
  end

  // Transport register beside the arbiter
  // The input register stands at the west pins and the arbiter at the
  // crossbar column. The crossing and the arbiter's grant and pop logic do
  // not fit one cycle together, so the pair writes cross the field in a
  // cycle of their own, and the write data keeps step with them.
  always_ff @(posedge clk) begin
    write_pair <= beat_pair;
    write_row  <= beat_row;
    moved_data <= beat_data;
    moved_swap <= beat_swap;
  end

  // Copy of the pair writes for the arbiter alone
  // write_pair fans out to all 16 banks across the field, so the arbiter's
  // fill mask, which leads its grant and the queues' pop, takes a register
  // of its own that stands beside it.
  always_ff @(posedge clk) begin
    hit_pair <= beat_pair;
  end

  // Write data, one copy for the even pairs and one for the odd pairs
  // Every pair takes its write data from here, one cycle after the
  // transport register, in place of a copy in each command register.
  always_ff @(posedge clk) begin
    if (moved_swap) begin
      write_data_even <= moved_data[255:128];
      write_data_odd  <= moved_data[127:0];
    end else begin
      write_data_even <= moved_data[127:0];
      write_data_odd  <= moved_data[255:128];
    end
  end

endmodule
