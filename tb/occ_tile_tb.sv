// =============================================================================
// occ_tile_tb.sv : self-checking testbench of one tile
// =============================================================================

`timescale 1ns/1ps

module occ_tile_tb;

  import occ_ref_model::*;
  import occ_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the tile
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic [31:0]  slot_data;
  logic         tri_valid;
  logic [127:0] tri_data;
  logic         tri_credit;
  logic         mask_req;
  logic         mask_valid;
  logic [127:0] mask_data;
  logic         scan_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  occ_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_data  (slot_data),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_credit (tri_credit),
    .mask_req   (mask_req),
    .mask_valid (mask_valid),
    .mask_data  (mask_data),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int RESET_CYCLES = 16;
  localparam int QUEUE_DEPTH  = 2;
  localparam int BANKS        = 2;

  string  test_name;
  int     seed;
  real    period_ns;
  real    drive_ns;
  longint cycle;
  int     errors;

  occ_random rng;

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    real high_ns;

    period_ns = 0.741;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns  = $floor(period_ns * 500.0) / 1000.0;
    drive_ns = period_ns * 0.2;
    clk      = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(400_000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "BENCH FAIL");
  end

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and top-side state
  // ---------------------------------------------------------------------------
  typedef struct {
    int     bin;
    longint cycle;
  } request_t;

  occ_bin    stream[$];
  int        tri_early[$];
  int        tri_delay[$];
  int        req_delay[$];
  int        gap_before[$];

  int        slot_bin;
  int        slot_pos;
  int        gap_left;
  bit        bin_open;
  int        closed_bins;
  int        banks_busy;

  int        tri_bin;
  int        tri_pos;
  bit        tri_high_next;
  int        credits;
  int        triangles_sent;
  int        credits_returned;

  int        req_bin;
  request_t  requests[$];
  int        beat_index;
  longint    last_beat_cycle;
  int        retired;
  longint    last_progress;

  int        tri_rate;
  int        discarded;
  int        beats_checked;
  int        resets_done;

  // Reset schedule
  longint    reset_at[$];
  int        reset_left;
  bit        judged;
  bit        random_start;

  // Figures
  real       burst_least;
  int        burst_bins;
  longint    burst_first;
  longint    burst_last;
  int        burst_slots;
  int        over_rate;
  int        three_slots;
  real       three_rate;

  // Next inputs
  logic [31:0]  next_slot;
  logic         next_tri_valid;
  logic [127:0] next_tri_data;
  logic         next_mask_req;
  logic         next_rst_n;

  // ---------------------------------------------------------------------------
  // Bin lists of each test
  // ---------------------------------------------------------------------------
  task automatic add_bin(occ_bin bin, bit early, int triangle_delay, int request_delay, int gap);
    stream.push_back(bin);
    tri_early.push_back(early);
    tri_delay.push_back(triangle_delay);
    req_delay.push_back(request_delay);
    gap_before.push_back(gap);
  endtask

  task automatic build_workload();
    occ_bin bin;
    for (int n = 0; n < 36; n++) begin
      bin = make_bin(rng, rng.range(96, 160), rng.range(1, 3),
                     (n >= 12 && n < 24) ? PLACE_ONE_PIXEL : PLACE_UNIFORM, 0, 0);
      bin.burst = (n >= 12 && n < 24);
      add_bin(bin, 0, 0, 0, 0);
    end
  endtask

  // Three triangles every bin, then eight, with the triangles sent as soon as
  // each bin closes
  localparam int THREE_BINS = 24;

  task automatic build_triangles();
    occ_bin bin;
    for (int n = 0; n < THREE_BINS; n++) begin
      bin = make_bin(rng, rng.range(96, 160), 3, PLACE_UNIFORM, 0, 0);
      add_bin(bin, 0, 0, 0, 0);
    end
    for (int n = 0; n < 12; n++) begin
      bin = make_bin(rng, rng.range(96, 160), 8, PLACE_UNIFORM, 0, 10);
      add_bin(bin, rng.chance(30), 0, 0, 0);
    end
  endtask

  task automatic build_random(int count, int early_percent, int idle_percent);
    occ_bin bin;
    int     samples;
    for (int n = 0; n < count; n++) begin
      samples = rng.chance(10) ? rng.range(0, 2) : rng.range(0, 200);
      bin = make_bin(rng, samples, rng.range(0, 4),
                     placement_e'(rng.range(0, 2)), rng.chance(40) ? idle_percent : 0, 10);
      add_bin(bin, rng.chance(early_percent), rng.pick('{0, 0, 1, 3, 20}),
              rng.pick('{0, 0, 1, 2, 5, 40}), rng.chance(30) ? rng.range(1, 30) : 0);
    end
  endtask

  task automatic build_edges();
    occ_bin bin;
    int     positions[5] = '{0, 7, 8, 120, 127};

    // Each edge coordinate pair alone
    foreach (positions[i])
      foreach (positions[j]) begin
        bin = edge_probe_bin(positions[i], positions[j], rng.range(100, 60000));
        add_bin(bin, rng.chance(50), 0, 0, 0);
      end

    // Empty bins, bins without triangles, and extreme triangles
    for (int n = 0; n < 40; n++) begin
      case (n % 5)
        0: bin = make_bin(rng, 0, rng.range(0, 2), PLACE_EDGES, 0, 50);
        1: bin = make_bin(rng, rng.range(1, 40), 0, PLACE_EDGES, 10, 0);
        2: bin = make_bin(rng, rng.range(1, 60), rng.range(1, 4), PLACE_EDGES, 0, 100);
        3: bin = make_bin(rng, rng.range(20, 80), rng.range(1, 3), PLACE_ONE_PIXEL, 0, 50);
        default: bin = make_bin(rng, 0, 0, PLACE_UNIFORM, 0, 0);
      endcase
      add_bin(bin, rng.chance(50), rng.range(0, 2), rng.range(0, 3), rng.chance(20) ? rng.range(1, 5) : 0);
    end

    // Planes that leave 0 to 256 m at pixel (0, 0), and fields at their limits
    for (int n = 0; n < 24; n++)
      add_bin(directed_plane_bin(rng, n), rng.chance(50), rng.range(0, 2), rng.range(0, 3), 0);
  endtask

  // A beat with valid clear holds no triangle, so the tile must ignore its
  // other fields. They carry a plausible triangle or random bits here.
  function automatic triangle_t empty_beat(occ_random source, bit last);
    triangle_t beat;
    if (source.chance(50))
      beat = random_triangle(source, source.range(256, 60000), last);
    else
      beat = {source.next(), source.next(), source.next(), source.next()};
    beat[253:242] = '0;
    beat[254]     = 1'b0;
    beat[255]     = last;
    return beat;
  endfunction

  // Filled markers, a marker after the triangles of some bins, and beats
  // with both flags clear anywhere before a list's last beat. A generator
  // of its own leaves the rest of each test's stimulus unchanged.
  task automatic add_empty_beats(int marker_percent, int drop_percent);
    occ_random source;
    occ_bin    bin;
    int        position;

    source = new(seed + 7919);
    foreach (stream[n]) begin
      bin = stream[n];
      if (!bin.triangles[bin.triangles.size() - 1][254]) begin
        bin.triangles[bin.triangles.size() - 1] = empty_beat(source, 1'b1);
      end else if (source.chance(marker_percent)) begin
        bin.triangles[bin.triangles.size() - 1][255] = 1'b0;
        bin.triangles.push_back(empty_beat(source, 1'b1));
      end
      while (source.chance(drop_percent)) begin
        position = source.range(0, bin.triangles.size() - 1);
        bin.triangles.insert(position, empty_beat(source, 1'b0));
      end
      bin.finish();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset of the tile and of the bench's own side
  // ---------------------------------------------------------------------------
  // Bins that have seen any traffic are dropped, and the stream goes on with
  // the first untouched bin, as the top's own reset would do.
  task automatic discard_traffic();
    int fresh;
    fresh = slot_bin + ((slot_pos != 0) ? 1 : 0);
    if (tri_bin + ((tri_pos != 0 || tri_high_next) ? 1 : 0) > fresh)
      fresh = tri_bin + ((tri_pos != 0 || tri_high_next) ? 1 : 0);
    if (fresh > stream.size())
      fresh = stream.size();
    discarded    += fresh - retired;
    slot_bin      = fresh;
    slot_pos      = 0;
    gap_left      = 0;
    bin_open      = 0;
    closed_bins   = fresh;
    banks_busy    = 0;
    tri_bin       = fresh;
    tri_pos       = 0;
    tri_high_next = 0;
    credits       = QUEUE_DEPTH;
    req_bin       = fresh;
    requests      = {};
    beat_index    = 0;
    retired       = fresh;
    triangles_sent   = 0;
    credits_returned = 0;

    // The first bin after a reset opens, and takes a triangle, at once
    if (fresh < stream.size()) begin
      tri_early[fresh]  = 1;
      gap_before[fresh] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Outputs of the cycle that just ended
  // ---------------------------------------------------------------------------
  task automatic monitor();
    longint seen;
    seen = cycle - 1;

    if (!judged)
      return;

    if ($isunknown(mask_valid) || $isunknown(tri_credit)) begin
      fail("mask_valid or tri_credit unknown");
      return;
    end

    // Late cycles of a reset pulse: the tile must be quiet
    if (reset_left > 0) begin
      if (reset_left <= 4 && (mask_valid || tri_credit))
        fail("mask_valid or tri_credit high at the end of a reset pulse");
      if (reset_left <= 4 && mask_data !== '0)
        fail($sformatf("mask_data %h at the end of a reset pulse", mask_data));
      return;
    end

    if (tri_credit) begin
      credits++;
      credits_returned++;
      if (credits > QUEUE_DEPTH || credits_returned > triangles_sent)
        fail($sformatf("tri_credit without a triangle in the queue (%0d returned, %0d sent)",
                       credits_returned, triangles_sent));
    end

    if (mask_valid) begin
      if (requests.size() == 0) begin
        fail("mask beat without a request");
      end else begin
        if (beat_index == 0 && seen < requests[0].cycle + 2)
          fail($sformatf("first mask beat %0d cycles after its request", seen - requests[0].cycle));
        if (beat_index != 0 && seen != last_beat_cycle + 1)
          fail("mask beats of one bin not on consecutive cycles");
        if (mask_data !== mask_beat(stream[requests[0].bin].mask, beat_index))
          fail($sformatf("bin %0d beat %0d: got %h expected %h", requests[0].bin, beat_index,
                         mask_data, mask_beat(stream[requests[0].bin].mask, beat_index)));
        last_beat_cycle = seen;
        beats_checked++;
        beat_index++;
        if (beat_index == 4) begin
          if (seen - stream[requests[0].bin].first_cycle > longint'(stream[requests[0].bin].slots.size()) +
              16 * stream[requests[0].bin].triangles.size() + 24 + 64)
            over_rate++;
          void'(requests.pop_front());
          beat_index    = 0;
          banks_busy--;
          retired++;
          last_progress = cycle;
        end
      end
    end else begin
      // The top combines the tiles' mask buses with an OR
      if (mask_data !== '0)
        fail($sformatf("mask_data %h while mask_valid is low", mask_data));
      if (beat_index != 0)
        fail("mask beats of one bin not on consecutive cycles");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Inputs of the cycle that starts now
  // ---------------------------------------------------------------------------
  function automatic bit triangle_ready(int bin);
    if (bin >= stream.size())
      return 0;
    if (tri_early[bin])
      return 1;
    return bin < closed_bins && cycle >= stream[bin].close_cycle + tri_delay[bin];
  endfunction

  task automatic plan();
    occ_bin bin;
    slot_t  slot;

    next_slot      = '0;
    next_tri_valid = 1'b0;
    next_tri_data  = '0;
    next_mask_req  = 1'b0;
    next_rst_n     = 1'b1;

    // Reset pulse
    if (reset_at.size() != 0 && cycle == reset_at[0]) begin
      void'(reset_at.pop_front());
      reset_left = RESET_CYCLES;
      resets_done++;
      // In-flight inputs still arrive in the first cycle of the pulse
      next_slot      = slot_data;
      next_tri_valid = tri_valid;
      next_tri_data  = tri_data;
      next_mask_req  = mask_req;
      discard_traffic();
    end

    if (reset_left > 0) begin
      next_rst_n = 1'b0;
      reset_left--;
      last_progress = cycle;
      return;
    end

    // Slots: one a cycle, a new bin only on a free bank
    if (slot_bin < stream.size()) begin
      bin = stream[slot_bin];
      if (slot_pos == 0 && gap_left > 0) begin
        gap_left--;
      end else if (slot_pos != 0 || (!bin_open && banks_busy < BANKS)) begin
        slot = bin.slots[slot_pos];
        next_slot = slot;
        if (slot_pos == 0) begin
          bin_open        = 1;
          banks_busy++;
          bin.first_cycle = cycle;
        end
        slot_pos++;
        if (slot_pos == bin.slots.size()) begin
          bin_open        = 0;
          bin.close_cycle = cycle;
          closed_bins++;
          slot_bin++;
          slot_pos = 0;
          if (slot_bin < stream.size())
            gap_left = gap_before[slot_bin];
          if (bin.burst) begin
            burst_bins++;
            burst_slots += bin.busy_slots();
            if (burst_first < 0)
              burst_first = bin.first_cycle;
            burst_last = cycle;
            if (real'(bin.busy_slots()) / real'(cycle - bin.first_cycle + 1) < burst_least)
              burst_least = real'(bin.busy_slots()) / real'(cycle - bin.first_cycle + 1);
          end
        end
      end
    end

    // Triangles: two bus beats on consecutive cycles, each against a credit
    if (tri_high_next) begin
      next_tri_valid = 1'b1;
      next_tri_data  = stream[tri_bin].triangles[tri_pos][255:128];
      tri_high_next  = 0;
      tri_pos++;
      if (tri_pos == stream[tri_bin].triangles.size()) begin
        tri_pos = 0;
        tri_bin++;
      end
    end else if (credits > 0 && triangle_ready(tri_bin) && rng.chance(tri_rate)) begin
      next_tri_valid = 1'b1;
      next_tri_data  = stream[tri_bin].triangles[tri_pos][127:0];
      tri_high_next  = 1;
      credits--;
      triangles_sent++;
    end

    // Mask requests: in bin order, at most two open
    if (req_bin < closed_bins && requests.size() < 2 &&
        cycle >= stream[req_bin].close_cycle + req_delay[req_bin]) begin
      next_mask_req = 1'b1;
      requests.push_back('{bin: req_bin, cycle: cycle});
      req_bin++;
    end
  endtask

  task automatic apply();
    slot_data = next_slot;
    tri_valid = next_tri_valid;
    tri_data  = next_tri_data;
    mask_req  = next_mask_req;
    rst_n     = next_rst_n;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);

    errors        = 0;
    cycle         = 0;
    judged        = 0;
    tri_rate      = 100;
    burst_least   = 1.0e9;
    burst_bins    = 0;
    burst_slots   = 0;
    burst_first   = -1;
    burst_last    = -1;
    over_rate     = 0;
    discarded     = 0;
    beats_checked = 0;
    resets_done   = 0;
    random_start  = 0;
    reset_left    = 0;
    slot_bin      = 0;
    slot_pos      = 0;
    tri_bin       = 0;
    tri_pos       = 0;
    tri_high_next = 0;
    retired       = 0;
    last_progress = 0;

    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    slot_data = '0;
    tri_valid = 1'b0;
    tri_data  = '0;
    mask_req  = 1'b0;
    rst_n     = 1'b0;

    case (test_name)
      "workload": build_workload();
      "random": begin
        tri_rate = 60;
        build_random(150, 30, 20);
        add_empty_beats(30, 20);
      end
      "early": begin
        build_random(120, 100, 10);
        add_empty_beats(30, 20);
      end
      "edges": begin
        build_edges();
        add_empty_beats(50, 30);
      end
      "triangles": build_triangles();
      "reset": begin
        build_random(90, 50, 10);
        add_empty_beats(30, 20);
        random_start = 1;
        for (int r = 0; r < 10; r++)
          reset_at.push_back(longint'(200 + r * 600 + rng.range(0, 400)));
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "BENCH FAIL");
      end
    endcase

    // Start: from the simulator's own start state in the reset test, where
    // the first pulse comes after some cycles of unknown traffic
    if (random_start) begin
      rst_n = 1'b1;
      repeat (5) @(posedge clk);
    end
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    discard_traffic();
    discarded = 0;
    judged    = 1;
    #(drive_ns);

    // First cycle after the reset carries traffic
    plan();
    apply();

    while (retired < stream.size()) begin
      @(posedge clk);
      cycle++;
      monitor();
      plan();
      #(drive_ns);
      apply();
      if (cycle - last_progress > 5000) begin
        fail($sformatf("no bin retired for 5000 cycles (retired %0d of %0d)", retired, stream.size()));
        $fatal(1, "BENCH FAIL");
      end
    end

    // Quiet tail: no stray beats or credits
    repeat (40) begin
      @(posedge clk);
      cycle++;
      monitor();
      plan();
      #(drive_ns);
      apply();
    end
    if (credits != QUEUE_DEPTH)
      fail($sformatf("%0d credits held at the end, expected %0d", credits, QUEUE_DEPTH));

    $display("tile bench %s seed %0d: %0d bins, %0d mask beats checked, %0d resets discarded %0d bins, %0d cycles",
             test_name, seed, stream.size() - discarded, beats_checked, resets_done, discarded, cycle);
    if (burst_bins > 0) begin
      $display("one-pixel segment: %0d bins, %0d slots in %0d cycles at the tile input",
               burst_bins, burst_slots, burst_last - burst_first + 1);
      $display("FIGURE burst_samples_per_cycle %0.3f", burst_least);
    end
    if (test_name == "triangles") begin
      three_slots = 0;
      for (int n = 0; n < THREE_BINS; n++)
        three_slots += stream[n].slots.size();
      three_rate = real'(three_slots) / real'(stream[THREE_BINS - 1].close_cycle - stream[0].first_cycle + 1);
      $display("three triangles a bin: %0d slots in %0d cycles at the tile input", three_slots,
               stream[THREE_BINS - 1].close_cycle - stream[0].first_cycle + 1);
      $display("FIGURE tile_three_triangle_slots_per_cycle %0.3f", three_rate);
      if (three_rate < 0.95)
        fail($sformatf("three triangles a bin: %0.3f slots a cycle at the tile input, below 0.95", three_rate));
    end
    if (over_rate > 0)
      $display("note: %0d bins took more than S + 16P + 24 + 64 cycles from first slot to last beat", over_rate);

    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
