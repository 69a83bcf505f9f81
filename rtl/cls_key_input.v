//------------------------------------------------------------------------------
// cls_key_input.v  Key input registers at the west edge
//------------------------------------------------------------------------------
// Each lane's key is held in eight groups of 16 bits, each behind a clock gate
// of its own that is placed with its registers. The gates take their enable
// from the key valid port in the cycle of the key, so a gate must be clocked
// little ahead of its registers: one gate for a lane's 128 registers stood at
// the root of a branch across the west edge and missed the port budget.
module cls_key_input #(
  parameter GROUP = 16
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         key0_valid,
  input  wire [127:0] key0_data,
  input  wire         key1_valid,
  input  wire [127:0] key1_data,
  output reg          lane0_valid,
  output wire [127:0] lane0_data,
  output reg          lane1_valid,
  output wire [127:0] lane1_data
);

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

  // Keys, one gate per group and lane
  genvar g;
  generate
    for (g = 0; g < 128 / GROUP; g = g + 1) begin : g_group
      wire             lane0_clk;
      wire             lane1_clk;
      reg  [GROUP-1:0] lane0_q;
      reg  [GROUP-1:0] lane1_q;

      cls_clock_gate u_gate_lane0 (
        .clk        (core_clk),
        .enable     (key0_valid),
        .test_enable(scan_en),
        .gated_clk  (lane0_clk)
      );

      always @(posedge lane0_clk)
        lane0_q <= key0_data[g*GROUP +: GROUP];

      cls_clock_gate u_gate_lane1 (
        .clk        (core_clk),
        .enable     (key1_valid),
        .test_enable(scan_en),
        .gated_clk  (lane1_clk)
      );

      always @(posedge lane1_clk)
        lane1_q <= key1_data[g*GROUP +: GROUP];

      assign lane0_data[g*GROUP +: GROUP] = lane0_q;
      assign lane1_data[g*GROUP +: GROUP] = lane1_q;
    end
  endgenerate

endmodule
