//------------------------------------------------------------------------------
// cls_flop_tables.v  Protocol, DSCP, flags, port and misc tables
//------------------------------------------------------------------------------
module cls_flop_tables (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         label_load,
  input  wire [7:0]   protocol,
  input  wire [5:0]   dscp,
  input  wire [5:0]   flags,
  input  wire [5:0]   ingress_port,
  input  wire         misc_load,
  input  wire         misc_hold_load,
  output reg  [3:0]   misc_label,

  input  wire         command_start,
  input  wire [3:0]   command_table,
  input  wire [7:0]   command_index,
  input  wire         write_enable,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  localparam TABLE_PROTOCOL = 4'd11;
  localparam TABLE_DSCP     = 4'd12;
  localparam TABLE_FLAGS    = 4'd13;
  localparam TABLE_PORT     = 4'd14;
  localparam TABLE_MISC     = 4'd15;

  wire [767:0]  protocol_labels;
  wire [127:0]  dscp_labels;
  wire [127:0]  flags_labels;
  wire [127:0]  port_labels;
  wire [2047:0] misc_labels;

  wire [127:0]  protocol_read;
  wire [127:0]  dscp_read;
  wire [127:0]  flags_read;
  wire [127:0]  port_read;
  wire [127:0]  misc_read;

  //----------------------------------------------------------------------------
  // Word selects
  //----------------------------------------------------------------------------
  // Decoded once when a command starts, so that the word clock gates and the
  // read-back select see a flop rather than the index decoders. A select is
  // all zero unless its table is addressed.
  reg  [7:0]    protocol_word;
  reg  [1:0]    dscp_word;
  reg  [1:0]    flags_word;
  reg  [1:0]    port_word;
  reg  [15:0]   misc_word;

  wire          select_clk;

  cls_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (command_start),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always @(posedge select_clk) begin
    protocol_word <= {8{command_table == TABLE_PROTOCOL}} & (8'd1 << command_index[2:0]);
    dscp_word     <= {2{command_table == TABLE_DSCP}}     & (2'd1 << command_index[0]);
    flags_word    <= {2{command_table == TABLE_FLAGS}}    & (2'd1 << command_index[0]);
    port_word     <= {2{command_table == TABLE_PORT}}     & (2'd1 << command_index[0]);
    misc_word     <= {16{command_table == TABLE_MISC}}    & (16'd1 << command_index[3:0]);
  end

  //----------------------------------------------------------------------------
  // Tables
  //----------------------------------------------------------------------------
  cls_label_table #(
    .WORDS      (8),
    .LABEL_WIDTH(3)
  ) u_protocol (
    .clk         (clk),
    .scan_en     (scan_en),
    .word_select (protocol_word),
    .write_enable(write_enable),
    .write_data  (write_data),
    .read_data   (protocol_read),
    .labels      (protocol_labels)
  );

  cls_label_table #(
    .WORDS      (2),
    .LABEL_WIDTH(2)
  ) u_dscp (
    .clk         (clk),
    .scan_en     (scan_en),
    .word_select (dscp_word),
    .write_enable(write_enable),
    .write_data  (write_data),
    .read_data   (dscp_read),
    .labels      (dscp_labels)
  );

  cls_label_table #(
    .WORDS      (2),
    .LABEL_WIDTH(2)
  ) u_flags (
    .clk         (clk),
    .scan_en     (scan_en),
    .word_select (flags_word),
    .write_enable(write_enable),
    .write_data  (write_data),
    .read_data   (flags_read),
    .labels      (flags_labels)
  );

  cls_label_table #(
    .WORDS      (2),
    .LABEL_WIDTH(2)
  ) u_port (
    .clk         (clk),
    .scan_en     (scan_en),
    .word_select (port_word),
    .write_enable(write_enable),
    .write_data  (write_data),
    .read_data   (port_read),
    .labels      (port_labels)
  );

  cls_label_table #(
    .WORDS      (16),
    .LABEL_WIDTH(4)
  ) u_misc (
    .clk         (clk),
    .scan_en     (scan_en),
    .word_select (misc_word),
    .write_enable(write_enable),
    .write_data  (write_data),
    .read_data   (misc_read),
    .labels      (misc_labels)
  );

  //----------------------------------------------------------------------------
  // Field lookups
  //----------------------------------------------------------------------------
  reg [2:0] protocol_lookup;
  reg [1:0] dscp_lookup;
  reg [1:0] flags_lookup;
  reg [1:0] port_lookup;

  always @(*) begin : protocol_select
    integer n;

    protocol_lookup = 3'd0;
    for (n = 0; n < 256; n = n + 1)
      if (protocol == n[7:0])
        protocol_lookup = protocol_lookup | protocol_labels[3*n +: 3];
  end

  always @(*) begin : field_select
    integer n;

    dscp_lookup  = 2'd0;
    flags_lookup = 2'd0;
    port_lookup  = 2'd0;
    for (n = 0; n < 64; n = n + 1) begin
      if (dscp == n[5:0])
        dscp_lookup = dscp_lookup | dscp_labels[2*n +: 2];
      if (flags == n[5:0])
        flags_lookup = flags_lookup | flags_labels[2*n +: 2];
      if (ingress_port == n[5:0])
        port_lookup = port_lookup | port_labels[2*n +: 2];
    end
  end

  //----------------------------------------------------------------------------
  // Label registers S7
  //----------------------------------------------------------------------------
  // The labels are kept only as the misc index, decoded into a one-hot
  // {PR, DS} half and a one-hot {FL, IP} half. Each misc entry is then picked
  // by one AND2, which keeps the 512-entry select within the cycle.
  reg  [31:0] protocol_dscp_select;
  reg  [15:0] flags_port_select;

  wire        label_clk;

  cls_clock_gate u_label_gate (
    .clk        (clk),
    .enable     (label_load),
    .test_enable(scan_en),
    .gated_clk  (label_clk)
  );

  always @(posedge label_clk) begin
    protocol_dscp_select <= 32'd1 << {protocol_lookup, dscp_lookup};
    flags_port_select    <= 16'd1 << {flags_lookup, port_lookup};
  end

  //----------------------------------------------------------------------------
  // Misc lookup, registers S8 and S9
  //----------------------------------------------------------------------------
  // The 512-entry select spans the whole flop-table area, so it takes two
  // cycles. At edge 8 each group of 64 entries (one protocol label) is ORed
  // into a partial label, and at edge 9 the eight partials are ORed into the
  // misc label, which S11 takes at edge 11.
  reg  [31:0] misc_lookup;
  reg  [31:0] misc_partial;
  wire        partial_clk;
  wire        misc_clk;

  always @(*) begin : misc_select
    integer n;

    misc_lookup = 32'd0;
    for (n = 0; n < 512; n = n + 1)
      if (protocol_dscp_select[n[8:4]] & flags_port_select[n[3:0]])
        misc_lookup[4*n[8:6] +: 4] = misc_lookup[4*n[8:6] +: 4] | misc_labels[4*n +: 4];
  end

  cls_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (misc_load),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always @(posedge partial_clk)
    misc_partial <= misc_lookup;

  cls_clock_gate u_misc_gate (
    .clk        (clk),
    .enable     (misc_hold_load),
    .test_enable(scan_en),
    .gated_clk  (misc_clk)
  );

  always @(posedge misc_clk)
    misc_label <= misc_partial[3:0]
                | misc_partial[7:4]
                | misc_partial[11:8]
                | misc_partial[15:12]
                | misc_partial[19:16]
                | misc_partial[23:20]
                | misc_partial[27:24]
                | misc_partial[31:28];

  //----------------------------------------------------------------------------
  // Read-back select
  //----------------------------------------------------------------------------
  assign read_data = protocol_read
                   | dscp_read
                   | flags_read
                   | port_read
                   | misc_read;

endmodule
