//------------------------------------------------------------------------------
// cls_sync.v  Two-stage level synchronizer
//------------------------------------------------------------------------------
module cls_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

  reg stage1;
  reg stage2;

  // Both stages take the reset value, so the output reads the safe level
  // until the foreign signal has been sampled twice.
  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
