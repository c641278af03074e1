// =============================================================================
// occ_ztest.sv : visibility of four pixels and bin accumulator
// =============================================================================

module occ_ztest (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [63:0]      read_depth,

  input  logic             pixel_write,
  input  logic             pixel_clear_all,
  input  logic             pixel_bin_end,
  input  logic             pixel_first,
  input  logic [3:0]       pixel_group,
  input  logic [3:0]       pixel_cover,
  input  logic [3:0][18:0] pixel_overlay,
  input  logic [7:0]       pixel_slope,

  output logic             acc_ready,
  input  logic             acc_taken,
  output logic [511:0]     acc
);

  // ---------------------------------------------------------------------------
  // Scene depth register
  // ---------------------------------------------------------------------------
  // Taken in the same cycle as the raster's pixel registers.
  logic [3:0][15:0] scene_q;

  always_ff @(posedge clk) begin
    scene_q <= read_depth;
  end

  // ---------------------------------------------------------------------------
  // Subtract
  // ---------------------------------------------------------------------------
  // A negative difference gives 0 whatever the slope, and any difference of
  // 65536 or more saturates to 255 for every slope above 0, so the difference
  // is clipped to 16 bits before the multiply.
  logic [3:0][15:0] clipped;

  for (genvar n = 0; n < 4; n++) begin : g_subtract
    logic [18:0] difference;

    assign difference = {3'b000, scene_q[n]} - pixel_overlay[n];

    always_comb begin
      if (!pixel_cover[n] || difference[18]) begin
        clipped[n] = 16'h0000;
      end else if (difference[17:16] != 2'b00) begin
        clipped[n] = 16'hFFFF;
      end else begin
        clipped[n] = difference[15:0];
      end
    end
  end

  logic             diff_write_q;
  logic             diff_clear_all_q;
  logic             diff_bin_end_q;
  logic             diff_first_q;
  logic [3:0]       diff_group_q;
  logic [7:0]       diff_slope_q;
  logic [3:0][15:0] diff_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      diff_write_q     <= 1'b0;
      diff_clear_all_q <= 1'b0;
      diff_bin_end_q   <= 1'b0;
    end else begin
      diff_write_q     <= pixel_write;
      diff_clear_all_q <= pixel_clear_all;
      diff_bin_end_q   <= pixel_bin_end;
    end
  end

  always_ff @(posedge clk) begin
    diff_first_q <= pixel_first;
    diff_group_q <= pixel_group;
    diff_slope_q <= pixel_slope;
    diff_q       <= clipped;
  end

  // ---------------------------------------------------------------------------
  // Multiply
  // ---------------------------------------------------------------------------
  // Split by slope nibble. The two partial products are added in the next
  // stage to keep each stage near eight gate levels.
  logic             prod_write_q;
  logic             prod_clear_all_q;
  logic             prod_bin_end_q;
  logic             prod_first_q;
  logic [3:0]       prod_group_q;
  logic [3:0][19:0] prod_low_q;
  logic [3:0][19:0] prod_high_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      prod_write_q     <= 1'b0;
      prod_clear_all_q <= 1'b0;
      prod_bin_end_q   <= 1'b0;
    end else begin
      prod_write_q     <= diff_write_q;
      prod_clear_all_q <= diff_clear_all_q;
      prod_bin_end_q   <= diff_bin_end_q;
    end
  end

  always_ff @(posedge clk) begin
    prod_first_q <= diff_first_q;
    prod_group_q <= diff_group_q;
    for (int n = 0; n < 4; n++) begin
      prod_low_q[n]  <= 20'(diff_q[n]) * 20'(diff_slope_q[3:0]);
      prod_high_q[n] <= 20'(diff_q[n]) * 20'(diff_slope_q[7:4]);
    end
  end

  // ---------------------------------------------------------------------------
  // Clamp
  // ---------------------------------------------------------------------------
  logic [3:0][7:0] visibility;
  logic [31:0]     previous;
  logic [31:0]     acc_group [16];

  for (genvar n = 0; n < 4; n++) begin : g_clamp
    // The low byte only carries into the result
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product       = {4'h0, prod_low_q[n]} + {prod_high_q[n], 4'h0};
    assign visibility[n] = (product[23:16] != 8'h00) ? 8'hFF : product[15:8];
  end

  // Reading the accumulator a stage early is safe: one group is written at
  // most once every 16 cycles.
  always_comb begin
    previous = '0;
    for (int g = 0; g < 16; g++) begin
      previous |= {32{prod_group_q == 4'(g)}} & acc_group[g];
    end
  end

  logic            vis_write_q;
  logic            vis_clear_all_q;
  logic            vis_bin_end_q;
  logic            vis_first_q;
  logic [3:0]      vis_group_q;
  logic [3:0][7:0] vis_q;
  logic [3:0][7:0] previous_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      vis_write_q     <= 1'b0;
      vis_clear_all_q <= 1'b0;
      vis_bin_end_q   <= 1'b0;
    end else begin
      vis_write_q     <= prod_write_q;
      vis_clear_all_q <= prod_clear_all_q;
      vis_bin_end_q   <= prod_bin_end_q;
    end
  end

  always_ff @(posedge clk) begin
    vis_first_q <= prod_first_q;
    vis_group_q <= prod_group_q;
    vis_q       <= visibility;
    previous_q  <= previous;
  end

  // ---------------------------------------------------------------------------
  // Maximum into the accumulator
  // ---------------------------------------------------------------------------
  // The first triangle of a bin overwrites every group, so the accumulator
  // needs no clear between bins.
  logic [3:0][7:0] maximum;

  for (genvar n = 0; n < 4; n++) begin : g_maximum
    assign maximum[n] = (vis_first_q || vis_q[n] > previous_q[n]) ? vis_q[n] : previous_q[n];
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic        group_clk;
    logic [31:0] group_q;

    occ_clock_gate u_gate (
      .clk       (clk),
      .enable    ((vis_write_q & (vis_group_q == 4'(g))) | vis_clear_all_q),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_q <= maximum;
    end

    assign acc_group[g]      = group_q;
    assign acc[32*g +: 32] = group_q;
  end

  // ---------------------------------------------------------------------------
  // Bin complete
  // ---------------------------------------------------------------------------
  logic acc_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_ready_q <= 1'b0;
    end else if (vis_bin_end_q) begin
      acc_ready_q <= 1'b1;
    end else if (acc_taken) begin
      acc_ready_q <= 1'b0;
    end
  end

  // Checks start after eight reset edges in a row, because flops start at
  // random values in simulation, and a random start can show the pipelined
  // reset for a few edges. An unknown reset counts as released. Only the
  // assertions read the flag, so synthesis drops it.
  logic [3:0] reset_edges = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (reset_edges != 4'd8) begin
      if (reset) begin
        reset_edges <= reset_edges + 4'd1;
      end else begin
        reset_edges <= 4'd0;
      end
    end
  end

  assign checks_armed = (reset_edges == 4'd8);

  // A finished bin leaves before the next bin writes. The two banks make this
  // hold, because a third bin cannot open while the pack buffer is full.
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && acc_ready_q && !acc_taken) begin
      assert (!(vis_write_q || vis_clear_all_q));
    end
  end

  assign acc_ready = acc_ready_q;

endmodule
