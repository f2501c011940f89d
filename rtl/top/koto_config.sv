// ============================================================
// koto_config.sv
// AXI4-Lite slave, registers and lane configuration copies
// ============================================================

module koto_config (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             cfg_rst_async_n,
  input  logic             core_clk,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [7:0]       s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [7:0]       s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  input  logic [3:0]       stat_busy,
  input  logic [3:0]       stat_done,
  input  logic [3:0]       stat_wait_ret,
  input  logic [3:0][15:0] stat_malformed,
  input  logic [3:0][15:0] stat_bursts,
  input  logic [3:0][5:0]  stat_latency_max,

  output logic [3:0]       lane_enable,
  output logic [3:0]       lane_range_log2,
  output logic [3:0][8:0]  lane_first_block,
  output logic [3:0][9:0]  lane_block_count,
  output logic [3:0][3:0]  lane_init_credits
);

  localparam logic [5:0] ID       = 6'h00;
  localparam logic [5:0] GEOMETRY = 6'h01;
  localparam logic [5:0] CONTROL  = 6'h02;
  localparam logic [5:0] STATUS   = 6'h03;

  logic            slave_ready;
  logic            address_held;
  logic            data_held;
  logic [5:0]      write_word;
  logic [31:0]     write_data;
  logic [3:0]      write_strobe;
  logic            write_response;
  logic            read_response;
  logic [31:0]     read_data;
  logic [31:0]     read_value;
  logic            address_accept;
  logic            data_accept;
  logic            update;
  logic            response_taken;
  logic            read_accept;
  logic            read_taken;

  logic [3:0]      range_log2;
  logic [3:0]      enable;
  logic [3:0][8:0] first_block;
  logic [3:0][9:0] block_count;
  logic [3:0][3:0] init_credits;
  logic [3:0]      core_enable;
  logic [3:0]      core_range_log2;
  logic [3:0][8:0] core_first_block;
  logic [3:0][9:0] core_block_count;
  logic [3:0][3:0] core_init_credits;

  // Handshakes
  // Every ready and valid output falls as soon as cfg_rst_n is asserted.
  assign slave_ready   = cfg_rst_async_n & cfg_rst_n;
  assign s_axi_awready = slave_ready & ~address_held;
  assign s_axi_wready  = slave_ready & ~data_held;
  assign s_axi_bvalid  = slave_ready & write_response;
  assign s_axi_arready = slave_ready & ~read_response;
  assign s_axi_rvalid  = slave_ready & read_response;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = {32{s_axi_rvalid}} & read_data;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept    = s_axi_wvalid & s_axi_wready;
  assign update         = address_held & data_held & ~write_response;
  assign response_taken = s_axi_bvalid & s_axi_bready;
  assign read_accept    = s_axi_arvalid & s_axi_arready;
  assign read_taken     = s_axi_rvalid & s_axi_rready;

  // Write channels
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (address_accept) begin
        address_held <= 1'b1;
      end else if (response_taken) begin
        address_held <= 1'b0;
      end

      if (data_accept) begin
        data_held <= 1'b1;
      end else if (response_taken) begin
        data_held <= 1'b0;
      end

      if (update) begin
        write_response <= 1'b1;
      end else if (response_taken) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (address_accept) begin
      write_word <= s_axi_awaddr[7:2];
    end

    if (data_accept) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      range_log2   <= 4'd2;
      enable       <= '0;
      first_block  <= '0;
      block_count  <= {4{10'd1}};
      init_credits <= {4{4'd8}};
    end else if (update) begin
      if (write_word == GEOMETRY && write_strobe[0]) begin
        range_log2 <= write_data[3:0];
      end

      if (write_word == CONTROL && write_strobe[0]) begin
        enable <= write_data[3:0];
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (write_word == 6'(4 * lane + 4)) begin
          if (write_strobe[0]) begin
            first_block[lane][7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            first_block[lane][8] <= write_data[8];
          end
          if (write_strobe[2]) begin
            block_count[lane][7:0] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            block_count[lane][9:8] <= write_data[25:24];
          end
        end

        if (write_word == 6'(4 * lane + 5) && write_strobe[0]) begin
          init_credits[lane] <= write_data[3:0];
        end
      end
    end
  end

  // Read channel
  // The read data register samples the registers at the edge that accepts
  // the address, so a write at that same edge is not seen.
  always_comb begin
    read_value = '0;
    case (s_axi_araddr[7:2])
      ID:       read_value = {16'h4B43, 8'h01, 4'h0, 4'(koto_pkg::NUM_DECODERS)};
      GEOMETRY: read_value = {28'd0, range_log2};
      CONTROL:  read_value = {28'd0, enable};
      STATUS:   read_value = {20'd0, stat_wait_ret, stat_done, stat_busy};
      default: begin
        for (int lane = 0; lane < 4; lane++) begin
          if (s_axi_araddr[7:2] == 6'(4 * lane + 4)) begin
            read_value = {6'd0, block_count[lane], 7'd0, first_block[lane]};
          end
          if (s_axi_araddr[7:2] == 6'(4 * lane + 5)) begin
            read_value = {28'd0, init_credits[lane]};
          end
          if (s_axi_araddr[7:2] == 6'(4 * lane + 6)) begin
            read_value = {16'd0, stat_malformed[lane]};
          end
          if (s_axi_araddr[7:2] == 6'(4 * lane + 7)) begin
            read_value = {10'd0, stat_latency_max[lane], stat_bursts[lane]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_response <= 1'b0;
    end else if (read_accept) begin
      read_response <= 1'b1;
    end else if (read_taken) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_accept) begin
      read_data <= read_value;
    end
  end

  // Core clock copies of the lane configuration
  // cfg_clk is core_clk divided by two in phase, and these are ordinary
  // single-cycle paths. A lane samples them only when it starts.
  always_ff @(posedge core_clk) begin
    core_enable       <= enable;
    core_range_log2   <= range_log2;
    core_first_block  <= first_block;
    core_block_count  <= block_count;
    core_init_credits <= init_credits;
  end

  // Transport register toward the lanes
  // The registers stand at the west edge and the lanes at the east edge,
  // so the copies cross the die in a cycle of their own.
  always_ff @(posedge core_clk) begin
    lane_enable       <= core_enable;
    lane_range_log2   <= core_range_log2;
    lane_first_block  <= core_first_block;
    lane_block_count  <= core_block_count;
    lane_init_credits <= core_init_credits;
  end

endmodule
