// =============================================================================
// skid_tops.sv : the top's two skid buffers, as the top sets them
// =============================================================================

// The head is compared while the buffer holds a beat. With none held, the
// grade's head shows the port register and release 1.4's what its last
// reset left in its head entry; the top's lockstep bench runs compare every
// port of the block against release 1.4's in each cycle.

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

  logic [287:0] head;

  occ_skid #(
    .WIDTH    (288),
    .MARK_MASK({16'h0000, 16'hFFFF, 256'h0})
  ) u_skid (
    .clk,
    .rst_n,
    .port_rst_n,
    .run,
    .in_valid,
    .in_ready,
    .in_data,
    .out_valid,
    .out_data (head),
    .out_take,
    .marked
  );

  assign out_data = out_valid ? head : '0;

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

  logic [255:0] head;

  occ_skid #(
    .WIDTH(256)
  ) u_skid (
    .clk,
    .rst_n,
    .port_rst_n,
    .run,
    .in_valid,
    .in_ready,
    .in_data,
    .out_valid,
    .out_data (head),
    .out_take,
    .marked
  );

  assign out_data = out_valid ? head : '0;

endmodule
