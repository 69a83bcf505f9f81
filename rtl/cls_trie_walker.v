//------------------------------------------------------------------------------
// cls_trie_walker.v  Trie walk over one node memory
//------------------------------------------------------------------------------
module cls_trie_walker #(
  parameter LABEL_WIDTH = 6
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,

  input  wire                   load,
  input  wire                   load_active,
  input  wire [5:0]             load_node,
  input  wire [15:0]            load_nibbles,
  input  wire [LABEL_WIDTH-1:0] load_label,
  input  wire                   load_error,

  input  wire [127:0]           read_data,
  output wire                   lookup_enable,
  output wire [7:0]             lookup_address,

  output wire                   walk_on,
  output wire [5:0]             next_node,
  output wire [LABEL_WIDTH-1:0] label_so_far,
  output wire                   error_so_far
);

  //----------------------------------------------------------------------------
  // Walk state
  //----------------------------------------------------------------------------
  reg                   pending;
  reg [1:0]             level;
  reg [15:0]            nibbles;
  reg [LABEL_WIDTH-1:0] label_held;
  reg                   error_held;

  wire                  walk_clk;

  //----------------------------------------------------------------------------
  // Entry of the node just read
  //----------------------------------------------------------------------------
  // The nibble comes straight from its flops so that the 16:1 select is the
  // only logic between the macro output and the next address.
  reg  [7:0] entry;
  wire       last_level = (level == 2'd3);

  always @(*) begin : entry_select
    integer i;

    entry = 8'h00;
    for (i = 0; i < 16; i = i + 1)
      if (nibbles[15:12] == i[3:0])
        entry = entry | read_data[8*i +: 8];
  end

  assign walk_on   = pending & ~entry[6];
  assign next_node = entry[5:0];

  assign label_so_far = pending ? entry[LABEL_WIDTH-1:0] : label_held;
  assign error_so_far = error_held | (pending & ^entry);

  //----------------------------------------------------------------------------
  // Next read
  //----------------------------------------------------------------------------
  assign lookup_enable  = load ? load_active : (walk_on & ~last_level);
  assign lookup_address = load ? {2'b00, load_node} : {level + 2'd1, next_node};

  always @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= lookup_enable;
  end

  //----------------------------------------------------------------------------
  // Level, nibbles, label and error
  //----------------------------------------------------------------------------
  cls_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (load | pending),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always @(posedge walk_clk) begin
    if (load) begin
      level      <= 2'd0;
      nibbles    <= load_nibbles;
      label_held <= load_label;
      error_held <= load_error;
    end else begin
      level      <= level + 2'd1;
      nibbles    <= {nibbles[11:0], 4'h0};
      label_held <= label_so_far;
      error_held <= error_so_far;
    end
  end

endmodule
