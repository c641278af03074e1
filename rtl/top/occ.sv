// =============================================================================
// occ.sv : Twister-OCC top level
// =============================================================================

module occ
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Samples
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [255:0]           smp_data,

  // Triangles
  input  logic                   tri_valid,
  output logic                   tri_ready,
  input  logic [255:0]           tri_data,

  // Masks
  output logic                   msk_valid,
  input  logic                   msk_ready,
  output logic [MASK_W-1:0]      msk_data,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // Scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Floorplan order
  // ---------------------------------------------------------------------------
  // Tiles are numbered west to east, north row first. The west half of a row
  // takes the extra tile when a row is odd.
  localparam int ROW  = TILES / 2;
  localparam int WEST = (ROW + 1) / 2;

  localparam int CONTROL_W = TILES + 2;
  localparam int STATUS_W  = 25;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_sync_rst_n;

  occ_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  occ_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_sync_rst_n)
  );

  // Two stages to each tile, the first shared by a quarter
  logic [QUARTERS-1:0] quarter_rst_n;
  logic [TILES-1:0]    tile_rst_n;

  always_ff @(posedge clk) begin
    quarter_rst_n <= {QUARTERS{core_rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Register ring and crossings
  // ---------------------------------------------------------------------------
  logic                 ring_enable;
  logic [TILES-1:0]     ring_tile_enable;
  logic                 ring_generation;
  logic                 ring_written;

  logic                 control_req;
  logic                 control_ack;
  logic [CONTROL_W-1:0] control_ring;
  logic [CONTROL_W-1:0] control_core;
  logic                 control_capture;

  logic                 status_req;
  logic                 status_ack;
  logic [STATUS_W-1:0]  status_core;
  logic [STATUS_W-1:0]  status_held;
  logic [STATUS_W-1:0]  status_ring;
  logic                 status_capture;
  logic                 control_update;

  logic                 core_enable;
  logic [TILES-1:0]     core_tile_enable;
  logic                 core_generation;
  logic                 run;
  logic                 loaded;
  logic                 error_lane;
  logic                 error_echo;
  logic                 error_event;
  logic [15:0]          bin_count;
  logic [3:0]           lanes;
  logic                 in_flight;
  logic                 tile_enable_waiting;

  occ_ring u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_sync_rst_n),
    .in_valid           (ring_in_valid),
    .in_data            (ring_in_data),
    .out_valid          (ring_out_valid),
    .out_data           (ring_out_data),
    .enable             (ring_enable),
    .tile_enable        (ring_tile_enable),
    .error_generation   (ring_generation),
    .control_written    (ring_written),
    .bin_count          (status_ring[24:9]),
    .lanes              (status_ring[8:5]),
    .loaded             (status_ring[4]),
    .in_flight          (status_ring[3]),
    .tile_enable_waiting(status_ring[2]),
    .error_lane         (status_ring[1]),
    .error_echo         (status_ring[0])
  );

  // A status sample from a core that lost its configuration asks for the
  // whole set again.
  assign control_update = ring_written | (status_capture & ~status_ring[4]);

  occ_xfer_send #(
    .WIDTH(CONTROL_W)
  ) u_control_send (
    .clk    (ring_clk),
    .rst_n  (ring_sync_rst_n),
    .update (control_update),
    .data_in({ring_generation, ring_tile_enable, ring_enable}),
    .ack_in (control_ack),
    .req    (control_req),
    .data_q (control_ring)
  );

  occ_xfer_recv #(
    .WIDTH      (CONTROL_W),
    .RESET_VALUE({1'b0, TILE_EN_RESET[TILES-1:0], 1'b0})
  ) u_control_recv (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .req_in (control_req),
    .data_in(control_ring),
    .ack    (control_ack),
    .capture(control_capture),
    .data_q (control_core)
  );

  assign core_enable      = control_core[0];
  assign core_tile_enable = control_core[TILES:1];
  assign core_generation  = control_core[TILES+1];

  occ_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_rst_n        (ring_sync_rst_n),
    .control_capture   (control_capture),
    .control_enable    (core_enable),
    .control_generation(core_generation),
    .error_event       (error_event),
    .run               (run),
    .loaded            (loaded),
    .error_lane        (error_lane),
    .error_echo        (error_echo)
  );

  assign status_core = {bin_count, lanes, loaded, in_flight, tile_enable_waiting, error_lane, error_echo};

  occ_xfer_send #(
    .WIDTH(STATUS_W)
  ) u_status_send (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .update (1'b1),
    .data_in(status_core),
    .ack_in (status_ack),
    .req    (status_req),
    .data_q (status_held)
  );

  occ_xfer_recv #(
    .WIDTH      (STATUS_W),
    .RESET_VALUE({16'd0, 4'(LANES < TILES ? LANES : TILES), 5'd0})
  ) u_status_recv (
    .clk    (ring_clk),
    .rst_n  (ring_sync_rst_n),
    .req_in (status_req),
    .data_in(status_held),
    .ack    (status_ack),
    .capture(status_capture),
    .data_q (status_ring)
  );

  // ---------------------------------------------------------------------------
  // Tile array
  // ---------------------------------------------------------------------------
  logic [SLOT_W-1:0]    tile_slot       [TILES];
  logic [TILES-1:0]     tile_tri_valid;
  logic [TRI_BUS_W-1:0] tile_tri_data;
  logic [TILES-1:0]     tile_tri_credit;
  logic [TILES-1:0]     tile_mask_req;
  logic [TILES-1:0]     tile_mask_valid;
  logic [MASK_W-1:0]    tile_mask_data  [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_in  [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_out [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COLUMN  = t % ROW;
    localparam int QUARTER = 2 * (t / ROW) + ((COLUMN >= WEST) ? 1 : 0);

    always_ff @(posedge clk) begin
      tile_rst_n[t] <= quarter_rst_n[QUARTER];
    end

    // Scan: chains of one quarter run west to east through its tiles
    if (COLUMN == 0 || COLUMN == WEST) begin : g_scan_first
      assign tile_scan_in[t] = scan_in[TILE_CHAINS*QUARTER +: TILE_CHAINS];
    end else begin : g_scan_next
      assign tile_scan_in[t] = tile_scan_out[t-1];
    end

    if (COLUMN == WEST - 1 || COLUMN == ROW - 1) begin : g_scan_last
      assign scan_out[TILE_CHAINS*QUARTER +: TILE_CHAINS] = tile_scan_out[t];
    end

    occ_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n[t]),
      .slot_data (tile_slot[t]),
      .tri_valid (tile_tri_valid[t]),
      .tri_data  (tile_tri_data),
      .tri_credit(tile_tri_credit[t]),
      .mask_req  (tile_mask_req[t]),
      .mask_valid(tile_mask_valid[t]),
      .mask_data (tile_mask_data[t]),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .scan_in   (tile_scan_in[t]),
      .scan_out  (tile_scan_out[t])
    );
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:QUARTERS*TILE_CHAINS] = '0;

  logic scan_unused;
  assign scan_unused = ^{scan_in[SCAN_CHAINS-1:QUARTERS*TILE_CHAINS]};

  // ---------------------------------------------------------------------------
  // Data ports
  // ---------------------------------------------------------------------------
  assign smp_ready = 1'b0;
  assign tri_ready = 1'b0;
  assign msk_valid = 1'b0;
  assign msk_data  = '0;
  assign error_event = 1'b0;
  assign bin_count = 16'd0;
  assign lanes = 4'(LANES < TILES ? LANES : TILES);
  assign in_flight = 1'b0;
  assign tile_enable_waiting = 1'b0;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_slot[t] <= '0;
    end
    tile_tri_valid <= '0;
    tile_tri_data  <= '0;
    tile_mask_req  <= '0;
  end

  logic data_unused;
  assign data_unused = ^{smp_valid, smp_data, tri_valid, tri_data, msk_ready, run, core_tile_enable, tile_tri_credit, tile_mask_valid, tile_mask_data};

endmodule
