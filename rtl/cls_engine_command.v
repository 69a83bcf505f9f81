//------------------------------------------------------------------------------
// cls_engine_command.v  Table and register commands of one engine
//------------------------------------------------------------------------------
module cls_engine_command (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         cfg_load,
  input  wire         cfg_start,
  input  wire [2:0]   cfg_word,
  input  wire [1:0]   cfg_op,
  input  wire [3:0]   cfg_table,
  input  wire [7:0]   cfg_index,
  input  wire         cfg_parity,
  input  wire [31:0]  cfg_wdata,
  output reg          cfg_done,
  output reg  [31:0]  cfg_rdata,

  input  wire [10:0]  reserved,
  output wire [10:0]  grant,
  output reg          command_start,
  output wire         command_write,
  output reg  [3:0]   command_table,
  output reg  [7:0]   command_index,
  output reg          command_parity,
  output wire         table_write,

  output wire [7:0]   index_tier1,
  output wire [7:0]   index_tier2,
  output wire [7:0]   index_tier3,
  output wire [127:0] write_data_tier1,
  output wire [127:0] write_data_tier2,
  output wire [127:0] write_data_tier3,

  input  wire [127:0] sa_hi_data,
  input  wire [127:0] sa_lo_data,
  input  wire [127:0] da_hi_data,
  input  wire [127:0] da_lo_data,
  input  wire [127:0] sp_trie_data,
  input  wire [127:0] dp_trie_data,
  input  wire [127:0] addr_pair_data,
  input  wire [63:0]  port_pair_data,
  input  wire [127:0] final0_data,
  input  wire [127:0] final1_data,
  input  wire [127:0] action_data,
  input  wire         action_parity,
  input  wire         action_parity_error,
  input  wire [127:0] table_read_data,

  output reg  [2:0]   control_a,
  output reg  [2:0]   control_p,
  output reg  [2:0]   control_m,
  output reg  [31:0]  default_action
);

  localparam OP_TABLE_WRITE    = 2'd0;
  localparam OP_REGISTER_WRITE = 2'd2;

  localparam TARGET_LOCAL      = 11;

  //----------------------------------------------------------------------------
  // Boundary registers
  //----------------------------------------------------------------------------
  reg        load_q;
  reg  [2:0] word_q;
  reg        word_changed;
  reg [31:0] wdata_q;
  reg  [1:0] command_op;

  wire       wdata_clk;
  wire       command_clk;

  always @(posedge clk) begin
    if (reset) begin
      load_q        <= 1'b0;
      command_start <= 1'b0;
    end else begin
      load_q        <= cfg_load;
      command_start <= cfg_start;
    end
  end

  always @(posedge clk) begin
    word_q       <= cfg_word;
    word_changed <= (cfg_word != word_q);
  end

  cls_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (cfg_load),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always @(posedge wdata_clk)
    wdata_q <= cfg_wdata;

  cls_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (cfg_start),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always @(posedge command_clk) begin
    command_op     <= cfg_op;
    command_table  <= cfg_table;
    command_index  <= cfg_index;
    command_parity <= cfg_parity;
  end

  //----------------------------------------------------------------------------
  // Index and write data, one copy per tier
  //----------------------------------------------------------------------------
  cls_command_tier u_tier1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (load_q),
    .word         (word_q),
    .data         (wdata_q),
    .start        (command_start),
    .index        (command_index),
    .write_data   (write_data_tier1),
    .command_index(index_tier1)
  );

  cls_command_tier u_tier2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (load_q),
    .word         (word_q),
    .data         (wdata_q),
    .start        (command_start),
    .index        (command_index),
    .write_data   (write_data_tier2),
    .command_index(index_tier2)
  );

  cls_command_tier u_tier3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (load_q),
    .word         (word_q),
    .data         (wdata_q),
    .start        (command_start),
    .index        (command_index),
    .write_data   (write_data_tier3),
    .command_index(index_tier3)
  );

  //----------------------------------------------------------------------------
  // Target decode
  //----------------------------------------------------------------------------
  // Bits 0 to 10 are the SRAMs in table order. Bit 11 stands for the flop
  // tables and the registers, which never wait.
  wire [15:0] table_select = 16'd1 << command_table;
  wire        table_op     = ~command_op[1];

  reg  [11:0] target;
  wire        target_clk;

  cls_clock_gate u_target_gate (
    .clk        (clk),
    .enable     (command_start),
    .test_enable(scan_en),
    .gated_clk  (target_clk)
  );

  always @(posedge target_clk) begin
    target[10:0]         <= {11{table_op}} & table_select[10:0];
    target[TARGET_LOCAL] <= ~table_op | (|table_select[15:11]);
  end

  //----------------------------------------------------------------------------
  // Grant
  //----------------------------------------------------------------------------
  reg  pending;

  wire local_grant = pending & target[TARGET_LOCAL];
  wire any_grant   = local_grant | (|grant);

  assign grant         = {11{pending}} & target[10:0] & ~reserved;
  assign command_write = ~command_op[0];

  always @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (command_start)
      pending <= 1'b1;
    else if (any_grant)
      pending <= 1'b0;
  end

  //----------------------------------------------------------------------------
  // Local writes
  //----------------------------------------------------------------------------
  wire register_write = local_grant & (command_op == OP_REGISTER_WRITE);
  wire control_clk;
  wire default_clk;

  assign table_write = local_grant & (command_op == OP_TABLE_WRITE);

  cls_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (register_write & ~index_tier3[0]),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always @(posedge control_clk) begin
    control_a <= write_data_tier3[2:0];
    control_p <= write_data_tier3[6:4];
    control_m <= write_data_tier3[10:8];
  end

  cls_clock_gate u_default_gate (
    .clk        (clk),
    .enable     (register_write & index_tier3[0]),
    .test_enable(scan_en),
    .gated_clk  (default_clk)
  );

  always @(posedge default_clk)
    default_action <= write_data_tier3[31:0];

  //----------------------------------------------------------------------------
  // Read sequence
  //----------------------------------------------------------------------------
  reg capture;
  reg collect;
  reg finish;

  always @(posedge clk) begin
    if (reset) begin
      capture  <= 1'b0;
      collect  <= 1'b0;
      finish   <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      capture  <= any_grant & ~command_write;
      collect  <= capture;
      finish   <= collect;
      cfg_done <= (any_grant & command_write) | finish;
    end
  end

  //----------------------------------------------------------------------------
  // Read-back stages by tier
  //----------------------------------------------------------------------------
  wire [31:0]  register_word = index_tier3[0] ? default_action
                             : {21'd0, control_m, 1'b0, control_p, 1'b0, control_a};
  wire [127:0] local_word    = command_op[1] ? {96'd0, register_word} : table_read_data;

  wire [2:0]   tier = {|target[11:8], |target[7:4], |target[3:0]};

  wire [127:0] tier1_word;
  wire [127:0] tier2_word;
  wire [129:0] tier3_word;

  cls_read_stage u_read_tier1 (
    .clk    (clk),
    .scan_en(scan_en),
    .capture(capture & tier[0]),
    .select (target[3:0]),
    .data0  (sa_hi_data),
    .data1  (sa_lo_data),
    .data2  (da_hi_data),
    .data3  (da_lo_data),
    .word   (tier1_word)
  );

  cls_read_stage u_read_tier2 (
    .clk    (clk),
    .scan_en(scan_en),
    .capture(capture & tier[1]),
    .select (target[7:4]),
    .data0  (sp_trie_data),
    .data1  (dp_trie_data),
    .data2  (addr_pair_data),
    .data3  ({64'd0, port_pair_data}),
    .word   (tier2_word)
  );

  cls_read_stage #(
    .WIDTH(130)
  ) u_read_tier3 (
    .clk    (clk),
    .scan_en(scan_en),
    .capture(capture & tier[2]),
    .select (target[11:8]),
    .data0  ({2'b00, final0_data}),
    .data1  ({2'b00, final1_data}),
    .data2  ({action_parity, action_parity_error, action_data}),
    .data3  ({2'b00, local_word}),
    .word   (tier3_word)
  );

  //----------------------------------------------------------------------------
  // Read register
  //----------------------------------------------------------------------------
  reg  [127:0] read_word;
  reg          read_parity;
  reg          read_parity_error;

  wire         read_clk;

  cls_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (collect),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always @(posedge read_clk)
    {read_parity, read_parity_error, read_word} <= ({130{tier[0]}} & {2'b00, tier1_word})
                                                 | ({130{tier[1]}} & {2'b00, tier2_word})
                                                 | ({130{tier[2]}} & tier3_word);

  //----------------------------------------------------------------------------
  // Read data output
  //----------------------------------------------------------------------------
  reg  [31:0] read_slice;
  wire        rdata_clk;

  always @(*) begin
    case (word_q)
      3'd0:    read_slice = read_word[31:0];
      3'd1:    read_slice = read_word[63:32];
      3'd2:    read_slice = read_word[95:64];
      3'd3:    read_slice = read_word[127:96];
      3'd4:    read_slice = {30'd0, read_parity, read_parity_error};
      default: read_slice = 32'd0;
    endcase
  end

  // The output follows cfg_word only when it has changed or new data has been
  // collected, so that an idle engine does not clock these flops.
  cls_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (word_changed | finish),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always @(posedge rdata_clk)
    cfg_rdata <= read_slice;

endmodule
