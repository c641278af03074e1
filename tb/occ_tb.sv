// =============================================================================
// occ_tb.sv : self-checking testbench of the occluder top level
// =============================================================================

`timescale 1ns/1ps

module occ_tb;

  import occ_ref_model::*;
  import occ_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the top
  // ---------------------------------------------------------------------------
  logic                   clk;
  logic                   rst_n;
  logic                   smp_valid;
  logic                   smp_ready;
  logic [255:0]           smp_data;
  logic                   tri_valid;
  logic                   tri_ready;
  logic [255:0]           tri_data;
  logic                   msk_valid;
  logic                   msk_ready;
  logic [127:0]           msk_data;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   ring_in_valid;
  logic [7:0]             ring_in_data;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic                   scan_mode;
  logic                   scan_en;
  logic [18:0]            scan_in;
  logic [18:0]            scan_out;

  occ dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .msk_valid      (msk_valid),
    .msk_ready      (msk_ready),
    .msk_data       (msk_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int         CORE_RESET_CYCLES = 16;
  localparam int         RING_RESET_CYCLES = 4;
  localparam real        RING_PERIOD_NS    = 5.0;
  localparam logic [7:0] RING_NODE         = 8'h3C;

  // The tile count is read from the reset value of TILE_EN, so that the bench
  // needs no package of the design and runs on netlists as well
  int tiles;
  int tile_en_reset;
  int max_lanes;

  // Crossing bounds of the specification, in ns at the nominal periods
  localparam real WRITE_EFFECT_NS   = 8 * 5.0 + 5 * 0.741;
  localparam real STATUS_AGE_NS     = 12 * 5.0 + 8 * 0.741;
  localparam int  READ_AFTER_WRITE  = 22;

  string  test_name;
  int     seed;
  bit     verbose;
  real    period_ns;
  real    drive_ns;
  real    ring_phase_ns;
  longint cycle;
  int     errors;

  occ_random rng;

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // The ring clock's phase against the core clock follows the seed
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = real'((phase_seed * 7919) % 5000) / 1000.0 + 0.013;
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  initial begin
    #(150_000.0);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1, "BENCH FAIL");
  end

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // ===========================================================================
  // Traffic on the core ports
  // ===========================================================================
  // A phase is a stream of sample beats built from L lanes of bins, the bins
  // in bin order for the triangle source and the mask sink, and the stall
  // patterns of the three ports.
  typedef struct {
    int lanes;
    int bins_per_lane;
    int samples_min;
    int samples_max;
    int triangles_min;
    int triangles_max;
    int idle_percent;
    int gap_percent;
    int burst_from;
    int burst_to;
    int placement;
    int extreme_percent;
    int error_percent;
    int filler_percent;
    int smp_stall_percent;
    int tri_stall_percent;
    int msk_stall_percent;
    int msk_stall_length;
    int long_first_bin;
    int msk_hold_full;
    int msk_pause_beat;
    int readback_extra;
    int msk_pauses;
    int directed_planes;
    int marker_percent;
    int close_delays;
    int small_steps;
    int tri_idle_max;
  } phase_t;

  // Stream of the active phase
  logic [255:0] beats[$];
  int           beat_samples[$];
  int           beat_errors[$];
  longint       beat_accept[$];
  occ_bin       order[$];
  int           close_beat[$];
  int           first_beat[$];
  int           busy_beats;
  phase_t       phase;

  // Stream waiting for the next cycle out of reset
  logic [255:0] pending_beats[$];
  int           pending_samples[$];
  int           pending_errors[$];
  occ_bin       pending_order[$];
  int           pending_close[$];
  int           pending_first[$];
  int           pending_busy;
  phase_t       pending_phase;
  bit           phase_pending;

  bit           phase_active;
  bit           phase_done;

  // Source, triangle and sink positions
  int           beat_next;
  bit           smp_holding;
  int           beats_accepted;
  int           closed_bins;
  int           tri_bin;
  int           tri_beat;
  bit           tri_holding;
  bit           tri_filler;
  int           tri_idle_left;
  int           tri_bins_done;
  int           retired;
  int           beat_in_bin;
  int           msk_stall_left;
  bit           msk_holding;
  int           smp_blocked;
  int           msk_pause_beat;
  int           msk_pauses_left;
  bit           msk_paused;
  bit           msk_was_waiting;
  logic [127:0] msk_last_data;

  // Checks driven by the sequence
  bit           core_in_reset;
  bit           core_judged;
  bit           ports_closed;

  // Models of what the registers should show
  int           bins_since_reset;
  realtime      count_time[$];
  int           count_value[$];
  realtime      last_core_reset;
  bit           error_slot_taken;

  // Totals
  int           bins_checked;
  int           beats_checked;
  int           resets_core;
  int           resets_ring;

  // Rate of the workload
  longint       rate_cycles;
  longint       rate_samples;
  longint       phase_end_cycle;
  real          burst_least;
  int           burst_bins;

  // ---------------------------------------------------------------------------
  // Building a phase
  // ---------------------------------------------------------------------------
  function automatic phase_t default_phase(int lanes);
    phase_t p;
    p.lanes             = lanes;
    p.bins_per_lane     = 4;
    p.samples_min       = 0;
    p.samples_max       = 160;
    p.triangles_min     = 0;
    p.triangles_max     = 3;
    p.idle_percent      = 0;
    p.gap_percent       = 0;
    p.burst_from        = 0;
    p.burst_to          = 0;
    p.placement         = -1;
    p.extreme_percent   = 5;
    p.error_percent     = 0;
    p.filler_percent    = 0;
    p.smp_stall_percent = 0;
    p.tri_stall_percent = 0;
    p.msk_stall_percent = 0;
    p.msk_stall_length  = 0;
    p.long_first_bin    = 0;
    p.msk_hold_full     = 0;
    p.msk_pause_beat    = -1;
    p.readback_extra    = -1;
    p.msk_pauses        = 0;
    p.directed_planes   = 0;
    p.marker_percent    = 0;
    p.close_delays      = 0;
    p.small_steps       = 0;
    p.tri_idle_max      = 0;
    return p;
  endfunction

  task automatic build_phase(phase_t p);
    slot_t  lane_slots[8][$];
    int     lane_bin[8][$];
    bit     lane_first[8][$];
    bit     lane_close[8][$];
    occ_bin lane_bins[8][$];
    occ_bin bin;
    int     samples;
    int     length;
    int     errors_in_beat;
    int     samples_in_beat;
    logic [255:0] beat;
    slot_t  slot;

    pending_beats   = {};
    pending_samples = {};
    pending_errors  = {};
    pending_order   = {};
    pending_close   = {};
    pending_first   = {};
    pending_phase   = p;

    for (int lane = 0; lane < p.lanes; lane++) begin
      for (int b = 0; b < p.bins_per_lane; b++) begin
        if (b > 0 && p.gap_percent > 0) begin
          while (rng.chance(p.gap_percent)) begin
            lane_slots[lane].push_back('0);
            lane_bin[lane].push_back(-1);
            lane_first[lane].push_back(0);
            lane_close[lane].push_back(0);
          end
        end

        // Pairs of bins on a lane: a bin with samples and three triangles,
        // then one with two triangles whose closing slot comes one beat
        // later in each pair
        if (p.close_delays != 0 && b % 2 == 1) begin
          repeat (b / 2) begin
            lane_slots[lane].push_back('0);
            lane_bin[lane].push_back(-1);
            lane_first[lane].push_back(0);
            lane_close[lane].push_back(0);
          end
        end

        samples = rng.range(p.samples_min, p.samples_max);
        if (p.long_first_bin != 0 && lane == 0 && b == 0)
          samples = p.long_first_bin;
        if (p.close_delays != 0)
          bin = small_step_bin(rng, (b % 2 == 0) ? samples : 0, (b % 2 == 0) ? 3 : 2);
        else if (p.small_steps != 0)
          bin = small_step_bin(rng, samples, rng.range(p.triangles_min, p.triangles_max));
        else if (p.directed_planes != 0)
          bin = directed_plane_bin(rng, lane * p.bins_per_lane + b);
        else if (p.readback_extra >= 0)
          bin = readback_bin(samples, p.readback_extra);
        else if (b >= p.burst_from && b < p.burst_to)
          bin = make_bin(rng, samples, rng.range(p.triangles_min, p.triangles_max), PLACE_ONE_PIXEL, 0, 0);
        else
          bin = make_bin(rng, samples, rng.range(p.triangles_min, p.triangles_max),
                         placement_e'((p.placement < 0) ? rng.range(0, 2) : p.placement),
                         p.idle_percent, p.extreme_percent);
        bin.burst = (b >= p.burst_from && b < p.burst_to);
        bin.lane  = lane;

        // A marker after the triangles ends the list without a triangle
        if (p.marker_percent > 0 && bin.triangles[bin.triangles.size() - 1][254] &&
            rng.chance(p.marker_percent)) begin
          bin.triangles[bin.triangles.size() - 1][255] = 1'b0;
          bin.triangles.push_back(marker_triangle());
        end

        foreach (bin.slots[s]) begin
          lane_slots[lane].push_back(bin.slots[s]);
          lane_bin[lane].push_back(lane_bins[lane].size());
          lane_first[lane].push_back(s == 0);
          lane_close[lane].push_back(s == bin.slots.size() - 1);
        end
        lane_bins[lane].push_back(bin);
      end
    end

    length       = 0;
    pending_busy = -1;
    for (int lane = 0; lane < p.lanes; lane++) begin
      if (lane_slots[lane].size() > length)
        length = lane_slots[lane].size();
      if (pending_busy < 0 || lane_slots[lane].size() < pending_busy)
        pending_busy = lane_slots[lane].size();
    end

    // Beats, and bins numbered lane 0 to 7 within a beat
    for (int i = 0; i < length; i++) begin
      beat            = '0;
      errors_in_beat  = 0;
      samples_in_beat = 0;
      for (int lane = 0; lane < 8; lane++) begin
        slot = '0;
        if (lane < p.lanes && i < lane_slots[lane].size()) begin
          slot = lane_slots[lane][i];
          if (slot_valid(slot))
            samples_in_beat++;
          if (lane_first[lane][i])
            pending_first.push_back(i);
          if (lane_close[lane][i]) begin
            bin        = lane_bins[lane][lane_bin[lane][i]];
            bin.number = pending_order.size();
            pending_order.push_back(bin);
            pending_close.push_back(i);
          end
        end else if (lane >= p.lanes && p.error_percent > 0 && rng.chance(p.error_percent)) begin
          slot = make_slot(rng.chance(70), rng.chance(50), rng.range(0, 127), rng.range(0, 127), rng.range(0, 65535));
          if (slot_idle(slot))
            slot[31] = 1'b1;
          errors_in_beat++;
        end
        beat[32 * lane +: 32] = slot;
      end
      pending_beats.push_back(beat);
      pending_samples.push_back(samples_in_beat);
      pending_errors.push_back(errors_in_beat);
    end

    // The first-slot list above follows beat order, not bin order
    pending_first = {};
    foreach (pending_order[n])
      pending_first.push_back(-1);
    for (int lane = 0; lane < p.lanes; lane++) begin
      for (int i = 0; i < lane_slots[lane].size(); i++) begin
        if (lane_first[lane][i]) begin
          bin = lane_bins[lane][lane_bin[lane][i]];
          pending_first[bin.number] = i;
        end
      end
    end

    phase_pending = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Phase control
  // ---------------------------------------------------------------------------
  task automatic activate_phase();
    beats         = pending_beats;
    beat_samples  = pending_samples;
    beat_errors   = pending_errors;
    order         = pending_order;
    close_beat    = pending_close;
    first_beat    = pending_first;
    busy_beats    = pending_busy;
    phase         = pending_phase;
    beat_accept   = {};
    foreach (beats[i])
      beat_accept.push_back(-1);
    phase_pending  = 0;
    phase_active   = 1;
    phase_done     = 0;
    beat_next      = 0;
    smp_holding    = 0;
    beats_accepted = 0;
    closed_bins    = 0;
    tri_bin        = 0;
    tri_beat       = 0;
    tri_holding    = 0;
    tri_filler     = 0;
    tri_idle_left  = 0;
    tri_bins_done  = 0;
    retired        = 0;
    beat_in_bin    = 0;
    msk_stall_left = 0;
    msk_holding     = (phase.msk_hold_full != 0);
    smp_blocked     = 0;
    msk_pause_beat  = phase.msk_pause_beat;
    msk_pauses_left = phase.msk_pauses;
    msk_paused      = 0;
  endtask

  task automatic drop_phase();
    phase_active    = 0;
    phase_done      = 0;
    beats           = {};
    order           = {};
    beat_in_bin     = 0;
    smp_holding     = 0;
    tri_holding     = 0;
    tri_idle_left   = 0;
    msk_was_waiting = 0;
    msk_holding     = 0;
    msk_pause_beat  = -1;
    msk_paused      = 0;
  endtask

  task automatic run_phase(phase_t p);
    build_phase(p);
    wait_phase();
  endtask

  // Samples a cycle from the first beat to the last in which every lane
  // carries a slot, so that the drain of the shorter lanes does not count
  task automatic measure_rate();
    rate_samples = 0;
    for (int i = 0; i < busy_beats; i++)
      rate_samples += beat_samples[i];
    rate_cycles = beat_accept[busy_beats - 1] - beat_accept[0] + 1;
  endtask

  // Fails when no beat, triangle or mask moves for 4000 cycles
  task automatic wait_phase();
    longint last_move;
    int     progress;
    int     seen;
    last_move = cycle;
    progress  = -1;
    if (verbose)
      $display("%0.1f ns: phase of %0d beats and %0d bins", $realtime, pending_beats.size(), pending_order.size());
    while (phase_pending || (phase_active && !phase_done)) begin
      @(posedge clk);
      if (verbose && cycle % 500 == 0)
        $display("%0.1f ns: %0d of %0d beats, %0d triangle bins, %0d of %0d bins retired, smp_ready %b tri_ready %b",
                 $realtime, beats_accepted, beats.size(), tri_bins_done, retired, order.size(), smp_ready, tri_ready);
      seen = beats_accepted + tri_bin * 16 + tri_beat + retired * 4 + beat_in_bin;
      if (seen != progress || !phase_active) begin
        progress  = seen;
        last_move = cycle;
      end
      if (cycle - last_move > 4000) begin
        fail($sformatf("phase stalled: %0d of %0d beats, %0d of %0d triangle bins, %0d of %0d bins retired",
                       beats_accepted, beats.size(), tri_bins_done, order.size(), retired, order.size()));
        $display("BENCH FAIL stalled");
        $fatal(1, "BENCH FAIL");
      end
    end
  endtask

  function automatic int count_at(realtime when);
    int value;
    value = 0;
    foreach (count_time[i])
      if (count_time[i] <= when)
        value = count_value[i];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side agents: sample source, triangle source and mask sink
  // ---------------------------------------------------------------------------
  task automatic core_reset_check();
    if ((smp_valid && smp_ready) || (tri_valid && tri_ready) || (msk_valid && msk_ready))
      fail("a transfer completed while rst_n was asserted");
    if (smp_ready !== 1'b0 || tri_ready !== 1'b0 || msk_valid !== 1'b0)
      fail("smp_ready, tri_ready or msk_valid not low in reset");
  endtask

  task automatic take_mask_beat();
    occ_bin bin;

    if (!phase_active || retired >= order.size()) begin
      fail("mask beat with no bin outstanding");
      return;
    end
    bin = order[retired];
    if (retired >= closed_bins || retired >= tri_bins_done)
      fail($sformatf("mask beat of bin %0d reads_before its closing slot and triangles were taken", retired));
    if (msk_data !== mask_beat(bin.mask, beat_in_bin))
      fail($sformatf("bin %0d (lane %0d) beat %0d: got %h expected %h", retired, bin.lane, beat_in_bin,
                     msk_data, mask_beat(bin.mask, beat_in_bin)));
    beats_checked++;
    beat_in_bin++;
    if (beat_in_bin == 4) begin
      beat_in_bin = 0;
      retired++;
      bins_checked++;
      bins_since_reset++;
      count_time.push_back($realtime);
      count_value.push_back(bins_since_reset & 16'hFFFF);
    end
  endtask

  task automatic take_sample_beat();
    int index;
    index = beat_next;
    beat_accept[index] = cycle;
    beats_accepted++;
    if (beat_errors[index] != 0)
      error_slot_taken = 1;
    while (closed_bins < order.size() && close_beat[closed_bins] == index)
      closed_bins++;
    beat_next++;
    smp_holding = 0;
  endtask

  task automatic take_triangle_beat();
    if (!tri_filler) begin
      tri_beat++;
      if (tri_beat == order[tri_bin].triangles.size()) begin
        tri_beat = 0;
        tri_bin++;
        tri_bins_done = tri_bin;
      end
    end
    tri_holding = 0;
    if (phase.tri_idle_max > 0)
      tri_idle_left = rng.range(0, phase.tri_idle_max);
  endtask

  always @(posedge clk) begin : core_agents
    bit smp_fire;
    bit tri_fire;
    bit msk_fire;

    smp_fire = smp_valid && smp_ready;
    tri_fire = tri_valid && tri_ready;
    msk_fire = msk_valid && msk_ready;

    if (!core_judged) begin
      #(drive_ns);
      smp_valid = 1'b0;
      tri_valid = 1'b0;
      msk_ready = 1'b1;
    end else if (!rst_n) begin
      // The sources and the sink reset with the block, and keep offering a
      // beat so that a ready that is not forced low shows
      core_reset_check();
      core_in_reset = 1;
      drop_phase();
      bins_since_reset = 0;
      count_time       = {};
      count_value      = {};
      count_time.push_back($realtime);
      count_value.push_back(0);
      error_slot_taken = 0;
      #(drive_ns);
      smp_valid = 1'b1;
      smp_data  = {8{32'hC000_0000}};
      tri_valid = 1'b1;
      tri_data  = {2'b11, 254'd0};
      msk_ready = 1'b1;
    end else begin
      if (core_in_reset) begin
        core_reset_check();
        core_in_reset = 0;
        smp_fire      = 0;
        tri_fire      = 0;
        msk_fire      = 0;
      end
      core_cycle(smp_fire, tri_fire, msk_fire);
    end
  end

  task automatic core_cycle(bit smp_fire, bit tri_fire, bit msk_fire);

    if ($isunknown(smp_ready) || $isunknown(tri_ready) || $isunknown(msk_valid))
      fail("smp_ready, tri_ready or msk_valid unknown out of reset");
    if (msk_valid === 1'b1 && $isunknown(msk_data))
      fail("msk_data unknown with msk_valid high");

    if (ports_closed && (smp_fire || tri_fire))
      fail("sample or triangle transfer while the ports must be closed");

    // Outputs of the cycle that ended
    if (msk_was_waiting && (!msk_valid || msk_data !== msk_last_data))
      fail("msk_valid or msk_data changed while waiting for msk_ready");
    msk_was_waiting = msk_valid && !msk_ready;
    msk_last_data   = msk_data;

    if (msk_fire)
      take_mask_beat();
    if (phase_active && smp_fire)
      take_sample_beat();
    if (phase_active && tri_fire)
      take_triangle_beat();
    if ((smp_fire || tri_fire) && !phase_active)
      fail("transfer with no phase under way");

    if (phase_active && !phase_done && beats_accepted == beats.size() &&
        tri_bins_done == order.size() && retired == order.size()) begin
      phase_done      = 1;
      phase_end_cycle = cycle;
    end

    if ((!phase_active || phase_done) && phase_pending)
      activate_phase();

    // A held sink lets go once the sample port has stayed blocked, and a
    // paused one waits for the sequence to read the registers
    if (msk_holding) begin
      smp_blocked = (smp_valid && !smp_fire) ? smp_blocked + 1 : 0;
      if (beats_accepted == beats.size() || smp_blocked >= 200)
        msk_holding = 0;
    end
    if (msk_fire && msk_pause_beat >= 0 && !msk_holding && beat_in_bin == msk_pause_beat) begin
      msk_paused = 1;
      msk_pauses_left--;
      if (msk_pauses_left <= 0)
        msk_pause_beat = -1;
    end

    // Inputs of the cycle that starts now
    #(drive_ns);

    if (phase_active && !smp_holding && beat_next < beats.size() && !rng.chance(phase.smp_stall_percent)) begin
      smp_holding = 1;
      smp_data    = beats[beat_next];
    end
    smp_valid = smp_holding;
    if (!smp_holding)
      smp_data = '0;

    if (tri_idle_left > 0) begin
      tri_idle_left--;
    end else if (phase_active && !tri_holding && tri_bin < order.size() && !rng.chance(phase.tri_stall_percent)) begin
      tri_holding = 1;
      tri_filler  = rng.chance(phase.filler_percent);
      tri_data    = tri_filler ? {2'b00, 254'd0} : order[tri_bin].triangles[tri_beat];
    end
    tri_valid = tri_holding;
    if (!tri_holding)
      tri_data = '0;

    if (msk_holding || msk_paused) begin
      msk_ready = 1'b0;
    end else if (msk_stall_left > 0) begin
      msk_stall_left--;
      msk_ready = 1'b0;
    end else if (phase_active && rng.chance(phase.msk_stall_percent)) begin
      msk_stall_left = rng.range(0, phase.msk_stall_length);
      msk_ready      = 1'b0;
    end else begin
      msk_ready = 1'b1;
    end
  endtask

  // ===========================================================================
  // Register ring
  // ===========================================================================
  localparam real RING_DRIVE_NS = 1.0;

  // Shadow of the ring's own registers
  int      ring_ctrl;
  int      ring_tile_en;

  // Monitor state
  localparam int BYTE_JUDGED  = 0;
  localparam int BYTE_GREY    = 1;
  localparam int BYTE_DROPPED = 2;

  bit      in_valid_q;
  logic [7:0] in_data_q;
  int      in_pos_q;
  bit      in_read_q;
  bit      in_node_q;
  int      in_mode_q;
  int      in_pos;
  bit      in_read;
  bit      in_node;
  int      in_mode;
  int      ring_edges_out;
  bit      gap_possible;
  bit      gap_sure;
  bit      ring_reset_seen;
  int      bytes_dropped;
  int      read_low;
  int      read_high;
  int      read_seen;
  realtime read_time;
  realtime last_byte3_time;
  bit      ring_judged;

  // The node copies ring_in to ring_out one cycle later. Bytes 2 and 3 of a
  // read addressed to this node come back with the register's value.
  //
  // After a ring reset the node drops every byte until it has seen a low
  // ring_in_valid. Its own reset ends two or three edges after the release,
  // so a low taken at the second or third edge may or may not count, and one
  // taken from the fourth edge on always does. A packet that starts before
  // any low that may count is dropped whole, and one that starts after a low
  // that may count but need not is not judged.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_judged && (ring_out_valid !== 1'b0))
        fail("ring_out_valid high in ring reset");
      ring_reset_seen = 1;
      ring_edges_out  = 0;
      gap_possible    = 0;
      gap_sure        = 0;
      in_mode         = BYTE_DROPPED;
      in_valid_q      = ring_in_valid;
      in_mode_q       = BYTE_DROPPED;
      in_pos          = 0;
    end else begin
      ring_edge();
    end
  end

  task automatic ring_edge();
    if (ring_edges_out < 1000)
      ring_edges_out++;

    // Output of the byte taken at the previous edge
    if (ring_judged && ring_reset_seen) begin
      if (!in_valid_q || in_mode_q == BYTE_DROPPED) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid %b for a %s", ring_out_valid,
                         in_valid_q ? "byte that the node must drop after a ring reset" : "cycle with ring_in_valid low"));
        if (in_valid_q)
          bytes_dropped++;
      end else if (in_mode_q == BYTE_JUDGED) begin
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring_out_valid %b, expected 1", ring_out_valid));
        else if (in_node_q && in_read_q && (in_pos_q == 2 || in_pos_q == 3)) begin
          if ($isunknown(ring_out_data))
            fail("read data unknown");
          if (in_pos_q == 2) begin
            read_low  = ring_out_data;
            read_time = $realtime;
          end else begin
            read_high = ring_out_data;
            read_seen++;
          end
        end else if (ring_out_data !== in_data_q) begin
          fail($sformatf("ring byte %0d passed as %h, expected %h", in_pos_q, ring_out_data, in_data_q));
        end
      end
    end

    // Byte taken at this edge
    if (ring_in_valid) begin
      if (!in_valid_q) begin
        in_pos  = 0;
        in_mode = gap_sure ? BYTE_JUDGED : (gap_possible ? BYTE_GREY : BYTE_DROPPED);
        in_node = (ring_in_data == RING_NODE);
        in_read = 0;
      end else begin
        in_pos++;
        if (in_pos == 1)
          in_read = !ring_in_data[7];
      end
    end else begin
      if (ring_edges_out >= 2)
        gap_possible = 1;
      if (ring_edges_out >= 4)
        gap_sure = 1;
    end

    in_valid_q = ring_in_valid;
    in_data_q  = ring_in_data;
    in_pos_q   = in_pos;
    in_read_q  = in_read;
    in_node_q  = in_node;
    in_mode_q  = in_mode;
  endtask

  // ---------------------------------------------------------------------------
  // Ring transactions
  // ---------------------------------------------------------------------------
  // The ring's copy changes at the edge that takes byte 3 of a write
  event byte3_taken;
  int   shadow_addr;
  int   shadow_data;

  task automatic byte3_edge();
    last_byte3_time = $realtime;
    if (shadow_addr == 0)
      ring_ctrl = shadow_data & 1;
    if (shadow_addr == 1)
      ring_tile_en = shadow_data & tile_en_reset;
    shadow_addr = -1;
    -> byte3_taken;
  endtask

  task automatic ring_send(logic [7:0] packet[$]);
    foreach (packet[i]) begin
      @(posedge ring_clk);
      if (i == 4)
        byte3_edge();
      #(RING_DRIVE_NS);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[i];
    end
    @(posedge ring_clk);
    if (packet.size() == 4)
      byte3_edge();
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'(rng.range(0, 255));
    shadow_addr   = -1;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic logic [7:0] command(bit write, int addr);
    logic [7:0] value;
    value      = 8'(addr & 15);
    value[7]   = write;
    value[6:4] = 3'(rng.range(0, 7));
    return value;
  endfunction

  task automatic ring_write(int addr, int data);
    logic [7:0] packet[$];
    packet      = '{RING_NODE, command(1, addr), 8'(data), 8'(data >> 8)};
    shadow_addr = addr;
    shadow_data = data;
    ring_send(packet);
  endtask

  task automatic ring_read(int addr, output int data);
    logic [7:0] packet[$];
    int         reads_before;
    reads_before = read_seen;
    packet = '{RING_NODE, command(0, addr), 8'(rng.range(0, 255)), 8'(rng.range(0, 255))};
    ring_send(packet);
    ring_idle(1);
    #(0.1);
    if (read_seen != reads_before + 1)
      fail($sformatf("read of register %0d returned no data", addr));
    data = (read_high << 8) | read_low;
  endtask

  task automatic expect_register(int addr, int expected, string what);
    int value;
    ring_read(addr, value);
    if (verbose)
      $display("%0.1f ns: register %0d reads %h (%s)", $realtime, addr, value, what);
    if (value !== expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, addr, value, expected));
  endtask

  // A register of the status set must reach the value within the age bound
  task automatic await_register(int addr, int mask, int expected, string what);
    int      value;
    realtime start;
    start = $realtime;
    forever begin
      ring_read(addr, value);
      if (verbose)
        $display("%0.1f ns: register %0d reads %h, awaiting %h (%s)", $realtime, addr, value, expected, what);
      if ((value & mask) == expected)
        return;
      if ($realtime - start > 2.0 * STATUS_AGE_NS + 4 * WRITE_EFFECT_NS) begin
        fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, addr, value, expected, mask));
        return;
      end
    end
  endtask

  task automatic check_bin_count();
    int value;
    int low;
    int high;
    ring_read(3, value);
    if ($realtime - last_core_reset < 600.0)
      return;
    low  = count_at(read_time - STATUS_AGE_NS - 4 * period_ns);
    high = count_at(read_time);
    if (value < low || value > high)
      fail($sformatf("BIN_COUNT reads %0d, expected %0d to %0d", value, low, high));
  endtask

  function automatic int lanes_of(int tile_en);
    int count;
    count = $countones(tile_en & tile_en_reset);
    return (count < 8) ? count : 8;
  endfunction

  // Waits for the reload after a reset and for the status set to show it
  task automatic await_loaded();
    ring_idle(16);
    await_register(4, 1, 1, "STATUS.loaded after reset");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic between_core_edges();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
  endtask

  task automatic between_ring_edges();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
  endtask

  task automatic assert_core_reset();
    rst_n           = 1'b0;
    last_core_reset = $realtime;
    resets_core++;
    #(0.01);
    if (smp_ready !== 1'b0 || tri_ready !== 1'b0 || msk_valid !== 1'b0)
      fail("smp_ready, tri_ready or msk_valid not forced low when rst_n asserted");
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    resets_ring++;
    ring_ctrl    = 0;
    ring_tile_en = tile_en_reset;
    #(0.01);
    if (ring_judged && ring_out_valid !== 1'b0)
      fail("ring_out_valid not forced low when ring_rst_n asserted");
  endtask

  // rst_n alone for its minimum length, released between edges
  task automatic core_reset_pulse(phase_t next);
    assert_core_reset();
    #(CORE_RESET_CYCLES * period_ns);
    build_phase(next);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    assert_ring_reset();
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Test steps
  // ===========================================================================
  // The top simulates at about a thousand clk cycles a second, so every test
  // keeps its traffic and its register polling short.

  task automatic enable_ports();
    ring_write(0, 1);
    expect_register(0, 1, "CTRL read-back");
  endtask

  task automatic set_tiles(int tile_en);
    ring_write(1, tile_en);
    expect_register(1, tile_en, "TILE_EN read-back");
    await_register(6, 16'hFFFF, tile_en & tile_en_reset, "TILE_ACT after a TILE_EN write");
    expect_register(2, lanes_of(tile_en), "LANES after a TILE_EN write");
  endtask

  function automatic int random_tiles(int count);
    int mask;
    mask = 0;
    while ($countones(mask) < count)
      mask = mask | (1 << rng.range(0, tiles - 1));
    return mask;
  endfunction

  // Read-back after a reset; traffic then runs on the lanes that read back
  task automatic read_back(bit ring_was_reset, output int lanes);
    int ctrl;
    int tile_en;

    ring_read(0, ctrl);
    ring_read(1, tile_en);
    if (ctrl !== ring_ctrl || tile_en !== ring_tile_en)
      fail($sformatf("read-back CTRL %h TILE_EN %h, the ring holds %h %h", ctrl, tile_en, ring_ctrl, ring_tile_en));
    if (ring_was_reset && (ctrl != 0 || tile_en != tile_en_reset))
      fail("ring registers not at their reset values after a ring reset");
    await_register(6, 16'hFFFF, tile_en & tile_en_reset, "TILE_ACT after a reset");
    expect_register(2, lanes_of(tile_en), "LANES after a reset");
    lanes = lanes_of(tile_en);
  endtask

  task automatic check_idle_status();
    ring_idle(READ_AFTER_WRITE);
    await_register(4, 7, 1, "STATUS when idle");
    check_bin_count();
    expect_register(5, 0, "ERROR when idle");
  endtask

  task automatic short_phase(int lanes, output phase_t p);
    p                   = default_phase(lanes);
    p.bins_per_lane     = 2;
    p.samples_min       = 0;
    p.samples_max       = 60;
    p.triangles_max     = 3;
    p.smp_stall_percent = 5;
    p.tri_stall_percent = 5;
    p.msk_stall_percent = 5;
    p.msk_stall_length  = 10;
  endtask

  // ---------------------------------------------------------------------------
  // Workload: all lanes busy, msk_ready high, one one-pixel segment
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    phase_t p;
    real    ratio;

    enable_ports();
    p                 = default_phase(max_lanes);
    p.bins_per_lane   = 6;
    p.samples_min     = 96;
    p.samples_max     = 160;
    p.triangles_min   = 1;
    p.triangles_max   = 3;
    p.burst_from      = 2;
    p.burst_to        = 4;
    p.placement       = int'(PLACE_UNIFORM);
    p.extreme_percent = 0;
    run_phase(p);
    measure_rate();

    for (int n = 0; n < order.size(); n++) begin
      if (order[n].burst) begin
        burst_bins++;
        ratio = real'(order[n].busy_slots()) / real'(beat_accept[close_beat[n]] - beat_accept[first_beat[n]] + 1);
        if (ratio < burst_least)
          burst_least = ratio;
      end
    end
    check_idle_status();

    $display("workload: %0d lanes, %0d samples in %0d cycles with all lanes busy, %0d beats, %0d one-pixel bins",
             max_lanes, rate_samples, rate_cycles, beats.size(), burst_bins);
    $display("FIGURE samples_per_cycle %0.3f", real'(rate_samples) / real'(rate_cycles));
    $display("FIGURE burst_samples_per_cycle %0.3f", burst_least);
    $display("FIGURE tiles %0d", tiles);
  endtask

  // ---------------------------------------------------------------------------
  // Six tiles and six lanes, then slots on lanes 6 and 7
  // ---------------------------------------------------------------------------
  task automatic test_six();
    phase_t p;
    int     six;
    int     status;

    six = random_tiles(6);
    enable_ports();

    // The enables change under traffic only once every lane has closed
    p                = default_phase(max_lanes);
    p.bins_per_lane  = 1;
    p.samples_min    = 20;
    p.samples_max    = 80;
    p.long_first_bin = 400;
    build_phase(p);
    ring_idle(4);
    ring_write(1, six);
    ring_idle(READ_AFTER_WRITE);
    ring_read(4, status);
    if (tiles > 6 && !status[2])
      fail($sformatf("STATUS %h: no tile enable change waiting while lane 0 holds an open bin", status));
    expect_register(2, max_lanes, "LANES while the change waits");
    expect_register(6, tile_en_reset, "TILE_ACT while the change waits");
    wait_phase();
    await_register(4, 4, 0, "STATUS.2 once the lanes closed");
    expect_register(6, six, "TILE_ACT with six tiles");
    expect_register(2, 6, "LANES with six tiles");

    // Sustained on six lanes
    p                 = default_phase(6);
    p.bins_per_lane   = 5;
    p.samples_min     = 96;
    p.samples_max     = 160;
    p.triangles_min   = 1;
    p.triangles_max   = 3;
    p.extreme_percent = 0;
    run_phase(p);
    measure_rate();
    $display("six tiles: %0d samples in %0d cycles with all lanes busy", rate_samples, rate_cycles);
    $display("FIGURE six_tile_samples_per_cycle %0.3f", real'(rate_samples) / real'(rate_cycles));
    expect_register(5, 0, "ERROR before any slot on lane L");

    // Slots on lanes 6 and 7 are dropped and set ERROR.lane
    p               = default_phase(6);
    p.bins_per_lane = 2;
    p.samples_max   = 30;
    p.error_percent = 10;
    run_phase(p);
    if (!error_slot_taken)
      fail("no slot on a lane at or above L was sent");
    ring_idle(READ_AFTER_WRITE);
    expect_register(5, 1, "ERROR.lane after slots on lanes 6 and 7");
    ring_write(5, 0);
    ring_idle(READ_AFTER_WRITE);
    expect_register(5, 1, "ERROR after writing 0");
    ring_write(5, 1);
    ring_idle(READ_AFTER_WRITE);
    expect_register(5, 0, "ERROR after writing 1");
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Triangles offered early while the sample port stalls
  // ---------------------------------------------------------------------------
  task automatic test_early();
    phase_t p;
    int     lanes;

    enable_ports();
    for (int round = 0; round < 2; round++) begin
      lanes = max_lanes - 2 * round;
      if (round > 0)
        set_tiles(random_tiles(lanes));
      p                   = default_phase(lanes);
      p.bins_per_lane     = 4;
      p.samples_min       = 0;
      p.samples_max       = 40;
      p.triangles_max     = 4;
      p.smp_stall_percent = 40;
      p.msk_stall_percent = 1;
      p.msk_stall_length  = 150;
      p.idle_percent      = 10;
      p.filler_percent    = 10;
      p.marker_percent    = 30;
      run_phase(p);
    end
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Edge positions, extreme triangles, empty bins and bins without triangles
  // ---------------------------------------------------------------------------
  task automatic test_edges();
    phase_t p;
    int     positions[5] = '{0, 7, 8, 120, 127};
    occ_bin bin;

    enable_ports();

    // Each pair of edge coordinates alone in a bin, spread over the lanes
    p = default_phase(max_lanes);
    p.bins_per_lane = 0;
    build_phase(p);
    foreach (positions[i])
      foreach (positions[j]) begin
        bin        = edge_probe_bin(positions[i], positions[j], rng.range(100, 60000));
        bin.lane   = (i * 5 + j) % max_lanes;
        bin.number = pending_order.size();
        if (bin.lane == 0)
          pending_beats.push_back('0);
        pending_beats[pending_beats.size() - 1][32 * bin.lane +: 32] = bin.slots[0];
        if (bin.lane == 0) begin
          pending_samples.push_back(0);
          pending_errors.push_back(0);
        end
        pending_samples[pending_samples.size() - 1]++;
        pending_close.push_back(pending_beats.size() - 1);
        pending_first.push_back(pending_beats.size() - 1);
        pending_order.push_back(bin);
      end
    wait_phase();

    for (int round = 0; round < 3; round++) begin
      p                 = default_phase(max_lanes);
      p.bins_per_lane   = 3;
      p.samples_min     = 0;
      p.samples_max     = (round == 0) ? 0 : 30;
      p.triangles_min   = 0;
      p.triangles_max   = (round == 1) ? 0 : 4;
      p.placement       = int'(PLACE_EDGES);
      p.extreme_percent = (round == 2) ? 100 : 30;
      p.idle_percent    = 15;
      p.filler_percent  = 15;
      run_phase(p);
    end

    // Planes that leave 0 to 256 m at pixel (0, 0), and fields at their limits
    p                   = default_phase(max_lanes);
    p.bins_per_lane     = 3;
    p.directed_planes   = 1;
    p.tri_stall_percent = 10;
    run_phase(p);
    check_idle_status();
    fill_banks(0);
    fill_banks(0);
    fill_banks(2);
  endtask

  // ---------------------------------------------------------------------------
  // Every bank full behind a stalled sink, with the depths read back
  // ---------------------------------------------------------------------------
  // msk_ready stays low until the sample port has been blocked for a while,
  // so every tile of each lane's group holds bins. The samples of a bin lie
  // within 256 of each other, and the bin's last triangle covers it with its
  // plane just in front of the nearest, so the low byte of every splatted
  // depth shows in the mask. Bins without extra triangles hold even depths
  // only, so that a depth bit 0 stuck at 1 shows wherever a sample lands.
  // Extra triangles queue ahead of the last one in the tile, which must not
  // overtake them.
  function automatic occ_bin readback_bin(int samples, int extra);
    occ_bin bin;
    int     base;
    int     nearest;
    int     depth;

    bin         = new();
    bin.samples = samples;
    base        = rng.range(256, 60000);
    nearest     = 16'hFFFF;
    for (int s = 0; s < samples; s++) begin
      depth = base + rng.range(0, 255);
      if (extra == 0)
        depth = depth & ~1;
      if (depth < nearest)
        nearest = depth;
      bin.slots.push_back(make_slot(1'b1, s == samples - 1, rng.range(0, 127), rng.range(0, 127), depth));
    end
    for (int t = 0; t < extra; t++)
      bin.triangles.push_back(random_triangle(rng, base, 1'b0));
    bin.triangles.push_back(probe_triangle(nearest, 1'b1));
    bin.finish();
    return bin;
  endfunction

  // With the sink stalled after two beats of a bin, BIN_COUNT holds exactly
  // the bins whose fourth beat has left, and STATUS.1 shows the bin in flight.
  // Eight bins in a row set and clear each of the count's low three bits.
  task automatic check_count_mid_bin(int pauses);
    int value;
    repeat (pauses) begin
      wait (msk_paused);
      ring_idle(READ_AFTER_WRITE);
      expect_register(3, bins_since_reset & 16'hFFFF, "BIN_COUNT with the sink stalled inside a bin");
      ring_read(4, value);
      if (!value[1])
        fail($sformatf("STATUS %h: bit 1 clear while a bin has mask beats left", value));
      msk_paused = 0;
    end
  endtask

  task automatic fill_banks(int extra);
    phase_t p;
    p                = default_phase(max_lanes);
    p.bins_per_lane  = 2 * ((tiles + max_lanes - 1) / max_lanes) + 3;
    p.samples_min    = 40;
    p.samples_max    = 80;
    p.placement      = int'(PLACE_UNIFORM);
    p.msk_hold_full  = 1;
    p.msk_pause_beat = 2;
    p.msk_pauses     = (extra > 0) ? 8 : 1;
    p.readback_extra = extra;
    build_phase(p);
    fork
      wait_phase();
      check_count_mid_bin(p.msk_pauses);
    join
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Random stalls on every port and random tile enables
  // ---------------------------------------------------------------------------
  task automatic test_random();
    phase_t p;
    int     lanes;

    enable_ports();
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        set_tiles(random_tiles(rng.range(1, tiles)));
      lanes               = lanes_of(ring_tile_en);
      p                   = default_phase(lanes);
      p.bins_per_lane     = 3;
      p.samples_min       = 0;
      p.samples_max       = 120;
      p.triangles_max     = 4;
      p.idle_percent      = rng.pick('{0, 5, 30});
      p.gap_percent       = 20;
      p.smp_stall_percent = rng.pick('{0, 10, 50});
      p.tri_stall_percent = rng.pick('{0, 10, 50});
      p.msk_stall_percent = rng.pick('{0, 5, 20});
      p.msk_stall_length  = rng.pick('{2, 20, 100});
      p.filler_percent    = 5;
      p.extreme_percent   = 10;
      p.marker_percent    = 10;
      run_phase(p);
    end
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    phase_t p;
    phase_t next;
    int     lanes;

    // One lane fewer than the reset value, so that a core that lost its
    // enables would show in LANES
    set_tiles(random_tiles(max_lanes - 1));
    enable_ports();
    lanes = lanes_of(ring_tile_en);

    // In a sample bin, in a mask bin, in a triangle list
    for (int r = 0; r < 3; r++) begin
      short_phase(lanes, p);
      build_phase(p);
      repeat (rng.range(20, 200)) @(posedge clk);
      for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
        if (r == 0)
          break;
        if (r == 1 && phase_active && beat_in_bin == 2)
          break;
        if (r == 2 && phase_active && tri_beat == 1 && tri_holding && !tri_filler)
          break;
        @(posedge clk);
      end
      #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));

      // The next stream is offered from the first cycle after the release
      short_phase(lanes, next);
      core_reset_pulse(next);
      await_loaded();
      read_back(0, lanes);
      expect_register(5, 0, "ERROR after a core reset");
      wait_phase();
    end

    // A ring read in the first ring cycle after the release
    short_phase(lanes, next);
    between_core_edges();
    core_reset_pulse(next);
    expect_register(0, 1, "CTRL in the first ring cycle after rst_n");
    wait_phase();
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_ring_reset();
    phase_t     p;
    int         lanes;
    int         value;
    int         possible;
    logic [7:0] packet[$];

    enable_ports();
    for (int r = 0; r < 3; r++) begin
      short_phase(max_lanes, p);
      p.samples_min = 40;
      build_phase(p);
      repeat (rng.range(100, 300)) @(posedge clk);

      // On r = 1 the reset cuts a packet whose tail, read from the wrong
      // place, holds writes of TILE_EN = 0. The release comes mid-packet.
      if (r == 1) begin
        fork
          begin
            packet = '{RING_NODE, 8'h80, RING_NODE, 8'h81, 8'h00, 8'h00,
                       RING_NODE, 8'h81, 8'h00, 8'h00, RING_NODE, 8'h81, 8'h00, 8'h00,
                       RING_NODE, 8'h81, 8'h00, 8'h00};
            ring_send(packet);
          end
          begin
            repeat (2) @(posedge ring_clk);
            #(RING_PERIOD_NS * 0.4);
            assert_ring_reset();
            possible = (closed_bins < tri_bins_done) ? closed_bins : tri_bins_done;
            #(5 * period_ns);
            ports_closed = 1;
            #(RING_RESET_CYCLES * RING_PERIOD_NS - 5 * period_ns);
            ring_rst_n = 1'b1;
          end
        join
      end else begin
        between_ring_edges();
        assert_ring_reset();
        possible = (closed_bins < tri_bins_done) ? closed_bins : tri_bins_done;
        #(5 * period_ns);
        ports_closed = 1;
        #(RING_RESET_CYCLES * RING_PERIOD_NS - 5 * period_ns);

        // On r = 2 a write of CTRL.enable starts in the first ring cycle
        // after the release. The node has seen no gap, so it drops the
        // packet and the ports stay closed.
        ring_rst_n = 1'b1;
        if (r == 2) begin
          ring_in_valid = 1'b1;
          ring_in_data  = RING_NODE;
          @(posedge ring_clk);
          #(RING_DRIVE_NS);
          ring_in_data = 8'h80;
          @(posedge ring_clk);
          #(RING_DRIVE_NS);
          ring_in_data = 8'h01;
          @(posedge ring_clk);
          #(RING_DRIVE_NS);
          ring_in_data = 8'h00;
          @(posedge ring_clk);
          #(RING_DRIVE_NS);
          ring_in_valid = 1'b0;
        end
      end

      await_loaded();
      read_back(1, lanes);
      if (ring_tile_en != tile_en_reset)
        fail("TILE_EN not at its reset value after a ring reset");

      // Bins in flight continue while the ports stay closed
      ports_closed = (ring_ctrl == 0);
      ring_idle(20);
      if (retired < possible)
        fail($sformatf("only %0d of %0d bins left after a ring reset", retired, possible));

      // Traffic resumes once enabled
      ports_closed = 0;
      if (ring_ctrl == 0)
        ring_write(0, 1);
      wait_phase();
    end
    check_idle_status();

    // No traffic and other enables; a read taken at the fifth edge
    set_tiles(random_tiles(5));
    between_ring_edges();
    ring_reset_pulse();
    ring_idle(3);
    expect_register(1, tile_en_reset, "TILE_EN at the fifth edge after a ring reset");
    await_loaded();
    read_back(1, lanes);

    // A packet for another node cut by the release at each of its bytes
    for (int position = 0; position < 6; position++)
      ring_cut_packet(position);
    await_loaded();
    read_back(1, lanes);
    enable_ports();
    short_phase(lanes, p);
    run_phase(p);
    check_idle_status();
  endtask

  // Byte `position` of a six-byte packet for another node is the first that
  // the ring takes after ring_rst_n rises. Nothing of the packet may leave,
  // and the packets after the gap pass and are answered.
  task automatic ring_cut_packet(int position);
    logic [7:0] packet[$];
    int         dropped_before;

    packet = '{8'h5A, 8'h01, 8'(rng.range(0, 255)), 8'(rng.range(0, 255)), 8'(rng.range(0, 255)), RING_NODE};
    dropped_before = bytes_dropped;
    fork
      begin
        repeat (5) @(posedge ring_clk);
        ring_send(packet);
      end
      begin
        @(posedge ring_clk);
        #(RING_PERIOD_NS / 2.0);
        assert_ring_reset();
        repeat (5 + position) @(posedge ring_clk);
        #(RING_PERIOD_NS / 2.0);
        ring_rst_n = 1'b1;
      end
    join

    // The next packet's first byte is taken at the fifth edge after the
    // release or later, after one low cycle at least
    if (position > 3)
      ring_idle(position - 3);
    packet = '{8'h27, 8'h02, 8'(rng.range(0, 255)), 8'(rng.range(0, 255)), 8'(rng.range(0, 255))};
    if (position % 2 == 0) begin
      expect_register(1, tile_en_reset, "TILE_EN in the first packet after a cut one");
      ring_send(packet);
    end else begin
      ring_send(packet);
      expect_register(1, tile_en_reset, "TILE_EN after a cut packet");
    end
    if (bytes_dropped - dropped_before < 6 - position)
      fail($sformatf("release at byte %0d: %0d bytes dropped, expected at least %0d",
                     position, bytes_dropped - dropped_before, 6 - position));
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone with bins open on six tiles
  // ---------------------------------------------------------------------------
  // The reload brings the reset value of TILE_EN, which waits for every lane
  // to close. The ports must reopen on the six tiles in force meanwhile.
  function automatic int first_beat_all_closed();
    bit open_after;
    for (int i = 0; i < beats.size(); i++) begin
      open_after = 0;
      foreach (order[n])
        if (first_beat[n] <= i && close_beat[n] > i)
          open_after = 1;
      if (!open_after)
        return i;
    end
    return beats.size();
  endfunction

  task automatic read_enables(output int status, output int active, output int lanes);
    ring_read(4, status);
    ring_read(6, active);
    ring_read(2, lanes);
  endtask

  task automatic judge_old_enables(int enables, int status, int active, int lanes, string what);
    if (status[2:0] !== 3'b111)
      fail($sformatf("%s: STATUS reads %h, expected bits 2:0 set", what, status));
    if (active !== enables)
      fail($sformatf("%s: TILE_ACT reads %h, expected %h", what, active, enables));
    if (lanes !== lanes_of(enables))
      fail($sformatf("%s: LANES reads %h, expected %h", what, lanes, lanes_of(enables)));
  endtask

  task automatic test_reload();
    phase_t  p;
    int      six;
    int      change_beat;
    int      rounds;
    int      status;
    int      active;
    int      lanes;
    realtime start;

    six = random_tiles(6);
    enable_ports();
    set_tiles(six);

    p                = default_phase(6);
    p.bins_per_lane  = 2;
    p.samples_min    = 150;
    p.samples_max    = 300;
    p.triangles_min  = 1;
    p.triangles_max  = 3;
    build_phase(p);
    wait (phase_active && beats_accepted >= 20);
    change_beat = first_beat_all_closed();

    // ring_rst_n alone for its minimum length
    between_ring_edges();
    assert_ring_reset();
    #(5 * period_ns);
    ports_closed = 1;
    #(RING_RESET_CYCLES * RING_PERIOD_NS - 5 * period_ns);
    ring_rst_n = 1'b1;

    await_loaded();
    expect_register(1, tile_en_reset, "TILE_EN after the ring reset");
    read_enables(status, active, lanes);
    judge_old_enables(six, status, active, lanes, "after the reload with bins open");

    // The ports reopen on the old enables, which hold until every lane closes
    ports_closed = 0;
    ring_write(0, 1);
    rounds = 0;
    start  = $realtime;
    while (phase_active && !phase_done && $realtime - start < 2000.0) begin
      read_enables(status, active, lanes);
      if (beats_accepted > change_beat)
        break;
      judge_old_enables(six, status, active, lanes, "with lanes still open after the reload");
      rounds++;
    end
    if (rounds < 2)
      fail($sformatf("only %0d reads of the old enables with the lanes open", rounds));
    wait_phase();

    await_register(6, 16'hFFFF, tile_en_reset, "TILE_ACT once the lanes closed");
    expect_register(2, max_lanes, "LANES once the lanes closed");
    await_register(4, 4, 0, "STATUS.2 once the lanes closed");
    short_phase(max_lanes, p);
    run_phase(p);
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Three triangles every bin at the full rate, then eight
  // ---------------------------------------------------------------------------
  task automatic test_triangles();
    phase_t p;
    real    rate;

    enable_ports();
    p                 = default_phase(max_lanes);
    p.bins_per_lane   = 8;
    p.samples_min     = 96;
    p.samples_max     = 160;
    p.triangles_min   = 3;
    p.triangles_max   = 3;
    p.placement       = int'(PLACE_UNIFORM);
    p.extreme_percent = 0;
    run_phase(p);
    measure_rate();
    rate = real'(rate_samples) / real'(rate_cycles);
    $display("three triangles a bin: %0d lanes, %0d samples in %0d cycles with all lanes busy",
             max_lanes, rate_samples, rate_cycles);
    $display("FIGURE three_triangle_samples_per_cycle %0.3f", rate);
    if (rate < 0.95 * real'(max_lanes))
      fail($sformatf("three triangles a bin: %0.3f samples a cycle, below 0.95 x %0d", rate, max_lanes));

    // Longer lists than the queues hold only slow the stream, which is timed
    // from the first beat to the last mask beat
    p.bins_per_lane   = 3;
    p.triangles_min   = 8;
    p.triangles_max   = 8;
    p.extreme_percent = 10;
    p.marker_percent  = 30;
    run_phase(p);
    rate_samples = 0;
    foreach (beat_samples[i])
      rate_samples += beat_samples[i];
    rate_cycles = phase_end_cycle - beat_accept[0] + 1;
    $display("eight triangles a bin: %0d bins, %0d samples in %0d cycles to the last mask beat",
             order.size(), rate_samples, rate_cycles);
    $display("FIGURE eight_triangle_samples_per_cycle %0.3f", real'(rate_samples) / real'(rate_cycles));

    // Two lanes, so that each tile holds two triangle beats of its next bin
    // while the raster works on the bin before, and the next bin's closing
    // slot comes one cycle later in each pair
    p               = default_phase(2);
    p.bins_per_lane = 2 * 32;
    p.samples_min   = 4;
    p.samples_max   = 12;
    p.close_delays  = 1;
    run_phase(p);

    // Small steps offered on an idle port and back to back, so that beats
    // both enter the empty triangle buffer and pass its second entry
    p               = default_phase(max_lanes);
    p.bins_per_lane = 4;
    p.samples_min   = 0;
    p.samples_max   = 40;
    p.triangles_min = 1;
    p.triangles_max = 3;
    p.small_steps   = 1;
    p.tri_idle_max  = 3;
    run_phase(p);
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Both resets together, from the simulator's start state
  // ---------------------------------------------------------------------------
  task automatic both_resets(bit ring_first);
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    last_core_reset = $realtime;
    ring_ctrl       = 0;
    ring_tile_en    = tile_en_reset;
    resets_core++;
    resets_ring++;
    #(0.01);
    if (smp_ready !== 1'b0 || tri_ready !== 1'b0 || msk_valid !== 1'b0 || ring_out_valid !== 1'b0)
      fail("a handshake output not forced low when both resets asserted");
    if (ring_first) begin
      #(RING_RESET_CYCLES * RING_PERIOD_NS);
      ring_rst_n = 1'b1;
      #(period_ns * 3.3);
      rst_n = 1'b1;
    end else begin
      #(CORE_RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD_NS - CORE_RESET_CYCLES * period_ns);
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic test_both_reset();
    phase_t p;
    int     lanes;

    enable_ports();
    for (int r = 0; r < 3; r++) begin
      short_phase(max_lanes, p);
      build_phase(p);
      repeat (rng.range(0, 300)) @(posedge clk);
      between_core_edges();
      both_resets(r % 2);
      await_loaded();
      read_back(1, lanes);
      expect_register(3, 0, "BIN_COUNT after both resets");
      expect_register(5, 0, "ERROR after both resets");
      enable_ports();
      if (r == 2) begin
        short_phase(max_lanes, p);
        run_phase(p);
      end
    end
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // A reset in each cycle of a ring-to-core transfer
  // ---------------------------------------------------------------------------
  // rst_n alone at each clk cycle from the edge that takes byte 3 of a TILE_EN
  // write until the transfer has surely ended, ring_rst_n alone at each ring
  // cycle, and both together at a few. After each, LANES must agree with the
  // TILE_EN that reads back, which a short stream on those lanes confirms.
  task automatic crossing_step(int kind, real delay_ns);
    phase_t p;
    int     enables;
    int     lanes;

    enables = random_tiles(rng.range(1, tiles));
    fork
      ring_write(1, enables);
      begin
        @(byte3_taken);
        #(delay_ns);
        if (kind == 0) begin
          short_phase(lanes_of(ring_tile_en), p);
          p.bins_per_lane = 1;
          p.samples_max   = 8;
          core_reset_pulse(p);
        end else if (kind == 1) begin
          ring_reset_pulse();
        end else begin
          both_resets(rng.chance(50));
        end
      end
    join

    await_loaded();
    read_back(kind != 0, lanes);
    if (kind == 0) begin
      wait_phase();
    end else begin
      if (ring_ctrl == 0)
        ring_write(0, 1);
      short_phase(lanes, p);
      p.bins_per_lane = 1;
      p.samples_max   = 8;
      run_phase(p);
    end
  endtask

  task automatic test_crossing();
    enable_ports();
    for (int offset = 0; offset < 44; offset++)
      crossing_step(0, (real'(offset) + 0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0) * period_ns);
    for (int offset = 0; offset < 9; offset++)
      crossing_step(1, (real'(offset) + 0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0) * RING_PERIOD_NS);
    for (int offset = 0; offset < 3; offset++)
      crossing_step(2, real'(rng.range(0, 40000)) / 1000.0);
    check_idle_status();
  endtask

  // ---------------------------------------------------------------------------
  // Ring packets, registers and back-to-back writes
  // ---------------------------------------------------------------------------
  task automatic test_ring();
    phase_t     p;
    int         value;
    int         tiles_a;
    int         tiles_b;
    logic [7:0] packet[$];

    // Reset values
    expect_register(0, 0, "CTRL reset");
    expect_register(1, tile_en_reset, "TILE_EN reset");
    if (tiles < 6 || tiles > 16 || tiles % 2 != 0)
      fail($sformatf("TILE_EN reset value %h does not give an even tile count from 6 to 16", tile_en_reset));
    expect_register(2, max_lanes, "LANES reset");
    expect_register(3, 0, "BIN_COUNT reset");
    expect_register(4, 1, "STATUS after reset");
    expect_register(5, 0, "ERROR reset");
    expect_register(6, tile_en_reset, "TILE_ACT reset");
    for (int addr = 7; addr < 16; addr++)
      expect_register(addr, 0, "unlisted register");

    // Writes that must do nothing
    ring_write(2, 16'h0003);
    ring_write(3, 16'h1234);
    ring_write(4, 16'hFFFF);
    ring_write(6, 16'h0001);
    ring_write(rng.range(7, 15), 16'hFFFF);
    ring_write(0, 16'hFFFE);
    packet = '{8'h3D, 8'h80, 8'h01, 8'h00};
    ring_send(packet);
    packet = '{RING_NODE, 8'h80, 8'h01};
    ring_send(packet);
    packet = '{RING_NODE, 8'h80};
    ring_send(packet);
    packet = '{RING_NODE};
    ring_send(packet);
    ring_idle(READ_AFTER_WRITE);
    expect_register(0, 0, "CTRL after writes that must do nothing");
    expect_register(2, max_lanes, "LANES after a write");
    expect_register(3, 0, "BIN_COUNT after a write");
    expect_register(6, tile_en_reset, "TILE_ACT after a write");
    expect_register(rng.range(7, 15), 0, "unlisted register after a write");

    // TILE_EN keeps only bits below the tile count
    ring_write(1, 16'hFFFF);
    expect_register(1, tile_en_reset, "TILE_EN upper bits");

    // Another node's read passes unchanged; a long packet keeps its tail;
    // a short read still has byte 2 replaced
    packet = '{8'h12, 8'h00, 8'hA5, 8'h5A};
    ring_send(packet);
    packet = '{RING_NODE, 8'h01, 8'h00, 8'h00, 8'hC3, RING_NODE, 8'h81};
    ring_send(packet);
    packet = '{RING_NODE, 8'h02, 8'h77};
    ring_send(packet);

    // Back-to-back writes of one register: traffic follows the last
    enable_ports();
    short_phase(max_lanes, p);
    p.bins_per_lane = 3;
    build_phase(p);
    ring_idle(10);
    ring_write(0, 0);
    ring_write(0, 1);
    wait_phase();

    short_phase(max_lanes, p);
    p.bins_per_lane = 3;
    p.samples_min   = 60;
    build_phase(p);
    ring_idle(10);
    ring_write(0, 1);
    ring_write(0, 0);
    #(WRITE_EFFECT_NS - ($realtime - last_byte3_time));
    ports_closed = 1;
    expect_register(0, 0, "CTRL after back-to-back writes");
    ring_read(4, value);
    if (!value[1])
      fail("STATUS.1 clear while lanes hold open bins");
    check_bin_count();
    ring_idle(20);
    ports_closed = 0;
    ring_write(0, 1);
    wait_phase();

    tiles_a = random_tiles(6);
    tiles_b = random_tiles(rng.range(1, tiles));
    ring_write(1, tiles_a);
    ring_write(1, tiles_b);
    ring_write(1, tiles_a);
    ring_write(1, tiles_b);
    ring_idle(READ_AFTER_WRITE);
    expect_register(1, tiles_b, "TILE_EN after back-to-back writes");
    expect_register(6, tiles_b, "TILE_ACT after back-to-back TILE_EN writes");
    expect_register(2, lanes_of(tiles_b), "LANES after back-to-back TILE_EN writes");
    short_phase(lanes_of(tiles_b), p);
    run_phase(p);
    check_idle_status();

    // Unlisted addresses again, with LANES at 7 so that bits 2:0 are set
    set_tiles(random_tiles(7));
    for (int addr = 7; addr < 16; addr++)
      expect_register(addr, 0, "unlisted register with seven lanes");
  endtask


  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    bit random_start;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = new(seed);

    errors           = 0;
    cycle            = 0;
    phase_pending    = 0;
    phase_active     = 0;
    phase_done       = 0;
    core_in_reset    = 0;
    core_judged      = 0;
    ports_closed     = 0;
    bins_since_reset = 0;
    last_core_reset  = 0;
    error_slot_taken = 0;
    bins_checked     = 0;
    beats_checked    = 0;
    resets_core      = 0;
    resets_ring      = 0;
    burst_least      = 1.0e9;
    burst_bins       = 0;
    tiles            = 0;
    tile_en_reset    = 0;
    max_lanes        = 0;
    shadow_addr      = -1;
    shadow_data      = 0;
    ring_ctrl        = 0;
    ring_tile_en     = 0;
    in_valid_q       = 0;
    in_data_q        = '0;
    in_pos_q         = 0;
    in_read_q        = 0;
    in_node_q        = 0;
    in_mode_q        = BYTE_GREY;
    in_pos           = 0;
    in_read          = 0;
    in_node          = 0;
    in_mode          = BYTE_GREY;
    ring_edges_out   = 0;
    gap_possible     = 0;
    gap_sure         = 0;
    ring_reset_seen  = 0;
    bytes_dropped    = 0;
    read_seen        = 0;
    read_low         = 0;
    read_high        = 0;
    ring_judged      = 0;
    msk_was_waiting  = 0;
    msk_stall_left   = 0;
    tri_idle_left    = 0;
    msk_holding      = 0;
    smp_blocked      = 0;
    msk_pause_beat   = -1;
    msk_pauses_left  = 0;
    msk_paused       = 0;
    beat_in_bin      = 0;
    retired          = 0;

    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    smp_valid     = 1'b0;
    smp_data      = '0;
    tri_valid     = 1'b0;
    tri_data      = '0;
    msk_ready     = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Both resets from the start, or from the simulator's own start state
    random_start = (test_name == "both_reset");
    if (random_start) begin
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
      #(30.0 + real'(rng.range(0, 1000)) / 100.0);
      ring_judged = 1;
      core_judged = 1;
      both_resets(0);
    end else begin
      rst_n       = 1'b0;
      ring_rst_n  = 1'b0;
      core_judged = 1;
      #(RING_RESET_CYCLES * RING_PERIOD_NS + 1.0);
      ring_judged = 1;
      between_core_edges();
      rst_n = 1'b1;
      between_ring_edges();
      ring_rst_n = 1'b1;
    end
    await_loaded();

    // Tile count from the reset value of TILE_EN
    ring_read(1, tile_en_reset);
    tiles        = $countones(tile_en_reset);
    max_lanes    = (tiles < 8) ? tiles : 8;
    ring_tile_en = tile_en_reset;
    if (tile_en_reset != (1 << tiles) - 1 || tiles < 6)
      fail($sformatf("TILE_EN reset value %h", tile_en_reset));

    case (test_name)
      "workload":   test_workload();
      "six":        test_six();
      "early":      test_early();
      "edges":      test_edges();
      "random":     test_random();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "crossing":   test_crossing();
      "ring":       test_ring();
      "reload":     test_reload();
      "triangles":  test_triangles();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    ring_idle(4);
    $display("top bench %s seed %0d: %0d bins and %0d mask beats checked, %0d core and %0d ring resets, %0d cycles",
             test_name, seed, bins_checked, beats_checked, resets_core, resets_ring, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
