// =============================================================================
// occ_tb_pkg.sv : stimulus generators shared by the testbenches
// =============================================================================

package occ_tb_pkg;

  import occ_ref_model::*;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // The benches draw from their own xorshift generator so that a seed gives the
  // same stimulus in every simulator.
  class occ_random;
    local longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'((next() >> 16) % span));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int pick(int values[$]);
      return values[range(0, values.size() - 1)];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One bin of stimulus and its expected mask
  // ---------------------------------------------------------------------------
  class occ_bin;
    slot_t     slots[$];
    triangle_t triangles[$];
    mask_bin_t mask;
    int        samples;
    bit        burst;
    int        lane;
    int        number;
    longint    first_cycle;
    longint    close_cycle;

    function new();
      samples     = 0;
      burst       = 0;
      lane        = 0;
      number      = -1;
      first_cycle = -1;
      close_cycle = -1;
    endfunction

    function void finish();
      mask = bin_mask(slots, triangles);
    endfunction

    function int busy_slots();
      int count;
      count = 0;
      foreach (slots[s])
        if (!slot_idle(slots[s]))
          count++;
      return count;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Sample positions
  // ---------------------------------------------------------------------------
  typedef enum int {
    PLACE_UNIFORM,
    PLACE_ONE_PIXEL,
    PLACE_EDGES
  } placement_e;

  function automatic int edge_position(occ_random rng);
    return rng.pick('{0, 7, 8, 120, 127});
  endfunction

  // ---------------------------------------------------------------------------
  // Triangles
  // ---------------------------------------------------------------------------
  // An edge through a random point of the bin, or one that covers it all
  function automatic void random_edge(occ_random rng, output int value, output int step_x, output int step_y);
    int center_x;
    int center_y;

    step_x = rng.range(-3000, 3000);
    step_y = rng.range(-3000, 3000);
    if (rng.chance(40)) begin
      value = rng.range(0, 2000) + 8 * (step_x < 0 ? -step_x : step_x) + 8 * (step_y < 0 ? -step_y : step_y);
    end else begin
      center_x = rng.range(-1, 8);
      center_y = rng.range(-1, 8);
      value    = -(step_x * center_x + step_y * center_y) + rng.range(-1500, 1500);
    end
  endfunction

  // A plane near the scene depth, so that visibilities fall inside 0 to 255
  function automatic triangle_t random_triangle(occ_random rng, int base_depth, bit last);
    int edge_value[3];
    int edge_dx[3];
    int edge_dy[3];
    int z0;

    for (int k = 0; k < 3; k++)
      random_edge(rng, edge_value[k], edge_dx[k], edge_dy[k]);

    z0 = (base_depth + rng.range(-320, 64)) * 256 + rng.range(0, 255);

    return make_triangle(1'b1, last,
                         edge_value[0], edge_dx[0], edge_dy[0],
                         edge_value[1], edge_dx[1], edge_dy[1],
                         edge_value[2], edge_dx[2], edge_dy[2],
                         z0, rng.range(-8192, 8192), rng.range(-8192, 8192),
                         rng.range(0, 255));
  endfunction

  // Every field at or next to its limits
  function automatic triangle_t extreme_triangle(occ_random rng, bit last);
    int edge_value[3];
    int edge_dx[3];
    int edge_dy[3];

    for (int k = 0; k < 3; k++) begin
      edge_value[k] = rng.pick('{-8388608, -8388607, -8388600, -1, 0, 1, 8388600, 8388607});
      edge_dx[k]    = rng.pick('{-32768, -32767, -16, -1, 0, 1, 32766, 32767});
      edge_dy[k]    = rng.pick('{-32768, -32767, -16, -1, 0, 1, 32766, 32767});
    end

    return make_triangle(1'b1, last,
                         edge_value[0], edge_dx[0], edge_dy[0],
                         edge_value[1], edge_dx[1], edge_dy[1],
                         edge_value[2], edge_dx[2], edge_dy[2],
                         rng.pick('{-33554432, -33554431, -16777216, -1, 0, 1, 255, 256,
                                    8388608, 16777215, 16777216, 33554430, 33554431}),
                         rng.pick('{-524288, -524287, -1, 0, 1, 524286, 524287}),
                         rng.pick('{-524288, -524287, -1, 0, 1, 524286, 524287}),
                         rng.pick('{0, 1, 128, 254, 255}));
  endfunction

  // The wrapping case of a 24-bit edge stepper, and planes that leave 26 bits
  // at either end of their range
  function automatic triangle_t wrap_triangle(occ_random rng, bit last);
    case (rng.range(0, 2))
      0: return make_triangle(1'b1, last,
                              -8388600, -16, 0,
                              8388607, 32767, 32767,
                              8388607, 0, 32767,
                              33554431, 524287, 524287, 255);
      1: return make_triangle(1'b1, last,
                              8388607, 32767, 32767,
                              8388607, 32767, -16,
                              8388607, -1, 32767,
                              33554400, 524287, 524287, rng.pick('{1, 255}));
      default: return make_triangle(1'b1, last,
                                    8388607, -1, -1,
                                    8388607, 32767, 32767,
                                    8388607, 0, 0,
                                    -33554432, -524288, -524288, rng.pick('{1, 128, 255}));
    endcase
  endfunction

  // A plane near the scene depth on the covered pixels, whose extension to
  // pixel (0, 0) lies behind 256 m or in front of the viewer. The triangle
  // covers a corner of the bin away from pixel (0, 0).
  function automatic triangle_t far_plane_triangle(occ_random rng, int base_depth, bit last);
    int corner;
    int step_x;
    int step_y;
    int z0;
    int column;
    int row;
    int scale;

    for (int attempt = 0; attempt < 16; attempt++) begin
      corner = (base_depth + rng.range(-320, 64)) * 256 + rng.range(0, 255);
      step_x = rng.range(-524288, 524287);
      step_y = rng.range(-524288, 524287);
      z0     = corner - 7 * step_x - 7 * step_y;
      if (z0 >= -33554432 && z0 <= 33554431 && (z0 < 0 || z0 > 16777215))
        break;
    end
    if (z0 < -33554432)
      z0 = -33554432;
    if (z0 > 33554431)
      z0 = 33554431;

    column = rng.range(1, 7);
    row    = rng.range(1, 7);
    scale  = rng.range(1, 4096);
    return make_triangle(1'b1, last,
                         -column * scale, scale, 0,
                         -row * scale, 0, scale,
                         rng.range(0, 4000), rng.range(-300, 300), rng.range(-300, 300),
                         z0, step_x, step_y, rng.range(1, 255));
  endfunction

  // An overlay on the covered rows at a depth in m that changes by fall m a
  // row toward row 0 (a road arrow on row 7 at 220 m falling 6 m a row is at
  // 262 m at pixel (0, 0))
  function automatic triangle_t arrow_triangle(int first_row, int depth_m, int fall_m, int slope, bit last);
    return make_triangle(1'b1, last,
                         -first_row * 256, 0, 256,
                         0, 0, 0,
                         0, 0, 0,
                         (depth_m + fall_m * 7) * 65536, 0, -fall_m * 65536, slope);
  endfunction

  // Covers the whole bin with the plane just below the given depth, so that
  // an empty pixel reads 255 and a written one reads near 0
  function automatic triangle_t probe_triangle(int depth, bit last);
    return make_triangle(1'b1, last,
                         0, 0, 0,
                         0, 0, 0,
                         0, 0, 0,
                         (depth - 1) * 256, 0, 0, 255);
  endfunction

  // Edge 1 always crosses the bin with a value and steps of a few units, so
  // that a step wrong by 8 moves it across pixel centers on the lower rows.
  // Edges 0 and 2 cross it the same way or cover it all.
  function automatic triangle_t small_step_triangle(occ_random rng, int base_depth, bit last);
    int edge_value[3];
    int edge_dx[3];
    int edge_dy[3];
    int z0;

    for (int k = 0; k < 3; k++) begin
      if (k != 1 && rng.chance(50)) begin
        edge_value[k] = rng.range(0, 200);
        edge_dx[k]    = 0;
        edge_dy[k]    = 0;
      end else begin
        edge_dx[k]    = rng.range(-12, 12);
        edge_dy[k]    = rng.range(-24, 24);
        edge_value[k] = -(edge_dx[k] * rng.range(0, 7) + edge_dy[k] * rng.range(0, 7)) + rng.range(-8, 8);
      end
    end

    z0 = (base_depth + rng.range(-320, 64)) * 256 + rng.range(0, 255);

    return make_triangle(1'b1, last,
                         edge_value[0], edge_dx[0], edge_dy[0],
                         edge_value[1], edge_dx[1], edge_dy[1],
                         edge_value[2], edge_dx[2], edge_dy[2],
                         z0, rng.range(-2048, 2048), rng.range(-2048, 2048),
                         rng.range(32, 255));
  endfunction

  function automatic triangle_t marker_triangle();
    return make_triangle(1'b0, 1'b1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Bins
  // ---------------------------------------------------------------------------
  // The closing slot either carries the last sample or stands alone. Idle
  // slots may fall anywhere between the first and the closing slot.
  function automatic occ_bin make_bin(occ_random rng, int samples, int triangles,
                                      placement_e placement, int idle_percent,
                                      int extreme_percent);
    occ_bin bin;
    int     base_depth;
    int     spread;
    int     x;
    int     y;
    int     depth;
    bit     close_alone;

    bin         = new();
    bin.samples = samples;
    base_depth  = rng.range(256, 60000);
    spread      = rng.pick('{0, 16, 300, 2000});
    close_alone = (samples == 0) || rng.chance(50);
    x           = rng.range(0, 127);
    y           = rng.range(0, 127);

    for (int s = 0; s < samples; s++) begin
      if (s > 0 && idle_percent > 0) begin
        while (rng.chance(idle_percent))
          bin.slots.push_back('0);
      end

      case (placement)
        PLACE_ONE_PIXEL: ;
        PLACE_EDGES: begin
          x = rng.chance(70) ? edge_position(rng) : rng.range(0, 127);
          y = rng.chance(70) ? edge_position(rng) : rng.range(0, 127);
        end
        default: begin
          x = rng.range(0, 127);
          y = rng.range(0, 127);
        end
      endcase

      if (rng.chance(3))
        depth = rng.pick('{0, 1, 16'hFFFE, 16'hFFFF});
      else
        depth = base_depth + rng.range(0, spread);
      if (depth > 16'hFFFF)
        depth = 16'hFFFF;

      bin.slots.push_back(make_slot(1'b1, !close_alone && s == samples - 1, x, y, depth));
    end

    if (close_alone) begin
      if (samples > 0 && idle_percent > 0) begin
        while (rng.chance(idle_percent))
          bin.slots.push_back('0);
      end
      bin.slots.push_back(make_slot(1'b0, 1'b1, rng.range(0, 127), rng.range(0, 127), rng.range(0, 65535)));
    end

    if (triangles == 0)
      bin.triangles.push_back(marker_triangle());
    for (int t = 0; t < triangles; t++) begin
      if (rng.chance(extreme_percent))
        case (rng.range(0, 3))
          0: bin.triangles.push_back(wrap_triangle(rng, t == triangles - 1));
          1: bin.triangles.push_back(far_plane_triangle(rng, base_depth, t == triangles - 1));
          default: bin.triangles.push_back(extreme_triangle(rng, t == triangles - 1));
        endcase
      else
        bin.triangles.push_back(random_triangle(rng, base_depth, t == triangles - 1));
    end

    bin.finish();
    return bin;
  endfunction

  // Samples around the depth of a directed plane on its covered pixels, some
  // pixels left empty, and the plane's triangle with a random one
  function automatic occ_bin plane_bin(occ_random rng, triangle_t plane, int near_depth);
    occ_bin bin;
    int     samples;
    int     depth;

    bin     = new();
    samples = rng.range(10, 60);
    for (int s = 0; s < samples; s++) begin
      depth = near_depth + rng.range(-600, 600);
      if (depth < 0)
        depth = 0;
      if (depth > 16'hFFFE)
        depth = 16'hFFFE;
      bin.slots.push_back(make_slot(1'b1, s == samples - 1, rng.range(0, 127), rng.range(0, 127), depth));
    end
    bin.samples = samples;
    if (rng.chance(50))
      bin.triangles.push_back(random_triangle(rng, near_depth, 1'b0));
    plane[255] = 1'b1;
    bin.triangles.push_back(plane);
    bin.finish();
    return bin;
  endfunction

  // Directed planes that leave 0 to 256 m at pixel (0, 0), and every field
  // at its limits
  function automatic occ_bin directed_plane_bin(occ_random rng, int index);
    int depth_m;
    int near_m;
    int depth;

    depth_m = rng.range(200, 255);
    near_m  = rng.range(1, 30);
    depth   = rng.range(256, 65000);
    case (index % 6)
      0: return plane_bin(rng, arrow_triangle(7, 220, 6, rng.pick('{16, 64, 255}), 1'b1), 220 * 256);
      1: return plane_bin(rng, arrow_triangle(rng.range(4, 7), depth_m, rng.range(1, 7), rng.range(1, 255), 1'b1),
                          depth_m * 256);
      2: return plane_bin(rng, arrow_triangle(rng.range(5, 7), near_m, -rng.range(5, 7), rng.range(1, 255), 1'b1),
                          near_m * 256);
      3: return plane_bin(rng, far_plane_triangle(rng, depth, 1'b1), depth);
      4: return plane_bin(rng, wrap_triangle(rng, 1'b1), rng.range(0, 65535));
      default: return plane_bin(rng, extreme_triangle(rng, 1'b1), rng.range(0, 65535));
    endcase
  endfunction

  // Samples anywhere in the bin near one depth, and small-step triangles. A
  // bin without samples closes with its closing slot alone.
  function automatic occ_bin small_step_bin(occ_random rng, int samples, int triangles);
    occ_bin bin;
    int     base_depth;

    bin         = new();
    bin.samples = samples;
    base_depth  = rng.range(256, 60000);
    for (int s = 0; s < samples; s++)
      bin.slots.push_back(make_slot(1'b1, s == samples - 1, rng.range(0, 127), rng.range(0, 127),
                                    base_depth + rng.range(0, 400)));
    if (samples == 0)
      bin.slots.push_back(make_slot(1'b0, 1'b1, rng.range(0, 127), rng.range(0, 127), rng.range(0, 65535)));
    for (int t = 0; t < triangles; t++)
      bin.triangles.push_back(small_step_triangle(rng, base_depth, t == triangles - 1));
    bin.finish();
    return bin;
  endfunction

  // One sample at each pair of edge coordinates, read back through a probe
  function automatic occ_bin edge_probe_bin(int x, int y, int depth);
    occ_bin bin;
    bin         = new();
    bin.samples = 1;
    bin.slots.push_back(make_slot(1'b1, 1'b1, x, y, depth));
    bin.triangles.push_back(probe_triangle(depth, 1'b1));
    bin.finish();
    return bin;
  endfunction

endpackage
