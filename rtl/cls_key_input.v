//------------------------------------------------------------------------------
// cls_key_input.v  Key input registers at the west edge
//------------------------------------------------------------------------------
module cls_key_input (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         key0_valid,
  input  wire [127:0] key0_data,
  input  wire         key1_valid,
  input  wire [127:0] key1_data,
  output reg          lane0_valid,
  output reg  [127:0] lane0_data,
  output reg          lane1_valid,
  output reg  [127:0] lane1_data
);

  wire lane0_clk;
  wire lane1_clk;

  // Valids
  always @(posedge core_clk) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      lane0_valid <= key0_valid;
      lane1_valid <= key1_valid;
    end
  end

  // Lane 0 key
  cls_clock_gate u_gate_lane0 (
    .clk        (core_clk),
    .enable     (key0_valid),
    .test_enable(scan_en),
    .gated_clk  (lane0_clk)
  );

  always @(posedge lane0_clk)
    lane0_data <= key0_data;

  // Lane 1 key
  cls_clock_gate u_gate_lane1 (
    .clk        (core_clk),
    .enable     (key1_valid),
    .test_enable(scan_en),
    .gated_clk  (lane1_clk)
  );

  always @(posedge lane1_clk)
    lane1_data <= key1_data;

endmodule
