// =============================================================================
// occ_tile.sv : Twister-OCC tile, splat, raster and mask
// =============================================================================

module occ_tile
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SLOT_W-1:0]      slot_data,

  input  logic                   tri_valid,
  input  logic [TRI_BUS_W-1:0]   tri_data,
  output logic                   tri_credit,

  input  logic                   mask_req,
  output logic                   mask_valid,
  output logic [MASK_W-1:0]      mask_data,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // The reset from the top is synchronous, so it is registered like any other
  // input and used as a synchronous reset from here on.
  logic                 rst_n_q;
  logic [SLOT_W-1:0]    slot_q;
  logic                 tri_valid_q;
  logic [TRI_BUS_W-1:0] tri_data_q;
  logic                 mask_req_q;
  logic                 reset;

  always_ff @(posedge clk) begin
    rst_n_q     <= rst_n;
    slot_q      <= slot_data;
    tri_valid_q <= tri_valid;
    tri_data_q  <= tri_data;
    mask_req_q  <= mask_req;
  end

  assign reset = ~rst_n_q;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic [1:0]       close;
  logic [1:0]       clear;
  logic             read_bank;
  logic [15:0]      read_select;
  logic [63:0]      read_depth;

  logic             head_present;
  logic             head_has_triangle;
  logic             head_last;
  logic [241:0]     head_triangle;
  logic             pop;

  logic             raster_ready;
  logic             load;
  logic             load_first;
  logic             load_bank;

  logic             pixel_write;
  logic             pixel_clear_all;
  logic             pixel_bin_end;
  logic             pixel_first;
  logic [3:0]       pixel_group;
  logic [3:0]       pixel_cover;
  logic [3:0][18:0] pixel_overlay;
  logic [7:0]       pixel_slope;

  logic             acc_ready;
  logic             acc_taken;
  logic [511:0]     acc;
  logic             last_beat;

  occ_splat u_splat (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .slot        (slot_q),
    .close       (close),
    .clear       (clear),
    .read_bank   (read_bank),
    .read_select (read_select),
    .read_depth  (read_depth)
  );

  occ_tri_queue u_tri_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .bus_valid         (tri_valid_q),
    .bus_data          (tri_data_q),
    .head_present      (head_present),
    .head_has_triangle (head_has_triangle),
    .head_last         (head_last),
    .head_triangle     (head_triangle),
    .pop               (pop),
    .credit            (tri_credit)
  );

  occ_tile_ctrl u_ctrl (
    .clk               (clk),
    .reset             (reset),
    .close             (close),
    .clear             (clear),
    .head_present      (head_present),
    .head_has_triangle (head_has_triangle),
    .head_last         (head_last),
    .pop               (pop),
    .raster_ready      (raster_ready),
    .load              (load),
    .load_first        (load_first),
    .load_bank         (load_bank),
    .last_beat         (last_beat)
  );

  occ_raster u_raster (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ready             (raster_ready),
    .load              (load),
    .load_triangle     (head_triangle),
    .load_has_triangle (head_has_triangle),
    .load_last         (head_last),
    .load_first        (load_first),
    .load_bank         (load_bank),
    .read_bank         (read_bank),
    .read_select       (read_select),
    .pixel_write       (pixel_write),
    .pixel_clear_all   (pixel_clear_all),
    .pixel_bin_end     (pixel_bin_end),
    .pixel_first       (pixel_first),
    .pixel_group       (pixel_group),
    .pixel_cover       (pixel_cover),
    .pixel_overlay     (pixel_overlay),
    .pixel_slope       (pixel_slope)
  );

  occ_ztest u_ztest (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read_depth      (read_depth),
    .pixel_write     (pixel_write),
    .pixel_clear_all (pixel_clear_all),
    .pixel_bin_end   (pixel_bin_end),
    .pixel_first     (pixel_first),
    .pixel_group     (pixel_group),
    .pixel_cover     (pixel_cover),
    .pixel_overlay   (pixel_overlay),
    .pixel_slope     (pixel_slope),
    .acc_ready       (acc_ready),
    .acc_taken       (acc_taken),
    .acc             (acc)
  );

  occ_pack u_pack (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .acc_ready  (acc_ready),
    .acc_taken  (acc_taken),
    .acc        (acc),
    .mask_req   (mask_req_q),
    .last_beat  (last_beat),
    .mask_valid (mask_valid),
    .mask_data  (mask_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched in the layout. scan_mode has no use inside the
  // tile, which has no reset synchronizer.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = scan_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

endmodule
