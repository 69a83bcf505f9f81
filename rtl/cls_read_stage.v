//------------------------------------------------------------------------------
// cls_read_stage.v  Registered read-back select of one tier
//------------------------------------------------------------------------------
module cls_read_stage #(
  parameter WIDTH = 128
) (
  input  wire             clk,
  input  wire             scan_en,

  input  wire             capture,
  input  wire [3:0]       select,
  input  wire [WIDTH-1:0] data0,
  input  wire [WIDTH-1:0] data1,
  input  wire [WIDTH-1:0] data2,
  input  wire [WIDTH-1:0] data3,

  output reg  [WIDTH-1:0] word
);

  wire capture_clk;

  cls_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always @(posedge capture_clk)
    word <= ({WIDTH{select[0]}} & data0)
          | ({WIDTH{select[1]}} & data1)
          | ({WIDTH{select[2]}} & data2)
          | ({WIDTH{select[3]}} & data3);

endmodule
