//------------------------------------------------------------------------------
// cls_key_deal.v  Round-robin key deal on the highway
//------------------------------------------------------------------------------
module cls_key_deal (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lane0_valid,
  input  wire [127:0] lane0_data,
  input  wire         lane1_valid,
  input  wire [127:0] lane1_data,
  output reg  [127:0] key_lane0_west,
  output reg  [127:0] key_lane1_west,
  output reg  [127:0] key_lane0_east,
  output reg  [127:0] key_lane1_east,
  output reg  [7:0]   key_take,
  output reg  [7:0]   key_lane
);

  reg  [2:0] key_count;
  wire [2:0] lane1_engine;
  wire [7:0] lane0_select;
  wire [7:0] lane1_select;
  wire       lane0_west_clk;
  wire       lane1_west_clk;
  wire       lane0_east_clk;
  wire       lane1_east_clk;

  // Engine selection
  assign lane1_engine = key_count + {2'b00, lane0_valid};
  assign lane0_select = {7'd0, lane0_valid} << key_count;
  assign lane1_select = {7'd0, lane1_valid} << lane1_engine;

  // Key count and takes
  always @(posedge core_clk) begin
    if (!rst_n) begin
      key_count <= 3'd0;
      key_take  <= 8'd0;
    end else begin
      key_count <= lane1_engine + {2'b00, lane1_valid};
      key_take  <= lane0_select | lane1_select;
    end
  end

  always @(posedge core_clk)
    key_lane <= lane1_select;

  // Lane broadcast
  // Each half of the engine row gets its own copy of the key registers, with
  // its own clock gates, so that no register drives the whole row.
  cls_clock_gate u_gate_lane0_west (
    .clk        (core_clk),
    .enable     (lane0_valid),
    .test_enable(scan_en),
    .gated_clk  (lane0_west_clk)
  );

  cls_clock_gate u_gate_lane1_west (
    .clk        (core_clk),
    .enable     (lane1_valid),
    .test_enable(scan_en),
    .gated_clk  (lane1_west_clk)
  );

  cls_clock_gate u_gate_lane0_east (
    .clk        (core_clk),
    .enable     (lane0_valid),
    .test_enable(scan_en),
    .gated_clk  (lane0_east_clk)
  );

  cls_clock_gate u_gate_lane1_east (
    .clk        (core_clk),
    .enable     (lane1_valid),
    .test_enable(scan_en),
    .gated_clk  (lane1_east_clk)
  );

  always @(posedge lane0_west_clk)
    key_lane0_west <= lane0_data;

  always @(posedge lane1_west_clk)
    key_lane1_west <= lane1_data;

  always @(posedge lane0_east_clk)
    key_lane0_east <= lane0_data;

  always @(posedge lane1_east_clk)
    key_lane1_east <= lane1_data;

endmodule
