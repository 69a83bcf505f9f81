//------------------------------------------------------------------------------
// cls_result_gather.v  Result gather of four engines
//------------------------------------------------------------------------------
// Each lane's result is held in five groups of 10 bits, each behind a clock
// gate of its own that is placed with its registers. The gates take their
// enable from the engines' result valids in the cycle of the result, so a gate
// must be clocked little ahead of its registers: one gate for a lane's 50
// registers stood above their branch of the north tree and missed its enable.
module cls_result_gather #(
  parameter GROUP = 10
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   result_valid,
  input  wire [3:0]   result_lane,
  input  wire [199:0] result_data,
  output reg          lane0_valid,
  output wire [49:0]  lane0_data,
  output reg          lane1_valid,
  output wire [49:0]  lane1_data
);

  wire [3:0]  lane0_select;
  wire [3:0]  lane1_select;
  reg  [49:0] lane0_merge;
  reg  [49:0] lane1_merge;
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

  // Results, one gate per group and lane
  genvar g;
  generate
    for (g = 0; g < 50 / GROUP; g = g + 1) begin : g_group
      wire             lane0_clk;
      wire             lane1_clk;
      reg  [GROUP-1:0] lane0_q;
      reg  [GROUP-1:0] lane1_q;

      cls_clock_gate u_gate_lane0 (
        .clk        (core_clk),
        .enable     (|lane0_select),
        .test_enable(scan_en),
        .gated_clk  (lane0_clk)
      );

      always @(posedge lane0_clk)
        lane0_q <= lane0_merge[g*GROUP +: GROUP];

      cls_clock_gate u_gate_lane1 (
        .clk        (core_clk),
        .enable     (|lane1_select),
        .test_enable(scan_en),
        .gated_clk  (lane1_clk)
      );

      always @(posedge lane1_clk)
        lane1_q <= lane1_merge[g*GROUP +: GROUP];

      assign lane0_data[g*GROUP +: GROUP] = lane0_q;
      assign lane1_data[g*GROUP +: GROUP] = lane1_q;
    end
  endgenerate

endmodule
