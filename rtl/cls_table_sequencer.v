//------------------------------------------------------------------------------
// cls_table_sequencer.v  Table command sequencer on core_clk
//------------------------------------------------------------------------------
module cls_table_sequencer (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         command_request,
  input  wire [1:0]   command_op,
  input  wire [2:0]   command_engine,
  input  wire         command_parity,
  input  wire [3:0]   command_table,
  input  wire [7:0]   command_index,
  input  wire [127:0] write_data,
  output reg          ack,
  output reg          core_idle,
  output reg          core_reset_level,
  output wire [127:0] read_data,
  output reg          read_parity,
  output reg          read_parity_error,
  output reg          cfg_load,
  output reg  [7:0]   cfg_start,
  output reg  [2:0]   cfg_word,
  output reg  [1:0]   cfg_op,
  output reg  [3:0]   cfg_table,
  output reg  [7:0]   cfg_index,
  output reg          cfg_parity,
  output reg  [31:0]  cfg_wdata,
  input  wire [7:0]   cfg_done,
  input  wire [255:0] cfg_rdata
);

  localparam [2:0] WAIT_LOW  = 3'd0;
  localparam [2:0] IDLE      = 3'd1;
  localparam [2:0] TAKE      = 3'd2;
  localparam [2:0] LOAD      = 3'd3;
  localparam [2:0] WAIT_DONE = 3'd4;
  localparam [2:0] FETCH     = 3'd5;
  localparam [2:0] ACK       = 3'd6;

  localparam [4:0] RESET_HOLD = 5'd16;

  wire         sync_request;
  reg  [2:0]   state;
  reg  [4:0]   hold_count;
  reg  [2:0]   read_engine;
  reg  [7:0]   pending;
  reg  [7:0]   done_flag;
  reg  [2:0]   fetch_step;

  wire         take;
  wire         write_command;
  wire [7:0]   read_select;
  wire         load_last;
  wire         engines_done;
  wire         fetch_last;
  wire         word_clear;
  wire         word_step;
  wire         wdata_enable;
  wire [1:0]   wdata_word;
  wire [255:0] captured_rdata;
  wire [31:0]  selected_rdata;

  wire         command_clk;
  wire         wdata_clk;
  wire         parity_clk;

  //----------------------------------------------------------------------------
  // Request synchronizer
  //----------------------------------------------------------------------------
  // The request reads as high during a core reset, so the sequencer leaves
  // WAIT_LOW only once the fabric has really dropped a request that the reset
  // cut.
  cls_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .data_in (command_request),
    .data_out(sync_request)
  );

  //----------------------------------------------------------------------------
  // Sequencer
  //----------------------------------------------------------------------------
  assign take          = (state == IDLE) & sync_request;
  assign write_command = ~cfg_op[0];
  assign read_select   = 8'd1 << read_engine;
  assign load_last     = (cfg_word == 3'd3);
  assign engines_done  = ~|(pending & ~done_flag);
  assign fetch_last    = (fetch_step == 3'd7);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      state     <= WAIT_LOW;
      cfg_load  <= 1'b0;
      cfg_start <= 8'd0;
      pending   <= 8'd0;
      ack       <= 1'b0;
    end else begin
      cfg_start <= 8'd0;

      case (state)
        WAIT_LOW: begin
          if (!sync_request && hold_count == 5'd0)
            state <= IDLE;
        end

        IDLE: begin
          if (sync_request)
            state <= TAKE;
        end

        TAKE: begin
          if (write_command) begin
            state    <= LOAD;
            cfg_load <= 1'b1;
          end else begin
            state     <= WAIT_DONE;
            cfg_start <= read_select;
            pending   <= read_select;
          end
        end

        LOAD: begin
          if (load_last) begin
            state     <= WAIT_DONE;
            cfg_load  <= 1'b0;
            cfg_start <= 8'hFF;
            pending   <= 8'hFF;
          end
        end

        WAIT_DONE: begin
          pending <= pending & ~done_flag;
          if (engines_done) begin
            if (write_command) begin
              state <= ACK;
              ack   <= 1'b1;
            end else begin
              state <= FETCH;
            end
          end
        end

        FETCH: begin
          if (fetch_last) begin
            state <= ACK;
            ack   <= 1'b1;
          end
        end

        ACK: begin
          if (!sync_request) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Fetch steps
  always @(posedge core_clk) begin
    if (state == FETCH)
      fetch_step <= fetch_step + 3'd1;
    else
      fetch_step <= 3'd0;
  end

  //----------------------------------------------------------------------------
  // Core status to the fabric
  //----------------------------------------------------------------------------
  // IDLE is entered only with the hold count at 0, and core_idle follows the
  // state one cycle late. It therefore rises after the acknowledge and the
  // reset level have fallen. At reset entry core_idle falls on the edge on
  // which core_reset_level rises, so the fabric's slave counts the reset level
  // as busy in its own right.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      hold_count       <= RESET_HOLD;
      core_reset_level <= 1'b1;
      core_idle        <= 1'b0;
    end else begin
      if (hold_count != 5'd0)
        hold_count <= hold_count - 5'd1;
      core_reset_level <= (hold_count != 5'd0);
      core_idle        <= (state == IDLE);
    end
  end

  //----------------------------------------------------------------------------
  // Configuration bus
  //----------------------------------------------------------------------------
  // Command fields are taken from the fabric's COMMAND register, which holds
  // still while the request is high.
  cls_clock_gate u_gate_command (
    .clk        (core_clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always @(posedge command_clk) begin
    cfg_op      <= command_op;
    cfg_table   <= command_table;
    cfg_index   <= command_index;
    cfg_parity  <= command_parity;
    read_engine <= command_engine;
  end

  // Word select
  assign word_clear = (state == TAKE) | (state == WAIT_DONE);
  assign word_step  = ((state == LOAD) & ~load_last) | ((state == FETCH) & (cfg_word != 3'd4));

  always @(posedge core_clk) begin
    if (word_clear)
      cfg_word <= 3'd0;
    else if (word_step)
      cfg_word <= cfg_word + 3'd1;
  end

  // Write data beats
  assign wdata_enable = ((state == TAKE) & write_command) | ((state == LOAD) & ~load_last);
  assign wdata_word   = (state == LOAD) ? cfg_word[1:0] + 2'd1 : 2'd0;

  cls_clock_gate u_gate_wdata (
    .clk        (core_clk),
    .enable     (wdata_enable),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always @(posedge wdata_clk)
    cfg_wdata <= write_data[32*wdata_word +: 32];

  //----------------------------------------------------------------------------
  // Engine replies
  //----------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (!rst_n)
      done_flag <= 8'd0;
    else
      done_flag <= cfg_done;
  end

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_capture
      wire        capture_clk;
      reg  [31:0] rdata;

      cls_clock_gate u_gate (
        .clk        (core_clk),
        .enable     ((state == FETCH) & read_select[e]),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
      );

      always @(posedge capture_clk)
        rdata <= cfg_rdata[32*e +: 32];

      assign captured_rdata[32*e +: 32] = rdata;
    end
  endgenerate

  //----------------------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------------------
  // Word w is requested on cfg_word at fetch step w and passes the engine's
  // input and read registers and the top's capture register, so it is stored
  // at step w + 3.
  assign selected_rdata = captured_rdata[32*read_engine +: 32];

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_read_word
      wire        word_clk;
      reg  [31:0] data;

      cls_clock_gate u_gate (
        .clk        (core_clk),
        .enable     ((state == FETCH) & (fetch_step == w + 3)),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always @(posedge word_clk)
        data <= selected_rdata;

      assign read_data[32*w +: 32] = data;
    end
  endgenerate

  cls_clock_gate u_gate_parity (
    .clk        (core_clk),
    .enable     ((state == FETCH) & fetch_last),
    .test_enable(scan_en),
    .gated_clk  (parity_clk)
  );

  always @(posedge parity_clk) begin
    read_parity       <= selected_rdata[1];
    read_parity_error <= selected_rdata[0];
  end

endmodule
