//------------------------------------------------------------------------------
// cls_command_tier.v  One tier's copy of command index and data
//------------------------------------------------------------------------------
module cls_command_tier (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         load,
  input  wire [2:0]   word,
  input  wire [31:0]  data,
  input  wire         start,
  input  wire [7:0]   index,

  output wire [127:0] write_data,
  output reg  [7:0]   command_index
);

  //----------------------------------------------------------------------------
  // Write data slices
  //----------------------------------------------------------------------------
  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : slice
      wire       slice_clk;
      reg [31:0] value;

      cls_clock_gate u_slice_gate (
        .clk        (clk),
        .enable     (load & (word == s)),
        .test_enable(scan_en),
        .gated_clk  (slice_clk)
      );

      always @(posedge slice_clk)
        value <= data;

      assign write_data[32*s +: 32] = value;
    end
  endgenerate

  //----------------------------------------------------------------------------
  // Index
  //----------------------------------------------------------------------------
  wire index_clk;

  cls_clock_gate u_index_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (index_clk)
  );

  always @(posedge index_clk)
    command_index <= index;

endmodule
