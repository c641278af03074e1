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

  function automatic logic [TILES-1:0] east_tiles();
    logic [TILES-1:0] east;
    for (int t = 0; t < TILES; t++) begin
      east[t] = ((t % ROW) >= WEST);
    end
    return east;
  endfunction

  localparam logic [TILES-1:0] EAST_TILES = east_tiles();

  localparam int CONTROL_W = TILES + 2;
  localparam int STATUS_W  = TILES + 25;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The core synchronizer in the south of the center column resets the
  // logic. Each data port has a synchronizer of its own beside its pins,
  // which only forces that port's handshake output low; the port's flops
  // follow the pipelined core reset, so an early release at the edge never
  // opens a port by itself.
  logic core_rst_n;
  logic ring_sync_rst_n;
  logic west_port_rst_n;
  logic north_port_rst_n;
  logic east_port_rst_n;
  logic west_rst_n;
  logic east_rst_n;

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

  occ_reset_sync u_west_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(west_port_rst_n)
  );

  occ_reset_sync u_north_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(north_port_rst_n)
  );

  occ_reset_sync u_east_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(east_port_rst_n)
  );

  // One stage toward each end of the spine
  occ_spine_pipe #(
    .WIDTH  (1),
    .STAGES (1),
    .RESET_W(0)
  ) u_west_reset_stage (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (core_rst_n),
    .q    (west_rst_n)
  );

  occ_spine_pipe #(
    .WIDTH  (1),
    .STAGES (1),
    .RESET_W(0)
  ) u_east_reset_stage (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (core_rst_n),
    .q    (east_rst_n)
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
  logic                 control_launch;
  logic                 control_idle;
  logic                 status_launch_unused;
  logic                 status_idle_unused;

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
  logic [TILES-1:0]     tile_active;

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
    .control_launch     (control_launch),
    .tile_active        (status_ring[STATUS_W-1:25]),
    .bin_count          (status_ring[24:9]),
    .lanes              (status_ring[8:5]),
    .loaded             (status_ring[4]),
    .in_flight          (status_ring[3]),
    .tile_enable_waiting(status_ring[2]),
    .error_lane         (status_ring[1]),
    .error_echo         (status_ring[0])
  );

  // A status sample from a core that lost its configuration asks for the
  // whole set again, unless a control transfer is already under way.
  assign control_update = ring_written | (status_capture & ~status_ring[4] & control_idle);

  occ_xfer_send #(
    .WIDTH(CONTROL_W)
  ) u_control_send (
    .clk    (ring_clk),
    .rst_n  (ring_sync_rst_n),
    .update (control_update),
    .data_in({ring_generation, ring_tile_enable, ring_enable}),
    .ack_in (control_ack),
    .req    (control_req),
    .data_q (control_ring),
    .launch (control_launch),
    .idle   (control_idle)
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

  assign status_core = {tile_active, bin_count, lanes, loaded, in_flight, tile_enable_waiting, error_lane, error_echo};

  occ_xfer_send #(
    .WIDTH(STATUS_W)
  ) u_status_send (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .update (1'b1),
    .data_in(status_core),
    .ack_in (status_ack),
    .req    (status_req),
    .data_q (status_held),
    .launch (status_launch_unused),
    .idle   (status_idle_unused)
  );

  occ_xfer_recv #(
    .WIDTH      (STATUS_W),
    .RESET_VALUE({TILE_EN_RESET[TILES-1:0], 16'd0, 4'(LANES < TILES ? LANES : TILES), 5'd0})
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
  // Tile ports
  // ---------------------------------------------------------------------------
  logic [SLOT_W-1:0]      tile_slot       [TILES];
  logic [TILES-1:0]       tile_tri_valid;
  logic [TILES-1:0]       tile_mask_req;
  logic [TILES-1:0]       tile_mask_valid;
  logic [MASK_W-1:0]      tile_mask_data  [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_in    [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_out   [TILES];

  // ---------------------------------------------------------------------------
  // Dispatcher (west edge)
  // ---------------------------------------------------------------------------
  logic [LANES*SLOT_W-1:0] issued_beat;
  logic [LANES-1:0]        route_valid;
  logic [TILE_BITS-1:0]    route_tile [LANES];
  logic                    return_valid;
  logic [TILE_BITS-1:0]    return_tile;
  logic                    west_return_valid;
  logic [TILE_BITS-1:0]    west_return_tile;
  logic                    dispatch_busy;

  occ_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (west_rst_n),
    .port_rst_n         (west_port_rst_n),
    .run                (run),
    .smp_valid          (smp_valid),
    .smp_ready          (smp_ready),
    .smp_data           (smp_data),
    .tile_enable_request(core_tile_enable),
    .return_valid       (west_return_valid),
    .return_tile        (west_return_tile),
    .beat               (issued_beat),
    .route_valid        (route_valid),
    .route_tile         (route_tile),
    .error_event        (error_event),
    .lanes              (lanes),
    .tile_enable_waiting(tile_enable_waiting),
    .tile_active        (tile_active),
    .busy               (dispatch_busy)
  );

  // Bank returns from the merger, one stage toward the west edge
  occ_spine_pipe #(
    .WIDTH  (TILE_BITS + 1),
    .STAGES (1),
    .RESET_W(1)
  ) u_return_stage (
    .clk  (clk),
    .rst_n(west_rst_n),
    .d    ({return_tile, return_valid}),
    .q    ({west_return_tile, west_return_valid})
  );

  // ---------------------------------------------------------------------------
  // Slot delivery along the spine
  // ---------------------------------------------------------------------------
  // The issued beat and each lane's tile pass a west stage, which feeds the
  // west tiles, a center stage and an east stage, which feeds the east
  // tiles. The lane valids are the low bits of each stage.
  localparam int ROUTE_W = LANES * (TILE_BITS + 1);
  localparam int SLOTS_W = LANES * SLOT_W + ROUTE_W;

  logic [ROUTE_W-1:0] issued_route;
  logic [SLOTS_W-1:0] west_slots;
  logic [SLOTS_W-1:0] center_slots;
  logic [SLOTS_W-1:0] east_slots;

  for (genvar j = 0; j < LANES; j++) begin : g_route
    assign issued_route[LANES + TILE_BITS*j +: TILE_BITS] = route_tile[j];
  end
  assign issued_route[LANES-1:0] = route_valid;

  occ_spine_pipe #(
    .WIDTH  (SLOTS_W),
    .STAGES (1),
    .RESET_W(LANES)
  ) u_slot_west_stage (
    .clk  (clk),
    .rst_n(west_rst_n),
    .d    ({issued_beat, issued_route}),
    .q    (west_slots)
  );

  occ_spine_pipe #(
    .WIDTH  (SLOTS_W),
    .STAGES (1),
    .RESET_W(LANES)
  ) u_slot_center_stage (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (west_slots),
    .q    (center_slots)
  );

  occ_spine_pipe #(
    .WIDTH  (SLOTS_W),
    .STAGES (1),
    .RESET_W(LANES)
  ) u_slot_east_stage (
    .clk  (clk),
    .rst_n(east_rst_n),
    .d    (center_slots),
    .q    (east_slots)
  );

  // ---------------------------------------------------------------------------
  // Bin order (center column)
  // ---------------------------------------------------------------------------
  // Bins enter in the order of their closing slots, taken from the west
  // stage one cycle after issue.
  logic [LANES-1:0]     west_close;
  logic [TILE_BITS-1:0] west_close_tile [LANES];
  logic                 tri_order_valid;
  logic [TILE_BITS-1:0] tri_order_tile;
  logic                 tri_order_advance;
  logic                 merge_order_valid;
  logic [TILE_BITS-1:0] merge_order_tile;
  logic                 merge_order_advance;

  for (genvar j = 0; j < LANES; j++) begin : g_close
    assign west_close[j]      = west_slots[j] & west_slots[ROUTE_W + SLOT_W*j + SLOT_LAST];
    assign west_close_tile[j] = west_slots[LANES + TILE_BITS*j +: TILE_BITS];
  end

  occ_bin_order u_bin_order (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .append       (west_close),
    .append_tile  (west_close_tile),
    .tri_valid    (tri_order_valid),
    .tri_tile     (tri_order_tile),
    .tri_advance  (tri_order_advance),
    .merge_valid  (merge_order_valid),
    .merge_tile   (merge_order_tile),
    .merge_advance(merge_order_advance)
  );

  // ---------------------------------------------------------------------------
  // Triangle path (north half of the center column)
  // ---------------------------------------------------------------------------
  logic [TILES-1:0]     bus_tri_valid;
  logic [TRI_BUS_W-1:0] bus_tri_data;
  logic [TILES-1:0]     bus_tri_credit;
  logic [TRI_BUS_W-1:0] west_tri_data;
  logic [TRI_BUS_W-1:0] east_tri_data;

  occ_tri_path u_tri_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (north_port_rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_data     (tri_data),
    .order_valid  (tri_order_valid),
    .order_tile   (tri_order_tile),
    .order_advance(tri_order_advance),
    .bus_valid    (bus_tri_valid),
    .bus_data     (bus_tri_data),
    .tile_credit  (bus_tri_credit)
  );

  // One stage of the broadcast bus toward each end of the spine
  occ_spine_pipe #(
    .WIDTH  (TRI_BUS_W),
    .STAGES (1),
    .RESET_W(0)
  ) u_tri_west_stage (
    .clk  (clk),
    .rst_n(west_rst_n),
    .d    (bus_tri_data),
    .q    (west_tri_data)
  );

  occ_spine_pipe #(
    .WIDTH  (TRI_BUS_W),
    .STAGES (1),
    .RESET_W(0)
  ) u_tri_east_stage (
    .clk  (clk),
    .rst_n(east_rst_n),
    .d    (bus_tri_data),
    .q    (east_tri_data)
  );

  // ---------------------------------------------------------------------------
  // Merger, mask bus and output buffer
  // ---------------------------------------------------------------------------
  logic              mask_seen;
  logic              bus_valid;
  logic [MASK_W-1:0] bus_data;
  logic [TILES-1:0]  bus_mask_req;
  logic              mask_leave;
  logic              center_leave;
  logic              mask_holding;
  logic              merge_busy;

  occ_mask_bus #(
    .EAST(EAST_TILES)
  ) u_mask_bus (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .west_rst_n(west_rst_n),
    .east_rst_n(east_rst_n),
    .tile_valid(tile_mask_valid),
    .tile_data (tile_mask_data),
    .seen      (mask_seen),
    .out_valid (bus_valid),
    .out_data  (bus_data)
  );

  occ_merge #(
    .FIFO_DEPTH(8)
  ) u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .order_valid  (merge_order_valid),
    .order_tile   (merge_order_tile),
    .order_advance(merge_order_advance),
    .seen         (mask_seen),
    .leave        (center_leave),
    .mask_req     (bus_mask_req),
    .return_valid (return_valid),
    .return_tile  (return_tile),
    .busy         (merge_busy)
  );

  // The port register, the two entries ahead of it and the buffer of five
  // hold eight beats, which the merger's eight credits cover.
  occ_mask_out #(
    .DEPTH(5)
  ) u_mask_out (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .port_rst_n(east_port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (bus_valid),
    .in_data   (bus_data),
    .msk_valid (msk_valid),
    .msk_ready (msk_ready),
    .msk_data  (msk_data),
    .leave     (mask_leave),
    .holding   (mask_holding),
    .bin_count (bin_count)
  );

  // Credits back from the east edge
  occ_spine_pipe #(
    .WIDTH  (1),
    .STAGES (1),
    .RESET_W(1)
  ) u_leave_stage (
    .clk  (clk),
    .rst_n(east_rst_n),
    .d    (mask_leave),
    .q    (center_leave)
  );

  assign in_flight = dispatch_busy | merge_busy | mask_holding;

  // ---------------------------------------------------------------------------
  // Tile array
  // ---------------------------------------------------------------------------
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

    // Side of the spine
    logic [SLOTS_W-1:0]   side_slots;
    logic [TRI_BUS_W-1:0] side_tri_data;
    logic                 side_rst_n;

    if (EAST_TILES[t]) begin : g_east
      assign side_slots    = east_slots;
      assign side_tri_data = east_tri_data;
      assign side_rst_n    = east_rst_n;
    end else begin : g_west
      assign side_slots    = west_slots;
      assign side_tri_data = west_tri_data;
      assign side_rst_n    = west_rst_n;
    end

    // Lane select beside the tile
    occ_lane_mux #(
      .TILE(t)
    ) u_lane_mux (
      .clk        (clk),
      .rst_n      (side_rst_n),
      .beat       (side_slots[SLOTS_W-1:ROUTE_W]),
      .route_valid(side_slots[LANES-1:0]),
      .route_tile (side_slots[ROUTE_W-1:LANES]),
      .slot       (tile_slot[t])
    );

    // Triangle valid and mask request out, credit back, one stage between
    // the center column and the tile
    logic tile_credit;

    occ_spine_pipe #(
      .WIDTH  (3),
      .STAGES (1),
      .RESET_W(3)
    ) u_link_stage (
      .clk  (clk),
      .rst_n(side_rst_n),
      .d    ({tile_credit, bus_mask_req[t], bus_tri_valid[t]}),
      .q    ({bus_tri_credit[t], tile_mask_req[t], tile_tri_valid[t]})
    );

    occ_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n[t]),
      .slot_data (tile_slot[t]),
      .tri_valid (tile_tri_valid[t]),
      .tri_data  (side_tri_data),
      .tri_credit(tile_credit),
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

endmodule
