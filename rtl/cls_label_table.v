//------------------------------------------------------------------------------
// cls_label_table.v  Flip-flop label table of 4-bit fields
//------------------------------------------------------------------------------
module cls_label_table #(
  parameter WORDS       = 8,
  parameter LABEL_WIDTH = 3
) (
  input  wire                            clk,
  input  wire                            scan_en,

  input  wire [WORDS-1:0]                word_select,
  input  wire                            write_enable,
  input  wire [127:0]                    write_data,
  output wire [127:0]                    read_data,

  output wire [32*WORDS*LABEL_WIDTH-1:0] labels
);

  //----------------------------------------------------------------------------
  // Storage, one clock gate per word
  //----------------------------------------------------------------------------
  genvar w;
  genvar e;

  generate
    for (w = 0; w < WORDS; w = w + 1) begin : word
      wire word_clk;

      cls_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (write_enable & word_select[w]),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      for (e = 0; e < 32; e = e + 1) begin : entry
        reg [LABEL_WIDTH-1:0] label;

        always @(posedge word_clk)
          label <= write_data[4*e +: LABEL_WIDTH];

        assign labels[(32*w+e)*LABEL_WIDTH +: LABEL_WIDTH] = label;
      end
    end
  endgenerate

  //----------------------------------------------------------------------------
  // Read-back, label bits only
  //----------------------------------------------------------------------------
  reg [32*LABEL_WIDTH-1:0] read_labels;

  always @(*) begin : read_select
    integer i;

    read_labels = {32*LABEL_WIDTH{1'b0}};
    for (i = 0; i < WORDS; i = i + 1)
      if (word_select[i])
        read_labels = read_labels | labels[i*32*LABEL_WIDTH +: 32*LABEL_WIDTH];
  end

  generate
    for (e = 0; e < 32; e = e + 1) begin : field
      assign read_data[4*e +: LABEL_WIDTH] = read_labels[e*LABEL_WIDTH +: LABEL_WIDTH];

      if (LABEL_WIDTH < 4) begin : pad
        assign read_data[4*e+3 : 4*e+LABEL_WIDTH] = {(4-LABEL_WIDTH){1'b0}};
      end
    end
  endgenerate

endmodule
