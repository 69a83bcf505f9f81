//------------------------------------------------------------------------------
// cls_reset_pipeline.v  Core reset register stages
//------------------------------------------------------------------------------
module cls_reset_pipeline (
  input  wire core_clk,
  input  wire core_rst_n,
  output wire engine_rst_n,
  output reg  top_rst_n
);

  reg port_rst_n;
  reg strip_rst_n;

  // Port and strip stages
  always @(posedge core_clk) begin
    port_rst_n  <= core_rst_n;
    strip_rst_n <= port_rst_n;
  end

  // The engines register stage 2 once more, so the top's own logic takes a
  // third stage and the whole core domain changes on one edge. Synthesis
  // merges equal copies of this register, so copies for placement are made
  // in the flow.
  always @(posedge core_clk)
    top_rst_n <= strip_rst_n;

  assign engine_rst_n = strip_rst_n;

endmodule
