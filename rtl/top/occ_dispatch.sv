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

  // Issued beat with each lane's tile
  output logic [LANES*SLOT_W-1:0] beat,
  output logic [LANES-1:0]        route_valid,
  output logic [TILE_BITS-1:0]    route_tile [LANES],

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
  logic                    head_flag_unused;
  logic                    issue;
  logic                    port_nonidle;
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
  // The availability of each tile is kept in a register, computed at the end
  // of every cycle from the tables after that cycle's issue, so the issue
  // decision starts from flops.
  logic [LANES-1:0]     lane_open;
  logic [TILE_BITS-1:0] lane_tile [LANES];
  logic [1:0]           free_banks [TILES];
  logic [TILES-1:0]     tile_enable;
  logic [TILES-1:0]     available;
  logic [LANES-1:0]     live;
  logic                 enable_changed;

  // ---------------------------------------------------------------------------
  // Head beat
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] nonidle;
  logic [LANES-1:0] last;
  logic [LANES-1:0] active;
  logic [LANES-1:0] stray;
  logic [LANES-1:0] opening;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      nonidle[j] = head[SLOT_W*j + SLOT_VALID] | head[SLOT_W*j + SLOT_LAST];
      last[j]    = head[SLOT_W*j + SLOT_LAST];
    end
  end

  assign active  = nonidle & live;
  assign stray   = nonidle & ~live;
  assign opening = active & ~lane_open;

  // ---------------------------------------------------------------------------
  // Ranks and issue
  // ---------------------------------------------------------------------------
  // The k-th opening lane takes the k-th available tile. Ranks are compared
  // in parallel rather than searched lane by lane, so the decision fits in
  // one cycle.
  logic [RANK_W-1:0] tile_rank [TILES];
  logic [RANK_W-1:0] lane_rank [LANES];
  logic [RANK_W-1:0] have;
  logic [RANK_W-1:0] want;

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

  // The cycle after a change of the tile enables recomputes availability.
  assign issue = head_valid & (want <= have) & ~enable_changed;

  // ---------------------------------------------------------------------------
  // Assignment
  // ---------------------------------------------------------------------------
  logic [TILES-1:0]     taken;
  logic [TILES-1:0]     single;
  logic [LANES-1:0]     opening_last;
  logic [TILE_BITS-1:0] new_tile [LANES];
  logic [TILE_BITS-1:0] lane_now [LANES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      taken[t] = issue & available[t] & (tile_rank[t] < want);
    end

    // Last bit of the k-th opening lane, for tiles whose bin opens and
    // closes in this beat
    for (int k = 0; k < LANES; k++) begin
      opening_last[k] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (opening[j] && last[j] && lane_rank[j] == RANK_W'(k)) begin
          opening_last[k] = 1'b1;
        end
      end
    end
    for (int t = 0; t < TILES; t++) begin
      single[t] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (tile_rank[t] == RANK_W'(k)) begin
          single[t] = opening_last[k];
        end
      end
    end

    for (int j = 0; j < LANES; j++) begin
      new_tile[j] = '0;
      for (int t = 0; t < TILES; t++) begin
        if (available[t] && tile_rank[t] == lane_rank[j]) begin
          new_tile[j] = new_tile[j] | TILE_BITS'(t);
        end
      end
      lane_now[j] = lane_open[j] ? lane_tile[j] : new_tile[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Table update
  // ---------------------------------------------------------------------------
  // A tile is open after the beat if a lane that stays open holds it, or if
  // it was taken by a bin that does not close in the same slot. A bank
  // return lands after this cycle's openings were decided.
  logic [LANES-1:0] lane_open_next;
  logic [LANES-1:0] staying;
  logic [TILES-1:0] tile_open_next;
  logic [TILES-1:0] banks_left;
  logic [TILES-1:0] returned;
  logic             enable_apply;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_open_next[j] = (issue & active[j]) ? ~last[j] : lane_open[j];
      staying[j]        = lane_open[j] & lane_open_next[j];
    end
    for (int t = 0; t < TILES; t++) begin
      returned[t]       = return_valid & (return_tile == TILE_BITS'(t));
      tile_open_next[t] = taken[t] & ~single[t];
      for (int j = 0; j < LANES; j++) begin
        if (staying[j] && lane_tile[j] == TILE_BITS'(t)) begin
          tile_open_next[t] = 1'b1;
        end
      end
      banks_left[t] = (free_banks[t] == 2'd2)
                    | ((free_banks[t] == 2'd1) & (~taken[t] | returned[t]))
                    | returned[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= '0;
      available <= TILE_EN_RESET[TILES-1:0];
      for (int j = 0; j < LANES; j++) begin
        lane_tile[j] <= '0;
      end
      for (int t = 0; t < TILES; t++) begin
        free_banks[t] <= 2'd2;
      end
    end else begin
      lane_open <= lane_open_next;
      available <= tile_enable & ~tile_open_next & banks_left;
      for (int j = 0; j < LANES; j++) begin
        if (issue && opening[j]) begin
          lane_tile[j] <= new_tile[j];
        end
      end
      for (int t = 0; t < TILES; t++) begin
        free_banks[t] <= free_banks[t] - 2'(taken[t]) + 2'(returned[t]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile enables in force
  // ---------------------------------------------------------------------------
  // A new set takes over at the end of a cycle after whose issue no lane has
  // an open bin, so no open bin ever sits on a lane at or above the new L.
  logic [4:0] enabled_count;
  logic [3:0] lanes_next;

  assign tile_enable_waiting = (tile_enable != tile_enable_request);
  assign enable_apply        = tile_enable_waiting & (lane_open_next == '0);

  always_comb begin
    enabled_count = 5'd0;
    for (int t = 0; t < TILES; t++) begin
      enabled_count = enabled_count + 5'(tile_enable_request[t]);
    end
    lanes_next = (enabled_count < 5'(LANES)) ? 4'(enabled_count) : 4'(LANES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable    <= TILE_EN_RESET[TILES-1:0];
      lanes          <= 4'(LANES_RESET);
      live           <= LANES'((32'd1 << LANES_RESET) - 1);
      enable_changed <= 1'b0;
    end else begin
      enable_changed <= enable_apply;
      if (enable_apply) begin
        tile_enable <= tile_enable_request;
        lanes       <= lanes_next;
        for (int j = 0; j < LANES; j++) begin
          live[j] <= (4'(j) < lanes_next);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    beat <= head;
    for (int j = 0; j < LANES; j++) begin
      route_tile[j] <= lane_now[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= '0;
      close       <= '0;
      error_event <= 1'b0;
    end else begin
      route_valid <= {LANES{issue}} & active;
      close       <= {LANES{issue}} & active & last;
      error_event <= issue & (|stray);
    end
  end

  assign close_tile = route_tile;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_comb begin
    busy = holding | (lane_open != '0);
    for (int t = 0; t < TILES; t++) begin
      busy = busy | (free_banks[t] != 2'd2);
    end
  end

endmodule
