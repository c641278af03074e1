// =============================================================================
// occ_raster.sv : edge and depth plane walk, four pixels a cycle
// =============================================================================

module occ_raster
  import occ_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  output logic             ready,
  input  logic             load,
  input  logic [241:0]     load_triangle,
  input  logic             load_has_triangle,
  input  logic             load_last,
  input  logic             load_first,
  input  logic             load_bank,

  output logic             read_bank,
  output logic [15:0]      read_select,

  output logic             pixel_write,
  output logic             pixel_clear_all,
  output logic             pixel_bin_end,
  output logic             pixel_first,
  output logic [3:0]       pixel_group,
  output logic [3:0]       pixel_cover,
  output logic [3:0][18:0] pixel_overlay,
  output logic [7:0]       pixel_slope
);

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------
  // A triangle walks 16 groups. A closing marker without a triangle makes a
  // single pass that clears the accumulator when it is the whole bin.
  logic       busy_q;
  logic [3:0] group_q;
  logic       empty_q;
  logic       last_q;
  logic       first_q;
  logic       bank_q;
  logic       ending;
  logic       odd_group;

  assign ending    = busy_q & (empty_q | (&group_q));
  assign ready     = ~busy_q | ending;
  assign odd_group = group_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else if (load) begin
      busy_q <= 1'b1;
    end else if (ending) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      group_q <= 4'd0;
    end else if (busy_q) begin
      group_q <= group_q + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Triangle parameters
  // ---------------------------------------------------------------------------
  logic              params_clk;
  logic              walk_clk;
  logic [2:0][15:0]  dx_q;
  logic [2:0][17:0]  dx3_q;
  logic [2:0][15:0]  dy_q;
  logic [19:0]       zdx_q;
  logic [21:0]       zdx3_q;
  logic [19:0]       zdy_q;
  logic [7:0]        slope_q;
  logic [2:0][17:0]  load_dx3;
  logic [21:0]       load_zdx3;

  occ_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  occ_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (load | busy_q),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  // Three steps in x are formed once a triangle, so that every pixel of a
  // group is a sum of two terms.
  for (genvar k = 0; k < 3; k++) begin : g_step
    logic [17:0] step;

    assign step        = 18'(signed'(load_triangle[TRI_EDGE_W*k + 24 +: 16]));
    assign load_dx3[k] = step + {step[16:0], 1'b0};
  end

  logic [21:0] zstep;

  assign zstep     = 22'(signed'(load_triangle[TRI_ZDX +: 20]));
  assign load_zdx3 = zstep + {zstep[20:0], 1'b0};

  always_ff @(posedge params_clk) begin
    for (int k = 0; k < 3; k++) begin
      dx_q[k]  <= load_triangle[TRI_EDGE_W*k + 24 +: 16];
      dx3_q[k] <= load_dx3[k];
      dy_q[k]  <= load_triangle[TRI_EDGE_W*k + 40 +: 16];
    end
    zdx_q   <= load_triangle[TRI_ZDX +: 20];
    zdx3_q  <= load_zdx3;
    zdy_q   <= load_triangle[TRI_ZDY +: 20];
    slope_q <= load_triangle[TRI_SLOPE +: 8];
    empty_q <= ~load_has_triangle;
    last_q  <= load_last;
    first_q <= load_first;
    bank_q  <= load_bank;
  end

  // ---------------------------------------------------------------------------
  // Edge walk
  // ---------------------------------------------------------------------------
  // The row value steps by dy at the end of each row, and the group base is
  // the row value or the row value plus 4 dx. 25 bits hold every legal value.
  logic [2:0][24:0] row_q;
  logic [2:0][24:0] base_q;
  logic [2:0][24:0] row_down;
  logic [2:0][24:0] row_across;
  logic [2:0][3:0]  outside;

  for (genvar k = 0; k < 3; k++) begin : g_edge
    logic [24:0] start;
    logic [24:0] dx;
    logic [24:0] dx2;

    // Only the sign of each pixel's edge value is kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] pixel1;
    logic [24:0] pixel2;
    logic [24:0] pixel3;
    /* verilator lint_on UNUSEDSIGNAL */

    assign start = 25'(signed'(load_triangle[TRI_EDGE_W*k +: 24]));
    assign dx    = 25'(signed'(dx_q[k]));
    assign dx2   = {dx[23:0], 1'b0};

    assign row_down[k]   = row_q[k] + 25'(signed'(dy_q[k]));
    assign row_across[k] = row_q[k] + {dx[22:0], 2'b00};

    always_ff @(posedge walk_clk) begin
      if (load) begin
        row_q[k]  <= start;
        base_q[k] <= start;
      end else if (odd_group) begin
        row_q[k]  <= row_down[k];
        base_q[k] <= row_down[k];
      end else begin
        base_q[k] <= row_across[k];
      end
    end

    assign pixel1 = base_q[k] + dx;
    assign pixel2 = base_q[k] + dx2;
    assign pixel3 = base_q[k] + 25'(signed'(dx3_q[k]));

    assign outside[k] = {pixel3[24], pixel2[24], pixel1[24], base_q[k][24]};
  end

  // ---------------------------------------------------------------------------
  // Depth plane walk
  // ---------------------------------------------------------------------------
  // 27 bits hold every legal plane value
  logic [26:0]      zrow_q;
  logic [26:0]      zbase_q;
  logic [26:0]      zstart;
  logic [26:0]      zdx;
  logic [26:0]      zdx2;
  logic [26:0]      zrow_down;
  logic [26:0]      zrow_across;
  logic [3:0][26:0] overlay;

  assign zstart      = 27'(signed'(load_triangle[TRI_Z0 +: 26]));
  assign zdx         = 27'(signed'(zdx_q));
  assign zdx2        = {zdx[25:0], 1'b0};
  assign zrow_down   = zrow_q + 27'(signed'(zdy_q));
  assign zrow_across = zrow_q + {zdx[24:0], 2'b00};

  always_ff @(posedge walk_clk) begin
    if (load) begin
      zrow_q  <= zstart;
      zbase_q <= zstart;
    end else if (odd_group) begin
      zrow_q  <= zrow_down;
      zbase_q <= zrow_down;
    end else begin
      zbase_q <= zrow_across;
    end
  end

  assign overlay[0] = zbase_q;
  assign overlay[1] = zbase_q + zdx;
  assign overlay[2] = zbase_q + zdx2;
  assign overlay[3] = zbase_q + 27'(signed'(zdx3_q));

  // ---------------------------------------------------------------------------
  // Bank read
  // ---------------------------------------------------------------------------
  assign read_bank   = bank_q;
  assign read_select = 16'b1 << group_q;

  // ---------------------------------------------------------------------------
  // Pixel stage registers
  // ---------------------------------------------------------------------------
  logic             write_q;
  logic             clear_all_q;
  logic             bin_end_q;
  logic             first_out_q;
  logic [3:0]       group_out_q;
  logic [3:0]       cover_q;
  logic [3:0][18:0] overlay_q;
  logic [7:0]       slope_out_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q     <= 1'b0;
      clear_all_q <= 1'b0;
      bin_end_q   <= 1'b0;
    end else begin
      write_q     <= busy_q & ~empty_q;
      clear_all_q <= busy_q & empty_q & first_q;
      bin_end_q   <= ending & last_q;
    end
  end

  always_ff @(posedge clk) begin
    first_out_q <= first_q;
    group_out_q <= group_q;
    slope_out_q <= slope_q;
    for (int n = 0; n < 4; n++) begin
      cover_q[n]   <= ~empty_q & ~outside[0][n] & ~outside[1][n] & ~outside[2][n];
      overlay_q[n] <= overlay[n][26:8];
    end
  end

  assign pixel_write     = write_q;
  assign pixel_clear_all = clear_all_q;
  assign pixel_bin_end   = bin_end_q;
  assign pixel_first     = first_out_q;
  assign pixel_group     = group_out_q;
  assign pixel_cover     = cover_q;
  assign pixel_overlay   = overlay_q;
  assign pixel_slope     = slope_out_q;

endmodule
