//------------------------------------------------------------------------------
// cls_engine.v  Classifier engine partition
//------------------------------------------------------------------------------
module cls_engine (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire [127:0] key_lane0,
  input  wire [127:0] key_lane1,
  input  wire         key_take,
  input  wire         key_lane,

  output wire         result_valid,
  output wire         result_lane,
  output wire [49:0]  result_data,

  input  wire         cfg_load,
  input  wire         cfg_start,
  input  wire [2:0]   cfg_word,
  input  wire [1:0]   cfg_op,
  input  wire [3:0]   cfg_table,
  input  wire [7:0]   cfg_index,
  input  wire         cfg_parity,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_done,
  output wire [31:0]  cfg_rdata
);

  localparam ADDRESS_LABEL_WIDTH = 6;

  // Scan chains are stitched in the flow
  assign scan_out = 4'b0000;

  //----------------------------------------------------------------------------
  // Reset and valid pipeline
  //----------------------------------------------------------------------------
  reg         reset_n_q;
  reg  [16:2] key_valid;
  reg         reserve_hi;
  reg         reserve_lo;

  wire        reset = ~reset_n_q;

  always @(posedge core_clk)
    reset_n_q <= core_rst_n;

  // Bit k is set in the cycle after edge k of a key
  always @(posedge core_clk) begin
    if (reset)
      key_valid <= 15'd0;
    else
      key_valid <= {key_valid[15:2], key_take};
  end

  // These equal the OR of key_valid[5:2] and of key_valid[9:6]. They are
  // registered so that the trie address multiplexers have a flop as select.
  always @(posedge core_clk) begin
    if (reset) begin
      reserve_hi <= 1'b0;
      reserve_lo <= 1'b0;
    end else begin
      reserve_hi <= key_take | (|key_valid[4:2]);
      reserve_lo <= |key_valid[8:5];
    end
  end

  //----------------------------------------------------------------------------
  // Key register S2
  //----------------------------------------------------------------------------
  reg [127:0] key;
  reg         key_lane_q;

  wire        key_clk;

  cls_clock_gate u_key_gate (
    .clk        (core_clk),
    .enable     (key_take),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always @(posedge key_clk) begin
    key        <= key_lane ? key_lane1 : key_lane0;
    key_lane_q <= key_lane;
  end

  //----------------------------------------------------------------------------
  // Field copy S6
  //----------------------------------------------------------------------------
  reg [15:0] sa_low;
  reg [15:0] da_low;
  reg [15:0] source_port;
  reg [15:0] destination_port;
  reg [7:0]  protocol;
  reg [5:0]  dscp;
  reg [5:0]  flags;
  reg [5:0]  ingress_port;
  reg [5:0]  tag;
  reg        lane;

  wire       field_clk;

  cls_clock_gate u_field_gate (
    .clk        (core_clk),
    .enable     (key_valid[5]),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );

  always @(posedge field_clk) begin
    sa_low           <= key[111:96];
    da_low           <= key[79:64];
    source_port      <= key[63:48];
    destination_port <= key[47:32];
    protocol         <= key[31:24];
    dscp             <= key[23:18];
    flags            <= key[17:12];
    ingress_port     <= key[11:6];
    tag              <= key[5:0];
    lane             <= key_lane_q;
  end

  //----------------------------------------------------------------------------
  // Tag and lane S8
  //----------------------------------------------------------------------------
  // The S6 copy can be reloaded by the next key at edge 10, before S11 takes
  // tag and lane at edge 11, so they are handed over here.
  reg [5:0] misc_tag;
  reg       misc_lane;

  wire      carry_clk;

  cls_clock_gate u_carry_gate (
    .clk        (core_clk),
    .enable     (key_valid[7]),
    .test_enable(scan_en),
    .gated_clk  (carry_clk)
  );

  always @(posedge carry_clk) begin
    misc_tag  <= tag;
    misc_lane <= lane;
  end

  //----------------------------------------------------------------------------
  // Memories
  //----------------------------------------------------------------------------
  wire [10:0]  grant;
  wire         command_start;
  wire         command_write;
  wire [3:0]   command_table;
  wire [7:0]   command_index;
  wire         command_parity;
  wire         table_write;

  wire [7:0]   index_tier1;
  wire [7:0]   index_tier2;
  wire [7:0]   index_tier3;

  wire [127:0] write_data_tier1;
  wire [127:0] write_data_tier2;
  wire [127:0] write_data_tier3;

  wire [127:0] sa_hi_data;
  wire [127:0] sa_lo_data;
  wire [127:0] da_hi_data;
  wire [127:0] da_lo_data;
  wire [127:0] sp_trie_data;
  wire [127:0] dp_trie_data;
  wire [127:0] addr_pair_data;
  wire [63:0]  port_pair_data;
  wire [127:0] final0_data;
  wire [127:0] final1_data;
  wire [127:0] action_data;

  wire         sa_hi_lookup_enable;
  wire [7:0]   sa_hi_lookup_address;
  wire         sa_lo_lookup_enable;
  wire [7:0]   sa_lo_lookup_address;
  wire         da_hi_lookup_enable;
  wire [7:0]   da_hi_lookup_address;
  wire         da_lo_lookup_enable;
  wire [7:0]   da_lo_lookup_address;
  wire         sp_trie_lookup_enable;
  wire [7:0]   sp_trie_lookup_address;
  wire         dp_trie_lookup_enable;
  wire [7:0]   dp_trie_lookup_address;
  wire [7:0]   addr_pair_lookup_address;
  wire [7:0]   port_pair_lookup_address;
  wire         final0_lookup_enable;
  wire         final1_lookup_enable;
  wire [7:0]   final_lookup_address;
  wire         action_lookup_enable;
  wire [7:0]   action_lookup_address;

  wire         reserve_pair   = key_valid[11];
  wire         reserve_final  = key_valid[13];
  wire         reserve_action = key_valid[14];

  wire [10:0]  reserved = {reserve_action,
                           reserve_final,
                           reserve_final,
                           reserve_pair,
                           reserve_pair,
                           reserve_lo,
                           reserve_lo,
                           reserve_lo,
                           reserve_hi,
                           reserve_lo,
                           reserve_hi};

  // Tier 1
  cls_sram_256x128 u_sa_hi (
    .clk         (core_clk),
    .chip_enable (reserve_hi ? sa_hi_lookup_enable : grant[0]),
    .write_enable(grant[0] & command_write),
    .address     (reserve_hi ? sa_hi_lookup_address : index_tier1),
    .write_data  (write_data_tier1),
    .read_data   (sa_hi_data)
  );

  cls_sram_256x128 u_sa_lo (
    .clk         (core_clk),
    .chip_enable (reserve_lo ? sa_lo_lookup_enable : grant[1]),
    .write_enable(grant[1] & command_write),
    .address     (reserve_lo ? sa_lo_lookup_address : index_tier1),
    .write_data  (write_data_tier1),
    .read_data   (sa_lo_data)
  );

  cls_sram_256x128 u_da_hi (
    .clk         (core_clk),
    .chip_enable (reserve_hi ? da_hi_lookup_enable : grant[2]),
    .write_enable(grant[2] & command_write),
    .address     (reserve_hi ? da_hi_lookup_address : index_tier1),
    .write_data  (write_data_tier1),
    .read_data   (da_hi_data)
  );

  cls_sram_256x128 u_da_lo (
    .clk         (core_clk),
    .chip_enable (reserve_lo ? da_lo_lookup_enable : grant[3]),
    .write_enable(grant[3] & command_write),
    .address     (reserve_lo ? da_lo_lookup_address : index_tier1),
    .write_data  (write_data_tier1),
    .read_data   (da_lo_data)
  );

  // Tier 2
  cls_sram_256x128 u_sp_trie (
    .clk         (core_clk),
    .chip_enable (reserve_lo ? sp_trie_lookup_enable : grant[4]),
    .write_enable(grant[4] & command_write),
    .address     (reserve_lo ? sp_trie_lookup_address : index_tier2),
    .write_data  (write_data_tier2),
    .read_data   (sp_trie_data)
  );

  cls_sram_256x128 u_dp_trie (
    .clk         (core_clk),
    .chip_enable (reserve_lo ? dp_trie_lookup_enable : grant[5]),
    .write_enable(grant[5] & command_write),
    .address     (reserve_lo ? dp_trie_lookup_address : index_tier2),
    .write_data  (write_data_tier2),
    .read_data   (dp_trie_data)
  );

  cls_sram_256x128 u_addr_pair (
    .clk         (core_clk),
    .chip_enable (reserve_pair | grant[6]),
    .write_enable(grant[6] & command_write),
    .address     (reserve_pair ? addr_pair_lookup_address : index_tier2),
    .write_data  (write_data_tier2),
    .read_data   (addr_pair_data)
  );

  cls_sram_256x64 u_port_pair (
    .clk         (core_clk),
    .chip_enable (reserve_pair | grant[7]),
    .write_enable(grant[7] & command_write),
    .address     (reserve_pair ? port_pair_lookup_address : index_tier2),
    .write_data  (write_data_tier2[63:0]),
    .read_data   (port_pair_data)
  );

  // Tier 3
  cls_sram_256x128 u_final0 (
    .clk         (core_clk),
    .chip_enable (reserve_final ? final0_lookup_enable : grant[8]),
    .write_enable(grant[8] & command_write),
    .address     (reserve_final ? final_lookup_address : index_tier3),
    .write_data  (write_data_tier3),
    .read_data   (final0_data)
  );

  cls_sram_256x128 u_final1 (
    .clk         (core_clk),
    .chip_enable (reserve_final ? final1_lookup_enable : grant[9]),
    .write_enable(grant[9] & command_write),
    .address     (reserve_final ? final_lookup_address : index_tier3),
    .write_data  (write_data_tier3),
    .read_data   (final1_data)
  );

  cls_sram_256x128 u_action (
    .clk         (core_clk),
    .chip_enable (reserve_action ? action_lookup_enable : grant[10]),
    .write_enable(grant[10] & command_write),
    .address     (reserve_action ? action_lookup_address : index_tier3),
    .write_data  (write_data_tier3),
    .read_data   (action_data)
  );

  //----------------------------------------------------------------------------
  // Address tries
  //----------------------------------------------------------------------------
  wire                           sa_walk_on;
  wire [5:0]                     sa_node;
  wire [ADDRESS_LABEL_WIDTH-1:0] sa_hi_label;
  wire                           sa_hi_error;
  wire [ADDRESS_LABEL_WIDTH-1:0] sa_label;
  wire                           sa_error;

  wire                           da_walk_on;
  wire [5:0]                     da_node;
  wire [ADDRESS_LABEL_WIDTH-1:0] da_hi_label;
  wire                           da_hi_error;
  wire [ADDRESS_LABEL_WIDTH-1:0] da_label;
  wire                           da_error;

  cls_trie_walker #(
    .LABEL_WIDTH(ADDRESS_LABEL_WIDTH)
  ) u_sa_hi_walker (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (key_valid[2]),
    .load_active   (1'b1),
    .load_node     (6'd0),
    .load_nibbles  (key[127:112]),
    .load_label    ({ADDRESS_LABEL_WIDTH{1'b0}}),
    .load_error    (1'b0),
    .read_data     (sa_hi_data),
    .lookup_enable (sa_hi_lookup_enable),
    .lookup_address(sa_hi_lookup_address),
    .walk_on       (sa_walk_on),
    .next_node     (sa_node),
    .label_so_far  (sa_hi_label),
    .error_so_far  (sa_hi_error)
  );

  cls_trie_walker #(
    .LABEL_WIDTH(ADDRESS_LABEL_WIDTH)
  ) u_sa_lo_walker (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (key_valid[6]),
    .load_active   (sa_walk_on),
    .load_node     (sa_node),
    .load_nibbles  (sa_low),
    .load_label    (sa_hi_label),
    .load_error    (sa_hi_error),
    .read_data     (sa_lo_data),
    .lookup_enable (sa_lo_lookup_enable),
    .lookup_address(sa_lo_lookup_address),
    .walk_on       (),
    .next_node     (),
    .label_so_far  (sa_label),
    .error_so_far  (sa_error)
  );

  cls_trie_walker #(
    .LABEL_WIDTH(ADDRESS_LABEL_WIDTH)
  ) u_da_hi_walker (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (key_valid[2]),
    .load_active   (1'b1),
    .load_node     (6'd0),
    .load_nibbles  (key[95:80]),
    .load_label    ({ADDRESS_LABEL_WIDTH{1'b0}}),
    .load_error    (1'b0),
    .read_data     (da_hi_data),
    .lookup_enable (da_hi_lookup_enable),
    .lookup_address(da_hi_lookup_address),
    .walk_on       (da_walk_on),
    .next_node     (da_node),
    .label_so_far  (da_hi_label),
    .error_so_far  (da_hi_error)
  );

  cls_trie_walker #(
    .LABEL_WIDTH(ADDRESS_LABEL_WIDTH)
  ) u_da_lo_walker (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (key_valid[6]),
    .load_active   (da_walk_on),
    .load_node     (da_node),
    .load_nibbles  (da_low),
    .load_label    (da_hi_label),
    .load_error    (da_hi_error),
    .read_data     (da_lo_data),
    .lookup_enable (da_lo_lookup_enable),
    .lookup_address(da_lo_lookup_address),
    .walk_on       (),
    .next_node     (),
    .label_so_far  (da_label),
    .error_so_far  (da_error)
  );

  //----------------------------------------------------------------------------
  // Port tries
  //----------------------------------------------------------------------------
  wire [4:0] sp_label;
  wire       sp_error;
  wire [5:0] dp_label;
  wire       dp_error;

  cls_trie_walker #(
    .LABEL_WIDTH(5)
  ) u_sp_walker (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (key_valid[6]),
    .load_active   (1'b1),
    .load_node     (6'd0),
    .load_nibbles  (source_port),
    .load_label    (5'd0),
    .load_error    (1'b0),
    .read_data     (sp_trie_data),
    .lookup_enable (sp_trie_lookup_enable),
    .lookup_address(sp_trie_lookup_address),
    .walk_on       (),
    .next_node     (),
    .label_so_far  (sp_label),
    .error_so_far  (sp_error)
  );

  cls_trie_walker #(
    .LABEL_WIDTH(6)
  ) u_dp_walker (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (key_valid[6]),
    .load_active   (1'b1),
    .load_node     (6'd0),
    .load_nibbles  (destination_port),
    .load_label    (6'd0),
    .load_error    (1'b0),
    .read_data     (dp_trie_data),
    .lookup_enable (dp_trie_lookup_enable),
    .lookup_address(dp_trie_lookup_address),
    .walk_on       (),
    .next_node     (),
    .label_so_far  (dp_label),
    .error_so_far  (dp_error)
  );

  //----------------------------------------------------------------------------
  // Flop tables
  //----------------------------------------------------------------------------
  wire [3:0]   misc_label;
  wire [127:0] table_read_data;

  cls_flop_tables u_flop_tables (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .label_load   (key_valid[6]),
    .protocol     (protocol),
    .dscp         (dscp),
    .flags        (flags),
    .ingress_port (ingress_port),
    .misc_load    (key_valid[7]),
    .misc_hold_load(key_valid[8]),
    .misc_label   (misc_label),
    .command_start(command_start),
    .command_table(command_table),
    .command_index(command_index),
    .write_enable (table_write),
    .write_data   (write_data_tier3),
    .read_data    (table_read_data)
  );

  //----------------------------------------------------------------------------
  // Pair lookups and final index
  //----------------------------------------------------------------------------
  wire [2:0]  control_a;
  wire [2:0]  control_p;
  wire [2:0]  control_m;
  wire [31:0] default_action;

  wire [11:0] final_index;
  wire [5:0]  final_tag;
  wire        final_lane;
  wire        final_error;

  cls_pair_stage #(
    .ADDRESS_LABEL_WIDTH(ADDRESS_LABEL_WIDTH)
  ) u_pair_stage (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .label_load       (key_valid[10]),
    .sa_label         (sa_label),
    .da_label         (da_label),
    .sp_label         (sp_label),
    .dp_label         (dp_label),
    .misc_label       (misc_label),
    .tag              (misc_tag),
    .lane             (misc_lane),
    .trie_error       (sa_error | da_error | sp_error | dp_error),
    .addr_pair_address(addr_pair_lookup_address),
    .port_pair_address(port_pair_lookup_address),
    .addr_pair_data   (addr_pair_data),
    .port_pair_data   (port_pair_data),
    .control_a        (control_a),
    .control_p        (control_p),
    .control_m        (control_m),
    .index_load       (key_valid[12]),
    .final_index      (final_index),
    .final_tag        (final_tag),
    .final_lane       (final_lane),
    .final_error      (final_error)
  );

  //----------------------------------------------------------------------------
  // Final, action and result
  //----------------------------------------------------------------------------
  wire action_parity;
  wire action_parity_error;

  cls_final_stage u_final_stage (
    .clk                  (core_clk),
    .scan_en              (scan_en),
    .final_index          (final_index),
    .final_tag            (final_tag),
    .final_lane           (final_lane),
    .final_error          (final_error),
    .final_lookup         (reserve_final),
    .final0_lookup_enable (final0_lookup_enable),
    .final1_lookup_enable (final1_lookup_enable),
    .final_lookup_address (final_lookup_address),
    .final0_data          (final0_data),
    .final1_data          (final1_data),
    .action_lookup        (reserve_action),
    .action_lookup_enable (action_lookup_enable),
    .action_lookup_address(action_lookup_address),
    .action_data          (action_data),
    .command_grant        (grant[10]),
    .command_write        (command_write),
    .command_index        (index_tier3),
    .command_parity       (command_parity),
    .action_parity        (action_parity),
    .action_parity_error  (action_parity_error),
    .default_action       (default_action),
    .result_load          (key_valid[15]),
    .result_lane          (result_lane),
    .result_data          (result_data)
  );

  assign result_valid = key_valid[16];

  //----------------------------------------------------------------------------
  // Commands
  //----------------------------------------------------------------------------
  cls_engine_command u_command (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_load           (cfg_load),
    .cfg_start          (cfg_start),
    .cfg_word           (cfg_word),
    .cfg_op             (cfg_op),
    .cfg_table          (cfg_table),
    .cfg_index          (cfg_index),
    .cfg_parity         (cfg_parity),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .reserved           (reserved),
    .grant              (grant),
    .command_start      (command_start),
    .command_write      (command_write),
    .command_table      (command_table),
    .command_index      (command_index),
    .command_parity     (command_parity),
    .table_write        (table_write),
    .index_tier1        (index_tier1),
    .index_tier2        (index_tier2),
    .index_tier3        (index_tier3),
    .write_data_tier1   (write_data_tier1),
    .write_data_tier2   (write_data_tier2),
    .write_data_tier3   (write_data_tier3),
    .sa_hi_data         (sa_hi_data),
    .sa_lo_data         (sa_lo_data),
    .da_hi_data         (da_hi_data),
    .da_lo_data         (da_lo_data),
    .sp_trie_data       (sp_trie_data),
    .dp_trie_data       (dp_trie_data),
    .addr_pair_data     (addr_pair_data),
    .port_pair_data     (port_pair_data),
    .final0_data        (final0_data),
    .final1_data        (final1_data),
    .action_data        (action_data),
    .action_parity      (action_parity),
    .action_parity_error(action_parity_error),
    .table_read_data    (table_read_data),
    .control_a          (control_a),
    .control_p          (control_p),
    .control_m          (control_m),
    .default_action     (default_action)
  );

endmodule
