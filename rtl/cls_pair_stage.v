//------------------------------------------------------------------------------
// cls_pair_stage.v  Pair table lookups and final index
//------------------------------------------------------------------------------
module cls_pair_stage #(
  parameter ADDRESS_LABEL_WIDTH = 6
) (
  input  wire                           clk,
  input  wire                           scan_en,

  input  wire                           label_load,
  input  wire [ADDRESS_LABEL_WIDTH-1:0] sa_label,
  input  wire [ADDRESS_LABEL_WIDTH-1:0] da_label,
  input  wire [4:0]                     sp_label,
  input  wire [5:0]                     dp_label,
  input  wire [3:0]                     misc_label,
  input  wire [5:0]                     tag,
  input  wire                           lane,
  input  wire                           trie_error,

  output wire [7:0]                     addr_pair_address,
  output wire [7:0]                     port_pair_address,
  input  wire [127:0]                   addr_pair_data,
  input  wire [63:0]                    port_pair_data,

  input  wire [2:0]                     control_a,
  input  wire [2:0]                     control_p,
  input  wire [2:0]                     control_m,

  input  wire                           index_load,
  output reg  [11:0]                    final_index,
  output reg  [5:0]                     final_tag,
  output reg                            final_lane,
  output reg                            final_error
);

  localparam A = ADDRESS_LABEL_WIDTH;

  //----------------------------------------------------------------------------
  // Label registers S11
  //----------------------------------------------------------------------------
  reg  [2*A-1:0] address_pair;
  reg  [10:0]    port_pair;
  reg  [3:0]     misc_held;
  reg  [5:0]     tag_held;
  reg            lane_held;
  reg            error_held;

  wire           label_clk;
  wire           index_clk;

  cls_clock_gate u_label_gate (
    .clk        (clk),
    .enable     (label_load),
    .test_enable(scan_en),
    .gated_clk  (label_clk)
  );

  always @(posedge label_clk) begin
    address_pair <= {sa_label, da_label};
    port_pair    <= {sp_label, dp_label};
    misc_held    <= misc_label;
    tag_held     <= tag;
    lane_held    <= lane;
    error_held   <= trie_error;
  end

  //----------------------------------------------------------------------------
  // Pair reads
  //----------------------------------------------------------------------------
  assign addr_pair_address = address_pair[2*A-1:4];
  assign port_pair_address = port_pair[10:3];

  //----------------------------------------------------------------------------
  // Pair entries
  //----------------------------------------------------------------------------
  reg [7:0] ap_entry;
  reg [7:0] pp_entry;

  always @(*) begin : ap_select
    integer i;

    ap_entry = 8'h00;
    for (i = 0; i < 16; i = i + 1)
      if (address_pair[3:0] == i[3:0])
        ap_entry = ap_entry | addr_pair_data[8*i +: 8];
  end

  always @(*) begin : pp_select
    integer i;

    pp_entry = 8'h00;
    for (i = 0; i < 8; i = i + 1)
      if (port_pair[2:0] == i[2:0])
        pp_entry = pp_entry | port_pair_data[8*i +: 8];
  end

  //----------------------------------------------------------------------------
  // Final index
  //----------------------------------------------------------------------------
  wire [6:0]  ap_mask    = ~(7'h7f << control_a);
  wire [6:0]  pp_mask    = ~(7'h7f << control_p);
  wire [3:0]  mi_mask    = ~(4'hf << control_m);
  wire [3:0]  ap_shift   = {1'b0, control_p} + {1'b0, control_m};

  wire [11:0] ap_field   = {5'b00000, ap_entry[6:0] & ap_mask} << ap_shift;
  wire [11:0] pp_field   = {5'b00000, pp_entry[6:0] & pp_mask} << control_m;
  wire [11:0] mi_field   = {8'h00, misc_held & mi_mask};

  //----------------------------------------------------------------------------
  // Index registers S13
  //----------------------------------------------------------------------------
  cls_clock_gate u_index_gate (
    .clk        (clk),
    .enable     (index_load),
    .test_enable(scan_en),
    .gated_clk  (index_clk)
  );

  always @(posedge index_clk) begin
    final_index <= ap_field | pp_field | mi_field;
    final_tag   <= tag_held;
    final_lane  <= lane_held;
    final_error <= error_held | ^ap_entry | ^pp_entry;
  end

endmodule
