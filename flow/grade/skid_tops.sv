// =============================================================================
// skid_tops.sv : the top's two skid buffers, as the top sets them
// =============================================================================

// Sample port: a 256-bit beat and two 16-bit copies of the lane flags, the
// first copy marked
module skid_sample (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         run,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data,
  input  logic         out_take,
  output logic         marked
);

  occ_skid #(
    .WIDTH    (288),
    .MARK_MASK({16'h0000, 16'hFFFF, 256'h0})
  ) u_skid (.*);

endmodule

// Triangle port
module skid_triangle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         run,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_take,
  output logic         marked
);

  occ_skid #(
    .WIDTH(256)
  ) u_skid (.*);

endmodule
