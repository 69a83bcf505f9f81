//------------------------------------------------------------------------------
// cls_final_stage.v  Final and action lookups and result register
//------------------------------------------------------------------------------
module cls_final_stage (
  input  wire         clk,
  input  wire         scan_en,

  input  wire [11:0]  final_index,
  input  wire [5:0]   final_tag,
  input  wire         final_lane,
  input  wire         final_error,

  input  wire         final_lookup,
  output wire         final0_lookup_enable,
  output wire         final1_lookup_enable,
  output wire [7:0]   final_lookup_address,
  input  wire [127:0] final0_data,
  input  wire [127:0] final1_data,

  input  wire         action_lookup,
  output wire         action_lookup_enable,
  output wire [7:0]   action_lookup_address,
  input  wire [127:0] action_data,

  input  wire         command_grant,
  input  wire         command_write,
  input  wire [7:0]   command_index,
  input  wire         command_parity,
  output wire         action_parity,
  output wire         action_parity_error,

  input  wire [31:0]  default_action,
  input  wire         result_load,
  output reg          result_lane,
  output reg  [49:0]  result_data
);

  //----------------------------------------------------------------------------
  // Final read
  //----------------------------------------------------------------------------
  assign final0_lookup_enable = final_lookup & ~final_index[11];
  assign final1_lookup_enable = final_lookup & final_index[11];
  assign final_lookup_address = final_index[10:3];

  //----------------------------------------------------------------------------
  // Final entry and action read
  //----------------------------------------------------------------------------
  wire [127:0] final_word = final_index[11] ? final1_data : final0_data;

  reg  [15:0]  final_entry;

  always @(*) begin : entry_select
    integer i;

    final_entry = 16'h0000;
    for (i = 0; i < 8; i = i + 1)
      if (final_index[2:0] == i[2:0])
        final_entry = final_entry | final_word[16*i +: 16];
  end

  wire entry_error = final_error | ^final_entry;

  assign action_lookup_enable  = action_lookup & final_entry[14];
  assign action_lookup_address = final_entry[9:2];

  //----------------------------------------------------------------------------
  // Entry registers S15
  //----------------------------------------------------------------------------
  reg  [9:0] rule;
  reg        match;
  reg        candidate;
  reg        error_held;
  reg  [5:0] tag_held;
  reg        lane_held;

  wire       entry_clk;

  cls_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (action_lookup),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always @(posedge entry_clk) begin
    rule       <= final_entry[9:0];
    match      <= final_entry[14];
    candidate  <= final_entry[14] & ~entry_error;
    error_held <= entry_error;
    tag_held   <= final_tag;
    lane_held  <= final_lane;
  end

  //----------------------------------------------------------------------------
  // Action parity bits
  //----------------------------------------------------------------------------
  wire         parity_write = command_grant & command_write;
  wire [255:0] parity_bits;

  genvar r;
  genvar b;

  generate
    for (r = 0; r < 16; r = r + 1) begin : parity_row
      wire row_clk;

      cls_clock_gate u_row_gate (
        .clk        (clk),
        .enable     (parity_write & (command_index[7:4] == r)),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
      );

      for (b = 0; b < 16; b = b + 1) begin : column
        reg stored;

        always @(posedge row_clk)
          if (command_index[3:0] == b)
            stored <= command_parity;

        assign parity_bits[16*r+b] = stored;
      end
    end
  endgenerate

  // The stored bit is selected in two steps. At the final read the row of
  // sixteen bits is taken with the upper half of the index, so only a 16:1
  // select on a registered column stays on the action output path. The row
  // and column are loaded with the rule of a lookup or with the index of a
  // command granted the macro, which never share a cycle, so lookups and
  // read-backs share the select and the parity tree.
  wire [7:0]  parity_index = action_lookup ? final_entry[9:2] : command_index;
  reg  [15:0] parity_row_select;
  reg  [15:0] parity_row_bits;
  reg  [3:0]  parity_column;
  reg         stored_parity;
  wire        parity_index_clk;

  always @(*) begin : row_select
    integer i;

    parity_row_select = 16'h0000;
    for (i = 0; i < 16; i = i + 1)
      if (parity_index[7:4] == i[3:0])
        parity_row_select = parity_row_select | parity_bits[16*i +: 16];
  end

  cls_clock_gate u_parity_index_gate (
    .clk        (clk),
    .enable     (action_lookup | command_grant),
    .test_enable(scan_en),
    .gated_clk  (parity_index_clk)
  );

  always @(posedge parity_index_clk) begin
    parity_row_bits <= parity_row_select;
    parity_column   <= parity_index[3:0];
  end

  always @(*) begin : parity_select
    integer i;

    stored_parity = 1'b0;
    for (i = 0; i < 16; i = i + 1)
      if (parity_column == i[3:0])
        stored_parity = stored_parity | parity_row_bits[i];
  end

  assign action_parity       = stored_parity;
  assign action_parity_error = ^action_data ^ stored_parity;

  //----------------------------------------------------------------------------
  // Result register S16
  //----------------------------------------------------------------------------
  wire        hit          = candidate & ~action_parity_error;
  wire        result_error = error_held | (match & action_parity_error);

  reg  [31:0] action_slice;

  always @(*) begin : slice_select
    integer i;

    action_slice = 32'h0000_0000;
    for (i = 0; i < 4; i = i + 1)
      if (rule[1:0] == i[1:0])
        action_slice = action_slice | action_data[32*i +: 32];
  end

  wire        result_clk;

  cls_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always @(posedge result_clk) begin
    result_lane <= lane_held;
    result_data <= {tag_held,
                    hit,
                    hit ? rule : 10'd0,
                    hit ? action_slice : default_action,
                    result_error};
  end

endmodule
