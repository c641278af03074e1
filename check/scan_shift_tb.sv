// =============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int WINDOW = 256;

  // ---------------------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------------------
  // Both clocks run in phase at the shift period, and every functional input
  // is held low.
  logic              clk       = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  if (TOP_LEVEL) begin : g_top
    occ u_dut (
      .clk            (clk),
      .rst_n          (1'b1),
      .smp_valid      (1'b0),
      .smp_ready      (),
      .smp_data       ('0),
      .tri_valid      (1'b0),
      .tri_ready      (),
      .tri_data       ('0),
      .msk_valid      (),
      .msk_ready      (1'b0),
      .msk_data       (),
      .ring_clk       (clk),
      .ring_rst_n     (1'b1),
      .ring_in_valid  (1'b0),
      .ring_in_data   ('0),
      .ring_out_valid (),
      .ring_out_data  (),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_tile
    occ_tile u_dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .slot_data  ('0),
      .tri_valid  (1'b0),
      .tri_data   ('0),
      .tri_credit (),
      .mask_req   (1'b0),
      .mask_valid (),
      .mask_data  (),
      .scan_mode  (scan_mode),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // ---------------------------------------------------------------------------
  // Patterns and comparison
  // ---------------------------------------------------------------------------
  // Each chain gets a pattern of its own, so a chain that leaves through
  // another chain's output fails too. The bit driven before rising edge n is
  // due at the output after edge n + length, inverted where the chain inverts.
  logic [CHAINS-1:0] sent [$];
  logic [31:0]       lfsr [CHAINS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];
  int                longest;
  int                failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]        = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
      longest            = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end

    for (int edges = 0; edges < longest + WINDOW; edges++) begin
      logic [CHAINS-1:0] bits;

      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hA300_0001 : 32'h0);
      end
      sent.push_back(bits);
      scan_in = bits;

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges + 1 - CHAIN_LENGTH[chain];
        if (index >= 0 && index < WINDOW) begin
          if (scan_out[chain] !== (sent[index][chain] ^ CHAIN_INVERT[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = index;
            end
          end
        end
      end
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("PASS  chain %0d  %0d bits back after %0d cycles, %s", chain, WINDOW,
                 CHAIN_LENGTH[chain], CHAIN_INVERT[chain] ? "inverted" : "true");
      end else begin
        failures++;
        $display("FAIL  chain %0d  %0d of %0d bits wrong after %0d cycles, %s, first at bit %0d",
                 chain, wrong[chain], WINDOW, CHAIN_LENGTH[chain],
                 CHAIN_INVERT[chain] ? "inverted" : "true", first_wrong[chain]);
      end
    end
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
