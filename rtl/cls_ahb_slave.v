//------------------------------------------------------------------------------
// cls_ahb_slave.v  AHB-Lite register slave on fabric_clk
//------------------------------------------------------------------------------
module cls_ahb_slave (
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,
  input  wire         scan_en,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,
  output reg          command_request,
  output reg  [1:0]   command_op,
  output reg  [2:0]   command_engine,
  output reg          command_parity,
  output reg  [3:0]   command_table,
  output reg  [7:0]   command_index,
  output wire [127:0] write_data,
  input  wire         core_ack,
  input  wire         core_idle,
  input  wire         core_reset_level,
  input  wire [127:0] core_read_data,
  input  wire         core_read_parity,
  input  wire         core_read_parity_error
);

  localparam [1:0] REGION_STATUS  = 2'd0;
  localparam [1:0] REGION_COMMAND = 2'd1;
  localparam [1:0] REGION_WDATA   = 2'd2;
  localparam [1:0] REGION_RDATA   = 2'd3;

  wire         sync_ack;
  wire         sync_core_idle;
  wire         sync_core_reset;
  wire         busy;

  wire         select_status;
  wire         select_command;
  wire         select_wdata;
  wire         select_rdata;
  wire [1:0]   address_region;
  wire         transfer;
  wire         bad_format;
  wire         bad_write;
  wire         error;
  wire         accept;

  reg          data_read;
  reg          data_write;
  reg  [1:0]   data_region;
  reg  [1:0]   data_word;
  reg          error_first;
  reg          error_second;

  wire         command_write;
  wire         status_write;
  wire [3:0]   wdata_write;
  wire         capture;

  reg          cut;
  reg  [31:0]  wdata0;
  reg  [31:0]  wdata1;
  reg  [31:0]  wdata2;
  reg  [31:0]  wdata3;
  reg  [127:0] rdata;
  reg          read_parity;
  reg          read_parity_error;
  reg  [31:0]  register_word;

  wire         command_clk;
  wire         wdata0_clk;
  wire         wdata1_clk;
  wire         wdata2_clk;
  wire         wdata3_clk;
  wire         rdata_clk;

  //----------------------------------------------------------------------------
  // Core status synchronizers
  //----------------------------------------------------------------------------
  cls_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n),
    .data_in (core_ack),
    .data_out(sync_ack)
  );

  cls_sync #(.RESET_VALUE(1'b0)) u_idle_sync (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n),
    .data_in (core_idle),
    .data_out(sync_core_idle)
  );

  cls_sync #(.RESET_VALUE(1'b1)) u_reset_sync (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n),
    .data_in (core_reset_level),
    .data_out(sync_core_reset)
  );

  // The core raises its reset level and drops its idle level on one edge, and
  // the two synchronizers may resolve that edge one fabric cycle apart. The
  // reset level is therefore a term of busy of its own, so that no STATUS read
  // or response shows the core in reset and not busy.
  assign busy = command_request | sync_ack | ~sync_core_idle | sync_core_reset;

  //----------------------------------------------------------------------------
  // Address phase
  //----------------------------------------------------------------------------
  assign select_status  = (ahb_haddr[15:2] == 14'h0000);
  assign select_command = (ahb_haddr[15:2] == 14'h0001);
  assign select_wdata   = (ahb_haddr[15:4] == 12'h001);
  assign select_rdata   = (ahb_haddr[15:4] == 12'h002);
  assign address_region = {select_wdata | select_rdata, select_command | select_rdata};

  // A COMMAND write in its data phase has not yet raised the request, so it
  // counts as busy for the transfer behind it.
  assign transfer   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_format = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) |
                      ~(select_status | select_command | select_wdata | select_rdata);
  assign bad_write  = ahb_hwrite & (select_rdata | ((select_command | select_wdata) & (busy | command_write)));
  assign error      = transfer & (bad_format | bad_write);
  assign accept     = transfer & ~error;

  // Data phase and response
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_read    <= 1'b0;
      data_write   <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_read    <= accept & ~ahb_hwrite;
      data_write   <= accept & ahb_hwrite;
      error_first  <= error;
      error_second <= error_first;
    end
  end

  always @(posedge fabric_clk) begin
    data_region <= address_region;
    data_word   <= ahb_haddr[3:2];
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp     = error_first | error_second;

  //----------------------------------------------------------------------------
  // Data phase writes
  //----------------------------------------------------------------------------
  assign command_write = data_write & (data_region == REGION_COMMAND);
  assign status_write  = data_write & (data_region == REGION_STATUS);
  assign wdata_write   = {4{data_write & (data_region == REGION_WDATA)}} & (4'b0001 << data_word);

  // Command request and cut flag
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      command_request <= 1'b0;
      cut             <= 1'b0;
    end else begin
      if (command_write)
        command_request <= 1'b1;
      else if (sync_ack | sync_core_reset)
        command_request <= 1'b0;

      if (command_request & sync_core_reset)
        cut <= 1'b1;
      else if (status_write & ahb_hwdata[2])
        cut <= 1'b0;
    end
  end

  // COMMAND
  cls_clock_gate u_gate_command (
    .clk        (fabric_clk),
    .enable     (command_write),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always @(posedge command_clk) begin
    command_op     <= ahb_hwdata[31:30];
    command_engine <= ahb_hwdata[26:24];
    command_parity <= ahb_hwdata[20];
    command_table  <= ahb_hwdata[19:16];
    command_index  <= ahb_hwdata[7:0];
  end

  // WDATA0 to WDATA3
  cls_clock_gate u_gate_wdata0 (
    .clk        (fabric_clk),
    .enable     (wdata_write[0]),
    .test_enable(scan_en),
    .gated_clk  (wdata0_clk)
  );

  always @(posedge wdata0_clk)
    wdata0 <= ahb_hwdata;

  cls_clock_gate u_gate_wdata1 (
    .clk        (fabric_clk),
    .enable     (wdata_write[1]),
    .test_enable(scan_en),
    .gated_clk  (wdata1_clk)
  );

  always @(posedge wdata1_clk)
    wdata1 <= ahb_hwdata;

  cls_clock_gate u_gate_wdata2 (
    .clk        (fabric_clk),
    .enable     (wdata_write[2]),
    .test_enable(scan_en),
    .gated_clk  (wdata2_clk)
  );

  always @(posedge wdata2_clk)
    wdata2 <= ahb_hwdata;

  cls_clock_gate u_gate_wdata3 (
    .clk        (fabric_clk),
    .enable     (wdata_write[3]),
    .test_enable(scan_en),
    .gated_clk  (wdata3_clk)
  );

  always @(posedge wdata3_clk)
    wdata3 <= ahb_hwdata;

  assign write_data = {wdata3, wdata2, wdata1, wdata0};

  //----------------------------------------------------------------------------
  // Read data capture
  //----------------------------------------------------------------------------
  // A core reset seen with the request still high cuts the command, and its
  // read data is then left uncopied even if the acknowledge came too.
  assign capture        = command_request & sync_ack & ~sync_core_reset & command_op[0];

  cls_clock_gate u_gate_rdata (
    .clk        (fabric_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always @(posedge rdata_clk)
    rdata <= core_read_data;

  // Every completed read writes the parity bits, and a register read clears
  // them. They are STATUS fields, so unlike RDATA they are reset.
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      read_parity       <= 1'b0;
      read_parity_error <= 1'b0;
    end else if (capture) begin
      read_parity       <= core_read_parity & ~command_op[1];
      read_parity_error <= core_read_parity_error & ~command_op[1];
    end
  end

  //----------------------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------------------
  always @* begin
    case (data_region)
      REGION_STATUS:  register_word = {27'd0, read_parity, read_parity_error, cut, sync_core_reset, busy};
      REGION_COMMAND: register_word = {command_op, 3'd0, command_engine, 3'd0, command_parity,
                                       command_table, 8'd0, command_index};
      REGION_WDATA:   register_word = write_data[32*data_word +: 32];
      REGION_RDATA:   register_word = rdata[32*data_word +: 32];
    endcase
  end

  assign ahb_hrdata = register_word & {32{data_read}};

endmodule
