//------------------------------------------------------------------------------
// cls_result_gather.v  Result gather of four engines
//------------------------------------------------------------------------------
module cls_result_gather (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   result_valid,
  input  wire [3:0]   result_lane,
  input  wire [199:0] result_data,
  output reg          lane0_valid,
  output reg  [49:0]  lane0_data,
  output reg          lane1_valid,
  output reg  [49:0]  lane1_data
);

  wire [3:0]  lane0_select;
  wire [3:0]  lane1_select;
  reg  [49:0] lane0_merge;
  reg  [49:0] lane1_merge;
  wire        lane0_clk;
  wire        lane1_clk;
  integer     e;

  // Lane selects
  assign lane0_select = result_valid & ~result_lane;
  assign lane1_select = result_valid & result_lane;

  // An engine holds its last result between keys, so every engine's data is
  // masked by its own select before the OR.
  always @* begin
    lane0_merge = 50'd0;
    lane1_merge = 50'd0;
    for (e = 0; e < 4; e = e + 1) begin
      lane0_merge = lane0_merge | (result_data[50*e +: 50] & {50{lane0_select[e]}});
      lane1_merge = lane1_merge | (result_data[50*e +: 50] & {50{lane1_select[e]}});
    end
  end

  // Valids
  always @(posedge core_clk) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      lane0_valid <= |lane0_select;
      lane1_valid <= |lane1_select;
    end
  end

  // Lane 0 result
  cls_clock_gate u_gate_lane0 (
    .clk        (core_clk),
    .enable     (|lane0_select),
    .test_enable(scan_en),
    .gated_clk  (lane0_clk)
  );

  always @(posedge lane0_clk)
    lane0_data <= lane0_merge;

  // Lane 1 result
  cls_clock_gate u_gate_lane1 (
    .clk        (core_clk),
    .enable     (|lane1_select),
    .test_enable(scan_en),
    .gated_clk  (lane1_clk)
  );

  always @(posedge lane1_clk)
    lane1_data <= lane1_merge;

endmodule
