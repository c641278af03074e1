// =============================================================================
// occ_ring.sv : register ring node and control registers
// =============================================================================

module occ_ring
  import occ_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Ring
  input  logic             in_valid,
  input  logic [7:0]       in_data,
  output logic             out_valid,
  output logic [7:0]       out_data,

  // Control registers
  output logic             enable,
  output logic [TILES-1:0] tile_enable,
  output logic             error_generation,
  output logic             control_written,
  input  logic             control_launch,

  // Status from the core
  input  logic [15:0]      bin_count,
  input  logic [3:0]       lanes,
  input  logic             loaded,
  input  logic             in_flight,
  input  logic             tile_enable_waiting,
  input  logic [TILES-1:0] tile_active,
  input  logic             error_lane,
  input  logic             error_echo
);

  logic       synced;
  logic [2:0] position;
  logic       hit;
  logic       is_write;
  logic [3:0] address;
  logic [7:0] low_byte;
  logic [15:0] read_value;
  logic [15:0] register_value;
  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic       take;
  logic       write_now;
  logic [TILES-1:0] write_data;
  logic       generation_q;
  logic       clear_request;

  // ---------------------------------------------------------------------------
  // Packet position
  // ---------------------------------------------------------------------------
  // After a reset the node neither parses nor forwards until a gap. The rest
  // of a cut packet is dropped, because the next node has seen a gap during
  // the reset and would read its next byte as a header.
  assign take = in_valid & synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced   <= 1'b0;
      position <= 3'd0;
    end else if (!in_valid) begin
      synced   <= 1'b1;
      position <= 3'd0;
    end else if (synced && position != 3'd4) begin
      position <= position + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit      <= 1'b0;
      is_write <= 1'b0;
      address  <= 4'd0;
    end else if (take && position == 3'd0) begin
      hit <= (in_data == RING_NODE);
    end else if (take && position == 3'd1) begin
      is_write <= in_data[RING_CMD_WRITE];
      address  <= in_data[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  always_comb begin
    register_value = 16'd0;
    case (in_data[3:0])
      REG_CTRL:      register_value[0]         = enable;
      REG_TILE_EN:   register_value[TILES-1:0] = tile_enable;
      REG_LANES:     register_value[3:0]       = lanes;
      REG_BIN_COUNT: register_value            = bin_count;
      REG_STATUS:    register_value[2:0]       = {tile_enable_waiting, in_flight, loaded};
      REG_ERROR:     register_value[0]         = error_lane & (error_echo == error_generation);
      REG_TILE_ACT:  register_value[TILES-1:0] = tile_active;
      default:       register_value            = 16'd0;
    endcase
  end

  // Both data bytes come from one sample of the register, taken at byte 1.
  always_ff @(posedge clk) begin
    if (take && position == 3'd1) begin
      read_value <= register_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Register write
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take && position == 3'd2) begin
      low_byte <= in_data;
    end
  end

  assign write_now  = take & (position == 3'd3) & hit & is_write;
  assign write_data = TILES'({in_data, low_byte});

  // Every write of a control register sends the whole set again, so the
  // flag is raised even when the value does not change.
  always_comb begin
    control_written = 1'b0;
    if (write_now) begin
      case (address)
        REG_CTRL:    control_written = 1'b1;
        REG_TILE_EN: control_written = 1'b1;
        REG_ERROR:   control_written = write_data[0];
        default:     control_written = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      tile_enable <= TILE_EN_RESET[TILES-1:0];
    end else if (write_now) begin
      case (address)
        REG_CTRL:    enable      <= write_data[0];
        REG_TILE_EN: tile_enable <= write_data;
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Error clear generation
  // ---------------------------------------------------------------------------
  // A clear flips the generation that the next transfer carries. Clears that
  // wait for the same transfer flip it once, so none of them is undone by
  // another. The old error reads as zero until the core echoes the new
  // generation.
  assign error_generation = generation_q ^ clear_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation_q  <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (control_launch) begin
        generation_q <= error_generation;
      end
      if (write_now && address == REG_ERROR && write_data[0]) begin
        clear_request <= 1'b1;
      end else if (control_launch) begin
        clear_request <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding and read substitution
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= 8'd0;
    end else begin
      out_valid_q <= take;
      out_data_q  <= in_data;
      if (take && hit && !is_write && position == 3'd2) begin
        out_data_q <= read_value[7:0];
      end
      if (take && hit && !is_write && position == 3'd3) begin
        out_data_q <= read_value[15:8];
      end
    end
  end

  // The synchronized reset clears the valid at once, between clock edges.
  assign out_valid = out_valid_q & rst_n;
  assign out_data  = out_data_q;

endmodule
