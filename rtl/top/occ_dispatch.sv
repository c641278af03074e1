// =============================================================================
// occ_dispatch.sv : sample port, lane groups and bin issue
// =============================================================================

module occ_dispatch
  import occ_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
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

  // Status
  output logic                    error_event,
  output logic [3:0]              lanes,
  output logic                    tile_enable_waiting,
  output logic [TILES-1:0]        tile_active,
  output logic                    busy
);

  localparam int LANE_BITS   = $clog2(LANES);
  localparam int LANES_RESET = (LANES < TILES) ? LANES : TILES;
  localparam int HOLD_CYCLES = 4;

  // ---------------------------------------------------------------------------
  // Port buffer
  // ---------------------------------------------------------------------------
  // Each entry carries two more copies of every lane's valid and last bits,
  // beside the beat. The issue decision reads one copy alone, and the tables
  // and status the other, so neither the issue nor the beat's own slot bits
  // wait for a wide load. The copies take no logic ahead of their flops,
  // which keeps the port's inputs to the entry's multiplexer alone.
  localparam int BEAT_W  = LANES*SLOT_W;
  localparam int FLAGS_W = 2*LANES;
  localparam int ENTRY_W = BEAT_W + 2*FLAGS_W;

  function automatic logic [ENTRY_W-1:0] flag_mask();
    logic [ENTRY_W-1:0] mask;
    mask = '0;
    mask[BEAT_W +: FLAGS_W] = '1;
    return mask;
  endfunction

  logic [LANES-1:0]   smp_valid_bits;
  logic [LANES-1:0]   smp_last_bits;
  logic [ENTRY_W-1:0] entry;
  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic [LANES-1:0]   nonidle;
  logic [LANES-1:0]   nonidle_issue;
  logic [LANES-1:0]   last;
  logic [LANES-1:0]   active;
  logic [LANES-1:0]   stray;
  logic [LANES-1:0]   opening;
  logic               issue;
  logic               holding;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      smp_valid_bits[j] = smp_data[SLOT_W*j + SLOT_VALID];
      smp_last_bits[j]  = smp_data[SLOT_W*j + SLOT_LAST];
    end
  end

  assign entry = {smp_last_bits, smp_valid_bits, smp_last_bits, smp_valid_bits, smp_data};

  occ_skid #(
    .WIDTH    (ENTRY_W),
    .MARK_MASK(flag_mask())
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .run       (run),
    .in_valid  (smp_valid),
    .in_ready  (smp_ready),
    .in_data   (entry),
    .out_valid (head_valid),
    .out_data  (head),
    .out_take  (issue),
    .marked    (holding)
  );

  // Tables and status copy, then issue copy
  assign last          = head[BEAT_W + LANES +: LANES];
  assign nonidle       = head[BEAT_W +: LANES] | last;
  assign nonidle_issue = head[BEAT_W + FLAGS_W +: LANES] | head[BEAT_W + FLAGS_W + LANES +: LANES];

  // ---------------------------------------------------------------------------
  // Tile enables in force
  // ---------------------------------------------------------------------------
  // The requested set and its lane count are registered here first. A new
  // set takes over at the end of a cycle after whose issue no lane has an
  // open bin, so no open bin ever sits on a lane at or above the new L.
  logic [TILES-1:0]     request_q;
  logic [3:0]           request_lanes_q;
  logic [TILES-1:0]     tile_enable;
  logic [LANES-1:0]     live;
  logic [LANES-1:0]     lane_open;
  logic [LANES-1:0]     lane_open_next;
  logic                 enable_apply;
  logic [2:0]           hold_q;
  logic [4:0]           enabled_count;

  always_comb begin
    enabled_count = 5'd0;
    for (int t = 0; t < TILES; t++) begin
      enabled_count = enabled_count + 5'(tile_enable_request[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q       <= TILE_EN_RESET[TILES-1:0];
      request_lanes_q <= 4'(LANES_RESET);
    end else begin
      request_q       <= tile_enable_request;
      request_lanes_q <= (enabled_count < 5'(LANES)) ? 4'(enabled_count) : 4'(LANES);
    end
  end

  // Whether all lanes are closed after this cycle is decided both ways, with
  // and without an issue, and the issue only selects. The late issue then
  // meets one multiplexer before the wide enables.
  logic lanes_closed_issue;
  logic lanes_closed_idle;

  always_comb begin
    lanes_closed_issue = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      lanes_closed_issue = lanes_closed_issue & (active[j] ? last[j] : ~lane_open[j]);
    end
  end

  assign lanes_closed_idle   = (lane_open == '0);
  assign tile_enable_waiting = (tile_enable != request_q);
  assign tile_active         = tile_enable;
  assign enable_apply        = tile_enable_waiting & (issue ? lanes_closed_issue : lanes_closed_idle);

  // Issue stops for HOLD_CYCLES after a change while the groups are dealt
  // again, and after a reset while the dealing stages settle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= TILE_EN_RESET[TILES-1:0];
      lanes       <= 4'(LANES_RESET);
      live        <= LANES'((32'd1 << LANES_RESET) - 1);
      hold_q      <= 3'(HOLD_CYCLES);
    end else begin
      if (enable_apply) begin
        tile_enable <= request_q;
        lanes       <= request_lanes_q;
        hold_q      <= 3'(HOLD_CYCLES);
        for (int j = 0; j < LANES; j++) begin
          live[j] <= (4'(j) < request_lanes_q);
        end
      end else if (hold_q != 3'd0) begin
        hold_q <= hold_q - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane groups
  // ---------------------------------------------------------------------------
  // The k-th enabled tile joins lane k mod L, dealt in four registered
  // stages: counts within and before each block of four tiles, rank among
  // the enabled tiles, owning lane, group masks. The stages run every cycle
  // from the enables in force, and the hold covers their latency.
  localparam int BLOCK  = 4;
  localparam int BLOCKS = (TILES + BLOCK - 1) / BLOCK;

  // Rank mod L, one constant modulus for each lane count
  function automatic logic [LANE_BITS-1:0] lane_of(input logic [TILE_BITS-1:0] position,
                                                   input logic [3:0]           count);
    logic [LANE_BITS-1:0] lane;
    lane = '0;
    for (int l = 1; l <= LANES; l++) begin
      if (count == 4'(l)) begin
        lane = LANE_BITS'(int'(position) % l);
      end
    end
    return lane;
  endfunction

  logic [2:0]           local_rank   [TILES];
  logic [2:0]           local_rank_q [TILES];
  logic [2:0]           block_count  [BLOCKS];
  logic [TILE_BITS-1:0] offset       [BLOCKS];
  logic [TILE_BITS-1:0] offset_q     [BLOCKS];
  logic [TILE_BITS-1:0] rank_q       [TILES];
  logic [LANE_BITS-1:0] owner_q      [TILES];
  logic [TILES-1:0]     group_q      [LANES];
  logic [2:0]           counted;

  // Counts within each block
  always_comb begin
    counted = 3'd0;
    for (int t = 0; t < TILES; t++) begin
      if (t % BLOCK == 0) begin
        counted = 3'd0;
      end
      local_rank[t] = counted;
      counted       = counted + 3'(tile_enable[t]);
      if (t % BLOCK == BLOCK - 1 || t == TILES - 1) begin
        block_count[t / BLOCK] = counted;
      end
    end
  end

  // Enabled tiles in the blocks before each block
  always_comb begin
    offset[0] = '0;
    for (int b = 1; b < BLOCKS; b++) begin
      offset[b] = offset[b-1] + TILE_BITS'(block_count[b-1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      local_rank_q[t] <= local_rank[t];
      rank_q[t]       <= offset_q[t / BLOCK] + TILE_BITS'(local_rank_q[t]);
      owner_q[t]      <= lane_of(rank_q[t], lanes);
    end
    for (int b = 0; b < BLOCKS; b++) begin
      offset_q[b] <= offset[b];
    end
    for (int j = 0; j < LANES; j++) begin
      for (int t = 0; t < TILES; t++) begin
        group_q[j][t] <= tile_enable[t] & (owner_q[t] == LANE_BITS'(j));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head beat
  // ---------------------------------------------------------------------------
  assign active  = nonidle & live;
  assign stray   = nonidle & ~live;
  assign opening = active & ~lane_open;

  // ---------------------------------------------------------------------------
  // Choice and issue
  // ---------------------------------------------------------------------------
  // Each lane picks the lowest-numbered available tile of its own group.
  // Groups are disjoint, so the picks never collide and the issue decision
  // needs no count across lanes.
  logic [TILES-1:0]     available;
  logic [TILES-1:0]     candidates [LANES];
  logic [TILES-1:0]     pick       [LANES];
  logic [LANES-1:0]     found;
  logic [TILE_BITS-1:0] new_tile   [LANES];
  logic                 below;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      candidates[j] = group_q[j] & available;
      below         = 1'b0;
      new_tile[j]   = '0;
      for (int t = 0; t < TILES; t++) begin
        pick[j][t] = candidates[j][t] & ~below;
        below      = below | candidates[j][t];
        if (pick[j][t]) begin
          new_tile[j] = new_tile[j] | TILE_BITS'(t);
        end
      end
      found[j] = below;
    end
  end

  // A live lane without an open bin and without an available tile blocks
  // any beat in which it is not idle. The term comes from flops alone, so
  // only the head's flags and a few gates lie before the issue.
  logic [LANES-1:0] no_tile;

  assign no_tile = live & ~lane_open & ~found;
  assign issue   = head_valid & (hold_q == 3'd0) & ((nonidle_issue & no_tile) == '0);

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  // A bank return lands after this cycle's openings were decided, and a tile
  // is available from the next cycle when it has a free bank left. Only the
  // owning lane opens bins on a tile, so the lane's own open bin keeps its
  // group from being chosen while the bin is open. Each tile's opening and
  // both of its bank counts are formed beside the issue decision, which then
  // only selects.
  logic [TILE_BITS-1:0] lane_tile  [LANES];
  logic [1:0]           free_banks [TILES];
  logic [1:0]           free_kept  [TILES];
  logic [1:0]           free_taken [TILES];
  logic [1:0]           free_next  [TILES];
  logic [TILES-1:0]     chosen;
  logic [TILES-1:0]     taken;
  logic [TILES-1:0]     returned;
  logic [TILES-1:0]     available_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_open_next[j] = (issue & active[j]) ? ~last[j] : lane_open[j];
    end
    for (int t = 0; t < TILES; t++) begin
      chosen[t] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        chosen[t] = chosen[t] | (opening[j] & pick[j][t]);
      end
      returned[t] = return_valid & (return_tile == TILE_BITS'(t));
      if (returned[t]) begin
        free_kept[t]  = free_banks[t] + 2'd1;
        free_taken[t] = free_banks[t];
      end else begin
        free_kept[t]  = free_banks[t];
        free_taken[t] = free_banks[t] - 2'd1;
      end
      taken[t]          = issue & chosen[t];
      free_next[t]      = taken[t] ? free_taken[t] : free_kept[t];
      available_next[t] = returned[t] | free_banks[t][1] | (free_banks[t][0] & ~taken[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= '0;
      available <= '1;
      for (int t = 0; t < TILES; t++) begin
        free_banks[t] <= 2'd2;
      end
    end else begin
      lane_open <= lane_open_next;
      available <= available_next;
      for (int t = 0; t < TILES; t++) begin
        free_banks[t] <= free_next[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (issue && opening[j]) begin
        lane_tile[j] <= new_tile[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    beat <= head[BEAT_W-1:0];
    for (int j = 0; j < LANES; j++) begin
      route_tile[j] <= lane_open[j] ? lane_tile[j] : new_tile[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= '0;
      error_event <= 1'b0;
    end else begin
      route_valid <= {LANES{issue}} & active;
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

  // A bank is taken only from a tile that has one free.
  logic [TILES-1:0] no_bank;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      no_bank[t] = (free_banks[t] == 2'd0);
    end
  end

  // Checks start at the first reset, because flops start at random values
  // in simulation. A random start can also show the synchronized reset low
  // for a few edges, so only four low edges in a row arm the checks, and an
  // unknown reset in a four-state start counts as released. Only the
  // assertions read the flag, so synthesis drops it.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      if (!rst_n) begin
        reset_edges <= reset_edges + 3'd1;
      end else begin
        reset_edges <= 3'd0;
      end
    end
  end

  assign checks_armed = (reset_edges == 3'd4);

  a_bank_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (taken & no_bank) == '0);

endmodule
