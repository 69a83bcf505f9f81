//------------------------------------------------------------------------------
// cls_result_output.v  Result output registers at the east edge
//------------------------------------------------------------------------------
module cls_result_output (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        west_lane0_valid,
  input  wire [49:0] west_lane0_data,
  input  wire        west_lane1_valid,
  input  wire [49:0] west_lane1_data,
  input  wire        east_lane0_valid,
  input  wire [49:0] east_lane0_data,
  input  wire        east_lane1_valid,
  input  wire [49:0] east_lane1_data,
  output reg         result0_valid,
  output reg  [49:0] result0_data,
  output reg         result1_valid,
  output reg  [49:0] result1_data
);

  wire lane0_valid;
  wire lane1_valid;
  wire lane0_clk;
  wire lane1_clk;

  // Lane valids
  assign lane0_valid = west_lane0_valid | east_lane0_valid;
  assign lane1_valid = west_lane1_valid | east_lane1_valid;

  // Valids
  always @(posedge core_clk) begin
    if (!rst_n) begin
      result0_valid <= 1'b0;
      result1_valid <= 1'b0;
    end else begin
      result0_valid <= lane0_valid;
      result1_valid <= lane1_valid;
    end
  end

  // The gather registers hold their data between results, so the half is
  // chosen by its valid rather than by an OR of the data.
  cls_clock_gate u_gate_lane0 (
    .clk        (core_clk),
    .enable     (lane0_valid),
    .test_enable(scan_en),
    .gated_clk  (lane0_clk)
  );

  always @(posedge lane0_clk)
    result0_data <= west_lane0_valid ? west_lane0_data : east_lane0_data;

  // Lane 1 result
  cls_clock_gate u_gate_lane1 (
    .clk        (core_clk),
    .enable     (lane1_valid),
    .test_enable(scan_en),
    .gated_clk  (lane1_clk)
  );

  always @(posedge lane1_clk)
    result1_data <= west_lane1_valid ? west_lane1_data : east_lane1_data;

endmodule
