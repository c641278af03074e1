// =============================================================================
// occ_dispatch.sv : sample port, lane-to-tile table and bin issue
// =============================================================================

module occ_dispatch
  import occ_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    run,

  // Sample port
  input  logic                    smp_valid,
  output logic                    smp_ready,
  input  logic [LANES*SLOT_W-1:0] smp_data,

  // Configuration and bank returns
  input  logic [TILES-1:0]        tile_enable_request,
  input  logic                    return_valid,
  input  logic [TILE_BITS-1:0]    return_tile,

  // Issued beat and the lane each tile takes
  output logic [LANES*SLOT_W-1:0] beat,
  output logic [TILES-1:0]        select,
  output logic [2:0]              select_lane [TILES],

  // Closing slots for the bin-order queue
  output logic [LANES-1:0]        close,
  output logic [TILE_BITS-1:0]    close_tile [LANES],

  // Status
  output logic                    error_event,
  output logic [3:0]              lanes,
  output logic                    tile_enable_waiting,
  output logic                    busy
);

  localparam int RANK_W = TILE_BITS + 1;
  localparam int LANES_RESET = (LANES < TILES) ? LANES : TILES;

  // ---------------------------------------------------------------------------
  // Port buffer
  // ---------------------------------------------------------------------------
  logic                    head_valid;
  logic [LANES*SLOT_W-1:0] head;
  logic                    issue;
  logic                    port_nonidle;
  logic                    head_flag_unused;
  logic                    holding;

  // Each entry carries a flag above the beat: some slot is not idle.
  always_comb begin
    port_nonidle = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      port_nonidle = port_nonidle | smp_data[SLOT_W*j + SLOT_VALID] | smp_data[SLOT_W*j + SLOT_LAST];
    end
  end

  occ_skid #(
    .WIDTH(LANES*SLOT_W + 1)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .run      (run),
    .in_valid (smp_valid),
    .in_ready (smp_ready),
    .in_data  ({port_nonidle, smp_data}),
    .out_valid(head_valid),
    .out_data ({head_flag_unused, head}),
    .out_take (issue),
    .marked   (holding)
  );

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]     lane_open;
  logic [TILE_BITS-1:0] lane_tile [LANES];
  logic [TILES-1:0]     tile_open;
  logic [1:0]           free_banks [TILES];
  logic [TILES-1:0]     tile_enable;

  // ---------------------------------------------------------------------------
  // Head beat
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] nonidle;
  logic [LANES-1:0] last;
  logic [LANES-1:0] live;
  logic [LANES-1:0] active;
  logic [LANES-1:0] stray;
  logic [LANES-1:0] opening;
  logic [TILES-1:0] available;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      nonidle[j] = head[SLOT_W*j + SLOT_VALID] | head[SLOT_W*j + SLOT_LAST];
      last[j]    = head[SLOT_W*j + SLOT_LAST];
      live[j]    = (4'(j) < lanes);
    end
    for (int t = 0; t < TILES; t++) begin
      available[t] = tile_enable[t] & ~tile_open[t] & (free_banks[t] != 2'd0);
    end
  end

  assign active  = nonidle & live;
  assign stray   = nonidle & ~live;
  assign opening = active & ~lane_open;

  // ---------------------------------------------------------------------------
  // Tile assignment
  // ---------------------------------------------------------------------------
  // The k-th opening lane takes the k-th available tile. Ranks are compared
  // in parallel rather than searched lane by lane, to keep the issue
  // decision within one cycle.
  logic [RANK_W-1:0]    tile_rank [TILES];
  logic [RANK_W-1:0]    lane_rank [LANES];
  logic [RANK_W-1:0]    have;
  logic [RANK_W-1:0]    want;
  logic                 tile_enable_apply;
  logic [TILES-1:0]     assigned [LANES];
  logic [TILE_BITS-1:0] new_tile [LANES];
  logic [TILE_BITS-1:0] lane_now [LANES];
  logic [LANES-1:0]     hit [TILES];
  logic [TILES-1:0]     touched;
  logic [TILES-1:0]     closing;
  logic [TILES-1:0]     opened;

  always_comb begin
    have = '0;
    for (int t = 0; t < TILES; t++) begin
      tile_rank[t] = have;
      have         = have + RANK_W'(available[t]);
    end
    want = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_rank[j] = want;
      want         = want + RANK_W'(opening[j]);
    end
  end

  assign issue = head_valid & (want <= have);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      new_tile[j] = '0;
      for (int t = 0; t < TILES; t++) begin
        assigned[j][t] = opening[j] & available[t] & (tile_rank[t] == lane_rank[j]);
        if (assigned[j][t]) begin
          new_tile[j] = new_tile[j] | TILE_BITS'(t);
        end
      end
      lane_now[j] = lane_open[j] ? lane_tile[j] : new_tile[j];
    end

    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < LANES; j++) begin
        hit[t][j] = active[j] & (lane_open[j] ? (lane_tile[j] == TILE_BITS'(t)) : assigned[j][t]);
      end
      touched[t] = |hit[t];
      closing[t] = |(hit[t] & last);
      opened[t]  = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        opened[t] = opened[t] | assigned[j][t];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table update
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] lane_open_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_open_next[j] = (issue & active[j]) ? ~last[j] : lane_open[j];
    end
  end

  // A bank return lands after this cycle's openings were decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= '0;
      tile_open <= '0;
      for (int j = 0; j < LANES; j++) begin
        lane_tile[j] <= '0;
      end
      for (int t = 0; t < TILES; t++) begin
        free_banks[t] <= 2'd2;
      end
    end else begin
      lane_open <= lane_open_next;
      if (issue) begin
        for (int j = 0; j < LANES; j++) begin
          if (opening[j]) begin
            lane_tile[j] <= new_tile[j];
          end
        end
        for (int t = 0; t < TILES; t++) begin
          if (touched[t]) begin
            tile_open[t] <= ~closing[t];
          end
        end
      end
      for (int t = 0; t < TILES; t++) begin
        free_banks[t] <= free_banks[t]
                       - 2'(issue & opened[t])
                       + 2'(return_valid & (return_tile == TILE_BITS'(t)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile enables in force
  // ---------------------------------------------------------------------------
  // A new set takes over at the end of a cycle after whose issue no lane has
  // an open bin, so no open bin ever sits on a lane at or above the new L.
  logic [4:0] enabled_count;

  assign tile_enable_waiting = (tile_enable != tile_enable_request);
  assign tile_enable_apply   = tile_enable_waiting & (lane_open_next == '0);

  always_comb begin
    enabled_count = 5'd0;
    for (int t = 0; t < TILES; t++) begin
      enabled_count = enabled_count + 5'(tile_enable_request[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= TILE_EN_RESET[TILES-1:0];
      lanes       <= 4'(LANES_RESET);
    end else if (tile_enable_apply) begin
      tile_enable <= tile_enable_request;
      lanes       <= (enabled_count < 5'(LANES)) ? 4'(enabled_count) : 4'(LANES);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    beat <= head;
    for (int t = 0; t < TILES; t++) begin
      select_lane[t] <= '0;
      for (int j = 0; j < LANES; j++) begin
        if (hit[t][j]) begin
          select_lane[t] <= 3'(j);
        end
      end
    end
    for (int j = 0; j < LANES; j++) begin
      close_tile[j] <= lane_now[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select      <= '0;
      close       <= '0;
      error_event <= 1'b0;
    end else begin
      select      <= {TILES{issue}} & touched;
      close       <= {LANES{issue}} & active & last;
      error_event <= issue & (|stray);
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_comb begin
    busy = holding | (lane_open != '0);
    for (int t = 0; t < TILES; t++) begin
      busy = busy | (free_banks[t] != 2'd2);
    end
  end

  // A tile has at most one open bin, so it takes at most one lane a beat.
  for (genvar t = 0; t < TILES; t++) begin : g_check
    a_one_lane : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(hit[t]));
  end

endmodule
