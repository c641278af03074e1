// =============================================================================
// reset_x_tb.sv : control outputs known after the minimum resets
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb #(
  parameter bit TOP_LEVEL = 1'b1
);

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES       = 400;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.3705 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------
  // The names are the level's control outputs: the ready and valid outputs
  // at the top, the mask valid and triangle credit at the tile.
  logic [3:0] core_controls;
  logic       ring_control;
  string      core_names [4];

  if (TOP_LEVEL) begin : g_top
    wire smp_ready;
    wire tri_ready;
    wire msk_valid;
    wire ring_out_valid;

    occ u_dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .smp_valid      (1'b0),
      .smp_ready      (smp_ready),
      .smp_data       ('0),
      .tri_valid      (1'b0),
      .tri_ready      (tri_ready),
      .tri_data       ('0),
      .msk_valid      (msk_valid),
      .msk_ready      (1'b1),
      .msk_data       (),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_valid  (1'b0),
      .ring_in_data   ('0),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (),
      .scan_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        ('0),
      .scan_out       ()
    );

    assign core_controls = {1'b0, msk_valid, tri_ready, smp_ready};
    assign ring_control  = ring_out_valid;
    initial core_names = '{"smp_ready", "tri_ready", "msk_valid", ""};
  end else begin : g_tile
    wire tri_credit;
    wire mask_valid;

    occ_tile u_dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .slot_data  ('0),
      .tri_valid  (1'b0),
      .tri_data   ('0),
      .tri_credit (tri_credit),
      .mask_req   (1'b0),
      .mask_valid (mask_valid),
      .mask_data  (),
      .scan_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    ('0),
      .scan_out   ()
    );

    assign core_controls = {2'b00, mask_valid, tri_credit};
    assign ring_control  = 1'b0;
    initial core_names = '{"tri_credit", "mask_valid", "", ""};
  end

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ---------------------------------------------------------------------------
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks from each release on
  // ---------------------------------------------------------------------------
  int unknown [5];
  int first_unknown [5];
  int core_checks;
  int ring_checks;

  initial begin
    for (int index = 0; index < 5; index++) begin
      unknown[index]       = 0;
      first_unknown[index] = -1;
    end
    core_checks = 0;
    ring_checks = 0;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < 4; index++) begin
        if (core_names[index] != "" && $isunknown(core_controls[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = core_checks;
          end
        end
      end
      core_checks++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && TOP_LEVEL) begin
      if ($isunknown(ring_control)) begin
        unknown[4]++;
        if (first_unknown[4] < 0) begin
          first_unknown[4] = ring_checks;
        end
      end
      ring_checks++;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  initial begin
    int failures;
    string name;
    int    checks;

    wait (rst_n && ring_rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    failures = 0;
    for (int index = 0; index < 5; index++) begin
      name   = (index < 4) ? core_names[index] : (TOP_LEVEL ? "ring_out_valid" : "");
      checks = (index < 4) ? core_checks : ring_checks;
      if (name == "") begin
        continue;
      end
      if (unknown[index] == 0) begin
        $display("PASS  %s known in all %0d cycles after its reset", name, checks);
      end else begin
        failures++;
        $display("FAIL  %s unknown in %0d of %0d cycles after its reset, first in cycle %0d",
                 name, unknown[index], checks, first_unknown[index]);
      end
    end
    if (failures > 0) begin
      $error("RESET X FAIL: %0d control outputs", failures);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule

// Level tops
module reset_x_top_tb;
  reset_x_tb #(.TOP_LEVEL(1'b1)) u_bench ();
endmodule

module reset_x_tile_tb;
  reset_x_tb #(.TOP_LEVEL(1'b0)) u_bench ();
endmodule
