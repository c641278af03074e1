// =============================================================================
// occ_ref_model.sv : bit-exact reference of one bin's mask
// =============================================================================

package occ_ref_model;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  // Pixel p of a bin is (x, y) = (p mod 8, p / 8). The mask keeps the same
  // order, so byte p is pixel p and 128-bit word b is mask beat b.
  typedef logic [63:0][15:0] depth_bin_t;
  typedef logic [63:0][7:0]  mask_bin_t;
  typedef logic [31:0]       slot_t;
  typedef logic [255:0]      triangle_t;

  // ---------------------------------------------------------------------------
  // Slot and triangle fields
  // ---------------------------------------------------------------------------
  function automatic logic slot_valid(slot_t slot);
    return slot[30];
  endfunction

  function automatic logic slot_last(slot_t slot);
    return slot[31];
  endfunction

  function automatic logic slot_idle(slot_t slot);
    return !slot[30] && !slot[31];
  endfunction

  function automatic slot_t make_slot(logic valid, logic last, int x, int y, int depth);
    slot_t slot;
    slot[15:0]  = 16'(depth);
    slot[22:16] = 7'(x);
    slot[29:23] = 7'(y);
    slot[30]    = valid;
    slot[31]    = last;
    return slot;
  endfunction

  function automatic triangle_t make_triangle(logic valid, logic last,
                                              int edge0, int edge0_dx, int edge0_dy,
                                              int edge1, int edge1_dx, int edge1_dy,
                                              int edge2, int edge2_dx, int edge2_dy,
                                              int z0, int zdx, int zdy, int slope);
    triangle_t triangle;
    triangle           = '0;
    triangle[23:0]     = 24'(edge0);
    triangle[39:24]    = 16'(edge0_dx);
    triangle[55:40]    = 16'(edge0_dy);
    triangle[79:56]    = 24'(edge1);
    triangle[95:80]    = 16'(edge1_dx);
    triangle[111:96]   = 16'(edge1_dy);
    triangle[135:112]  = 24'(edge2);
    triangle[151:136]  = 16'(edge2_dx);
    triangle[167:152]  = 16'(edge2_dy);
    triangle[193:168]  = 26'(z0);
    triangle[213:194]  = 20'(zdx);
    triangle[233:214]  = 20'(zdy);
    triangle[241:234]  = 8'(slope);
    triangle[254]      = valid;
    triangle[255]      = last;
    return triangle;
  endfunction

  // ---------------------------------------------------------------------------
  // Splat
  // ---------------------------------------------------------------------------
  function automatic depth_bin_t empty_bin();
    depth_bin_t bin;
    for (int p = 0; p < 64; p++)
      bin[p] = 16'hFFFF;
    return bin;
  endfunction

  // Floor division by 16 of a value that may be negative
  function automatic int footprint_origin(int position);
    return (position - 8) >>> 4;
  endfunction

  function automatic depth_bin_t splat(depth_bin_t bin, slot_t slot);
    int column;
    int row;

    if (!slot_valid(slot))
      return bin;

    column = footprint_origin(int'(slot[22:16]));
    row    = footprint_origin(int'(slot[29:23]));

    for (int y = row; y <= row + 1; y++) begin
      for (int x = column; x <= column + 1; x++) begin
        if (x >= 0 && x < 8 && y >= 0 && y < 8) begin
          if (slot[15:0] < bin[y * 8 + x])
            bin[y * 8 + x] = slot[15:0];
        end
      end
    end
    return bin;
  endfunction

  // ---------------------------------------------------------------------------
  // Raster and visibility
  // ---------------------------------------------------------------------------
  // Returns -1 where the triangle does not cover the pixel, else v in 0 to 255
  function automatic int pixel_visibility(triangle_t triangle, logic [15:0] depth, int x, int y);
    int edge_value;
    int plane;
    int overlay;
    int difference;
    int product;
    int v;

    if (!triangle[254])
      return -1;

    for (int k = 0; k < 3; k++) begin
      edge_value = int'($signed(triangle[56 * k +: 24]))
                 + x * int'($signed(triangle[56 * k + 24 +: 16]))
                 + y * int'($signed(triangle[56 * k + 40 +: 16]));
      if (edge_value < 0)
        return -1;
    end

    plane = int'($signed(triangle[193:168]))
          + x * int'($signed(triangle[213:194]))
          + y * int'($signed(triangle[233:214]));
    overlay    = plane >>> 8;
    difference = int'(depth) - overlay;
    product    = difference * int'(triangle[241:234]);
    v          = product >>> 8;

    if (v < 0)
      v = 0;
    if (v > 255)
      v = 255;
    return v;
  endfunction

  function automatic mask_bin_t shade(depth_bin_t bin, triangle_t triangles[$]);
    mask_bin_t mask;
    int v;

    mask = '0;
    foreach (triangles[t]) begin
      for (int p = 0; p < 64; p++) begin
        v = pixel_visibility(triangles[t], bin[p], p % 8, p / 8);
        if (v > int'(mask[p]))
          mask[p] = 8'(v);
      end
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Whole bin
  // ---------------------------------------------------------------------------
  // Idle slots may be included, and the closing slot must be
  function automatic mask_bin_t bin_mask(slot_t slots[$], triangle_t triangles[$]);
    depth_bin_t bin;

    bin = empty_bin();
    foreach (slots[s])
      bin = splat(bin, slots[s]);
    return shade(bin, triangles);
  endfunction

  function automatic logic [127:0] mask_beat(mask_bin_t mask, int beat);
    return mask[beat * 16 +: 16];
  endfunction

endpackage
