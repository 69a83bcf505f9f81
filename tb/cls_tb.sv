//------------------------------------------------------------------------------
// cls_tb.sv  Self-checking top-level testbench of cls_top
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module cls_tb;

  //----------------------------------------------------------------------------
  // Constants
  //----------------------------------------------------------------------------
  localparam int  LATENCY       = 19;
  localparam int  RESET_DEPTH   = 3;
  localparam int  ENGINES       = 8;
  localparam int  MAX_COMMANDS  = 4096;
  localparam int  MAX_KEYS      = 8192;
  localparam int  QUEUE_DEPTH   = 64;
  localparam int  MAX_ERRORS    = 8;
  localparam int  POLL_LIMIT    = 200;
  localparam int  NEVER         = 32'h7FFF_FFFF;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE  = 0.37;
  localparam real WATCHDOG_NS   = 150000.0;
  localparam int  TRIE_DELAY    = 10;
  localparam int  IDLE_CYCLES   = 5000;

  // register offsets
  localparam logic [15:0] ADDR_STATUS  = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND = 16'h0004;
  localparam logic [15:0] ADDR_WDATA0  = 16'h0010;
  localparam logic [15:0] ADDR_WDATA1  = 16'h0014;
  localparam logic [15:0] ADDR_WDATA2  = 16'h0018;
  localparam logic [15:0] ADDR_WDATA3  = 16'h001C;
  localparam logic [15:0] ADDR_RDATA0  = 16'h0020;

  // transfer types
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // command operations
  localparam logic [1:0] OP_TABLE_WRITE = 2'd0;
  localparam logic [1:0] OP_TABLE_READ  = 2'd1;
  localparam logic [1:0] OP_REG_WRITE   = 2'd2;
  localparam logic [1:0] OP_REG_READ    = 2'd3;

  // STATUS bits
  localparam int BUSY       = 0;
  localparam int CORE_RESET = 1;
  localparam int CUT        = 2;

  // tables and registers
  localparam int TABLE_SA_HI     = 0;
  localparam int TABLE_SA_LO     = 1;
  localparam int TABLE_SP_TRIE   = 4;
  localparam int TABLE_DP_TRIE   = 5;
  localparam int TABLE_PORT_PAIR = 7;
  localparam int TABLE_ACTION    = 10;
  localparam int TABLE_PROTOCOL  = 11;
  localparam int TABLE_DSCP      = 12;
  localparam int TABLE_FLAGS     = 13;
  localparam int TABLE_PORT      = 14;
  localparam int TABLE_MISC      = 15;
  localparam int REG_CONTROL     = 0;
  localparam int REG_DEFAULT     = 1;

  localparam logic [31:0] CONTROL_MASK = 32'h0000_0777;

  // bus requests
  localparam int BUS_TRANSFER = 0;
  localparam int BUS_POLL     = 1;
  localparam int BUS_COMMAND  = 2;
  localparam int BUS_READ     = 3;
  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ANY   = 2;

  // traffic modes
  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_LINE   = 1;
  localparam int TRAFFIC_FULL   = 2;
  localparam int TRAFFIC_RANDOM = 3;

  // core reset sequencer states
  localparam int RESET_IDLE = 0;
  localparam int RESET_WAIT = 1;
  localparam int RESET_HELD = 2;

  //----------------------------------------------------------------------------
  // Design under test
  //----------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         key0_valid;
  logic [127:0] key0_data;
  logic         key1_valid;
  logic [127:0] key1_data;
  logic         result0_valid;
  logic [49:0]  result0_data;
  logic         result1_valid;
  logic [49:0]  result1_data;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [33:0]  scan_out;
  logic         hready_hold;

  // HREADY is looped back, except where a test stretches another slave's data phase.
  assign ahb_hready = ahb_hreadyout & ~hready_hold;

  cls_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .key0_valid    (key0_valid),
    .key0_data     (key0_data),
    .key1_valid    (key1_valid),
    .key1_data     (key1_data),
    .result0_valid (result0_valid),
    .result0_data  (result0_data),
    .result1_valid (result1_valid),
    .result1_data  (result1_data),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  real core_period_ns;

  initial begin
    core_period_ns = 0.8;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The 0.37 ns offset keeps fabric_clk edges at least 20 ps away from the
  // core_clk edges of the 0.8 ns period.
  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  //----------------------------------------------------------------------------
  // Bench state
  //----------------------------------------------------------------------------
  int           error_count;
  logic         run_finished;
  int           core_cycle;

  // case files
  logic [31:0]  case_sizes        [0:1];
  logic [159:0] base_commands     [0:MAX_COMMANDS-1];
  logic [159:0] patch_commands    [0:MAX_COMMANDS-1];
  logic [127:0] case_keys         [0:MAX_KEYS-1];
  logic [49:0]  case_expect       [0:MAX_KEYS-1];
  int           base_count;
  int           patch_count;
  int           key_count;
  string        base_name;
  int           word_position     [0:15][0:255];
  int           register_position [0:1];

  // AHB master
  logic         request_pending;
  int           request_kind;
  logic         request_select;
  logic [1:0]   request_trans;
  logic         request_write;
  logic [15:0]  request_address;
  logic [2:0]   request_size;
  logic [31:0]  request_data;
  logic [127:0] request_word;
  int           request_expect;
  logic         reply_response;
  logic [31:0]  reply_data;
  logic [127:0] reply_word;
  logic [31:0]  wdata_shadow      [0:3];
  logic         wdata_known       [0:3];
  logic [31:0]  last_command;
  logic         cut_expected;
  realtime      bus_edge_time;

  // key traffic
  int           traffic_mode;
  int           traffic_cycles_left;
  int           traffic_keys_left;
  int           traffic_slot;
  int           next_line;
  int           burst_keys;
  int           burst_cycles;
  int           keys_accepted;
  int           dealt_since_reset;
  int           accept_from;

  // core reset sequencer
  logic         core_reset_request;
  int           core_reset_delay;
  int           core_reset_hold;
  int           reset_state;
  int           reset_countdown;
  logic         core_in_reset;
  int           reset_assert_cycle;
  int           reset_release_cycle;
  realtime      reset_assert_time;
  realtime      reset_release_time;

  // engine-dependent action word
  logic         action_override;
  logic [7:0]   action_index;
  logic         action_either;
  logic [127:0] action_candidate;
  logic [127:0] engine_action     [0:ENGINES-1];

  // action table written by the bench
  logic         action_model;
  logic [127:0] model_word        [0:255];
  logic         model_parity      [0:255];
  logic [31:0]  model_default;

  // result scoreboard
  logic         monitor_enable;
  int           expect_cycle      [0:1][0:QUEUE_DEPTH-1];
  int           expect_line       [0:1][0:QUEUE_DEPTH-1];
  logic [49:0]  expect_first      [0:1][0:QUEUE_DEPTH-1];
  logic [49:0]  expect_second     [0:1][0:QUEUE_DEPTH-1];
  int           queue_head        [0:1];
  int           queue_count       [0:1];
  int           results_checked;
  int           latency_max;

  //----------------------------------------------------------------------------
  // Reporting
  //----------------------------------------------------------------------------
  task automatic finish_run;
    if (results_checked > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL, %0d errors", error_count);
    run_finished = 1'b1;
    $finish;

    // Park the caller, because $finish acts only at the end of the time step
    // and the verdict must stay the last line printed.
    wait (!run_finished);
  endtask

  task automatic fail(input string message);
    if (run_finished)
      return;
    error_count++;
    $display("BENCH FAIL at %0.2f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  function automatic string describe(input logic [49:0] result);
    return $sformatf("tag %0d hit %0b rule %0d action %08h parity_error %0b",
                     result[49:44], result[43], result[42:33], result[32:1], result[0]);
  endfunction

  function automatic string response_name(input logic response);
    return response ? "ERROR" : "OKAY";
  endfunction

  //----------------------------------------------------------------------------
  // Table formats
  //----------------------------------------------------------------------------
  function automatic logic [31:0] make_command(input logic [1:0] op, input int engine,
                                               input logic parity, input int table_number,
                                               input int index);
    return {op, 3'b000, engine[2:0], 3'b000, parity, table_number[3:0], 8'h00, index[7:0]};
  endfunction

  function automatic logic [127:0] table_mask(input int table_number);
    case (table_number)
      TABLE_PORT_PAIR:                      return {64'h0, {64{1'b1}}};
      TABLE_PROTOCOL:                       return {32{4'h7}};
      TABLE_DSCP, TABLE_FLAGS, TABLE_PORT:  return {32{4'h3}};
      default:                              return {128{1'b1}};
    endcase
  endfunction

  function automatic int table_words(input int table_number);
    case (table_number)
      TABLE_PROTOCOL:                       return 8;
      TABLE_MISC:                           return 16;
      TABLE_DSCP, TABLE_FLAGS, TABLE_PORT:  return 2;
      default:                              return 256;
    endcase
  endfunction

  function automatic logic same_word(input logic [31:0] first, input logic [31:0] second);
    return first[31:30] == second[31:30] && first[19:16] == second[19:16] && first[7:0] == second[7:0];
  endfunction

  //----------------------------------------------------------------------------
  // Case files
  //----------------------------------------------------------------------------
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic read_sizes(input string folder, output int commands, output int keys);
    require_file({folder, "sizes.hex"});
    case_sizes[0] = 32'h0;
    case_sizes[1] = 32'h0;
    $readmemh({folder, "sizes.hex"}, case_sizes);
    commands = case_sizes[0];
    keys     = case_sizes[1];
    if (commands < 1 || commands > MAX_COMMANDS || keys < 1 || keys > MAX_KEYS) begin
      fail($sformatf("%ssizes.hex gives %0d commands and %0d keys", folder, commands, keys));
      finish_run();
    end
  endtask

  task automatic read_keys(input string folder, input int keys);
    require_file({folder, "keys.hex"});
    require_file({folder, "expect.hex"});
    for (int line = 0; line < keys; line++) begin
      case_keys[line]   = {122'h0, ~6'(line)};
      case_expect[line] = {~6'(line), 44'h0};
    end
    $readmemh({folder, "keys.hex"}, case_keys);
    $readmemh({folder, "expect.hex"}, case_expect);
    key_count = keys;

    // A line missing from a file keeps its fill value, whose tag never matches.
    for (int line = 0; line < keys; line++)
      if (case_keys[line][5:0] != 6'(line) || case_expect[line][49:44] != 6'(line)) begin
        fail($sformatf("%s line %0d: key %032h, expect %013h", folder, line,
                       case_keys[line], case_expect[line]));
        finish_run();
      end
  endtask

  task automatic read_commands(input string folder, input int commands, input logic patch);
    logic [159:0] entry;
    require_file({folder, "commands.hex"});
    for (int n = 0; n < commands; n++)
      if (patch)
        patch_commands[n] = {160{1'b1}};
      else
        base_commands[n] = {160{1'b1}};
    if (patch)
      $readmemh({folder, "commands.hex"}, patch_commands);
    else
      $readmemh({folder, "commands.hex"}, base_commands);

    for (int n = 0; n < commands; n++) begin
      entry = patch ? patch_commands[n] : base_commands[n];
      if (entry[159:158] != OP_TABLE_WRITE && entry[159:158] != OP_REG_WRITE) begin
        fail($sformatf("%scommands.hex line %0d is not a write: %040h", folder, n, entry));
        finish_run();
      end
    end
  endtask

  task automatic index_positions;
    logic [31:0] command;
    for (int t = 0; t < 16; t++)
      for (int i = 0; i < 256; i++)
        word_position[t][i] = -1;
    register_position[0] = -1;
    register_position[1] = -1;
    for (int n = 0; n < base_count; n++) begin
      command = base_commands[n][159:128];
      if (command[31:30] == OP_TABLE_WRITE)
        word_position[command[19:16]][command[7:0]] = n;
      else if (command[7:0] < 2)
        register_position[command[0]] = n;
    end
  endtask

  task automatic read_case(input string name);
    string folder;
    int    commands;
    int    keys;
    folder = {"tests/cases/", name, "/"};
    read_sizes(folder, commands, keys);
    read_commands(folder, commands, 1'b0);
    base_count = commands;
    base_name  = name;
    index_positions();
    read_keys(folder, keys);
    $display("INFO case %s: %0d commands, %0d keys", name, commands, keys);
  endtask

  // A patch case names its base case in base.txt, which is loaded first when
  // it is not the one already in the tables.
  task automatic read_patch(input string name);
    string folder;
    string parent;
    int    handle;
    int    commands;
    int    keys;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "base.txt"});
    handle = $fopen({folder, "base.txt"}, "r");
    if ($fscanf(handle, "%s", parent) != 1) begin
      fail($sformatf("%sbase.txt names no case", folder));
      finish_run();
    end
    $fclose(handle);
    if (parent != base_name) begin
      read_case(parent);
      load_base();
    end
    read_sizes(folder, commands, keys);
    read_commands(folder, commands, 1'b1);
    patch_count = commands;
    read_keys(folder, keys);
    $display("INFO patch %s on %s: %0d commands, %0d keys", name, parent, commands, keys);
  endtask

  function automatic int find_unwritten(input int table_number);
    for (int i = 255; i >= 0; i--)
      if (word_position[table_number][i] < 0)
        return i;
    return -1;
  endfunction

  //----------------------------------------------------------------------------
  // AHB-Lite master
  //----------------------------------------------------------------------------
  // Transfers are carried out by one server process and the tasks below only
  // post a request and wait for its reply. Verilator inlines every task call,
  // so keeping the bus code in one place holds the bench to a short build.
  task automatic bus_request(input int kind, input logic select, input logic [1:0] trans,
                             input logic write, input logic [15:0] address, input logic [2:0] size,
                             input logic [31:0] data, input int expect_response,
                             output logic response, output logic [31:0] read_data);
    request_kind     = kind;
    request_select   = select;
    request_trans    = trans;
    request_write    = write;
    request_address  = address;
    request_size     = size;
    request_data     = data;
    request_expect   = expect_response;
    request_pending  = 1'b1;
    wait (!request_pending);
    response  = reply_response;
    read_data = reply_data;
  endtask

  task automatic bus_transfer(input logic select, input logic [1:0] trans, input logic write,
                              input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic response,
                              output logic [31:0] read_data);
    bus_request(BUS_TRANSFER, select, trans, write, address, size, data, EXPECT_ANY, response, read_data);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic want_error);
    logic        response;
    logic [31:0] read_data;
    bus_request(BUS_TRANSFER, 1'b1, HTRANS_NONSEQ, 1'b1, address, 3'd2, data, want_error, response, read_data);
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, input logic want_error);
    logic response;
    bus_request(BUS_TRANSFER, 1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, 32'h0, want_error, response, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    bus_read(ADDR_STATUS, status, 1'b0);
  endtask

  task automatic wait_idle(input logic after_command, output logic [31:0] status);
    logic response;
    bus_request(BUS_POLL, 1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'h0, after_command, response, status);
  endtask

  task automatic bus_idle(input int cycles);
    repeat (cycles) @(negedge fabric_clk);
    bus_edge_time = $realtime;
  endtask

  // Every transfer starts on a falling edge of fabric_clk with the bus ready,
  // and ends on the falling edge inside its last data-phase cycle, where the
  // next address phase is driven. A request posted after a wait on core_clk
  // is first brought back to a fabric_clk falling edge.
  task automatic serve_transfer(input logic select, input logic [1:0] trans, input logic write,
                                input logic [15:0] address, input logic [2:0] size,
                                input logic [31:0] data, input int expect_response);
    int          waits;
    logic        response;
    logic [31:0] read_data;

    // address phase
    if ($realtime != bus_edge_time)
      @(negedge fabric_clk);
    ahb_hsel   = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = size;
    @(negedge fabric_clk);

    // data phase
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 16'h0000;
    ahb_hsize  = 3'd2;
    ahb_hwdata = write ? data : 32'h0000_0000;
    waits      = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 4) begin
      if (select && ahb_hresp !== 1'b1)
        fail($sformatf("wait state without ERROR on a transfer to 0x%04h", address));
      waits++;
      @(negedge fabric_clk);
    end
    response       = ahb_hresp;
    read_data      = ahb_hrdata;
    reply_response = response;
    reply_data     = read_data;
    bus_edge_time  = $realtime;

    // response timing and read data
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("HREADYOUT low for %0d cycles after a transfer to 0x%04h", waits, address));
    if (!select)
      return;
    if (response === 1'b1 && waits != 1)
      fail($sformatf("ERROR response to 0x%04h took %0d cycles, not 2", address, waits + 1));
    if (response === 1'b0 && waits != 0)
      fail($sformatf("OKAY response to 0x%04h with %0d wait states", address, waits));
    if (trans == HTRANS_NONSEQ && (write || response) && read_data !== 32'h0)
      fail($sformatf("read data 0x%08h in the data phase of a %s %s to 0x%04h",
                     read_data, response_name(response), write ? "write" : "read", address));
    if (trans == HTRANS_NONSEQ && !write && address == ADDR_STATUS && read_data[31:5] != 27'h0)
      fail($sformatf("STATUS reads 0x%08h, bits 31:5 not zero", read_data));

    // expected response
    if (expect_response != EXPECT_ANY && response !== expect_response[0])
      fail($sformatf("%s 0x%04h got %s, want %s", write ? $sformatf("write of 0x%08h to", data) : "read of",
                     address, response_name(response), response_name(expect_response[0])));

    // register copies
    if (trans == HTRANS_NONSEQ && write && response === 1'b0 && fabric_rst_n === 1'b1) begin
      if (address >= ADDR_WDATA0 && address < ADDR_RDATA0) begin
        wdata_shadow[address[3:2]] = data;
        wdata_known[address[3:2]]  = 1'b1;
      end
      if (address == ADDR_COMMAND)
        last_command = data;
    end
  endtask

  task automatic serve_poll(input logic after_command);
    int polls;
    serve_transfer(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'h0, EXPECT_OKAY);
    if (after_command && reply_data[BUSY] !== 1'b1)
      fail("STATUS read right after an accepted COMMAND write shows busy = 0");
    polls = 1;
    while (reply_data[BUSY] !== 1'b0 && polls < POLL_LIMIT) begin
      serve_transfer(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'h0, EXPECT_OKAY);
      polls++;
    end
    if (reply_data[BUSY] !== 1'b0)
      fail($sformatf("busy still 1 after %0d STATUS reads", polls));
  endtask

  task automatic serve_command(input logic [31:0] command, input logic [127:0] word);
    if (command[31:30] == OP_TABLE_WRITE || command[31:30] == OP_REG_WRITE)
      for (int w = 0; w < 4; w++)
        if (wdata_known[w] !== 1'b1 || wdata_shadow[w] !== word[32 * w +: 32])
          serve_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_WDATA0 + 16'(4 * w), 3'd2, word[32 * w +: 32], EXPECT_OKAY);
    serve_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_COMMAND, 3'd2, command, EXPECT_OKAY);
    serve_poll(1'b1);
    if (reply_data[CUT] !== cut_expected)
      fail($sformatf("cut = %0b after command 0x%08h", reply_data[CUT], command));
  endtask

  // The read parity bits are taken from STATUS after RDATA, and must already
  // hold those values in the STATUS read that shows busy = 0.
  task automatic serve_read(input logic [31:0] command);
    logic [31:0] idle_status;
    serve_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_COMMAND, 3'd2, command, EXPECT_OKAY);
    serve_poll(1'b1);
    idle_status = reply_data;
    if (idle_status[CUT] !== cut_expected)
      fail($sformatf("cut = %0b after read command 0x%08h", idle_status[CUT], command));
    for (int w = 0; w < 4; w++) begin
      serve_transfer(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_RDATA0 + 16'(4 * w), 3'd2, 32'h0, EXPECT_OKAY);
      reply_word[32 * w +: 32] = reply_data;
    end
    serve_transfer(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'h0, EXPECT_OKAY);
    if (reply_data[4:3] !== idle_status[4:3])
      fail($sformatf("read parity bits after command 0x%08h change after busy fell: 0x%08h, then 0x%08h",
                     command, idle_status, reply_data));
  endtask

  task automatic serve_bus;
    forever begin
      wait (request_pending);
      case (request_kind)
        BUS_POLL:    serve_poll(request_expect[0]);
        BUS_COMMAND: serve_command(request_data, request_word);
        BUS_READ:    serve_read(request_data);
        default:     serve_transfer(request_select, request_trans, request_write, request_address,
                                    request_size, request_data, request_expect);
      endcase
      request_pending = 1'b0;
    end
  endtask

  task automatic check_status(input logic [31:0] status, input logic [4:0] mask,
                              input logic [4:0] want, input string what);
    if ((status[4:0] & mask) !== (want & mask))
      fail($sformatf("STATUS 0x%08h %s, want bits 4:0 %05b under mask %05b", status, what, want, mask));
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    bus_read(address, value, 1'b0);
    if (value !== want)
      fail($sformatf("%s at 0x%04h reads 0x%08h, want 0x%08h", what, address, value, want));
  endtask

  //----------------------------------------------------------------------------
  // Table commands
  //----------------------------------------------------------------------------
  task automatic write_wdata(input logic [127:0] word);
    for (int w = 0; w < 4; w++)
      if (wdata_known[w] !== 1'b1 || wdata_shadow[w] !== word[32 * w +: 32])
        bus_write(ADDR_WDATA0 + 16'(4 * w), word[32 * w +: 32], 1'b0);
  endtask

  task automatic run_command(input logic [159:0] entry);
    logic        response;
    logic [31:0] status;
    request_word = entry[127:0];
    bus_request(BUS_COMMAND, 1'b1, HTRANS_NONSEQ, 1'b1, ADDR_COMMAND, 3'd2, entry[159:128], EXPECT_OKAY,
                response, status);
  endtask

  task automatic load_base;
    for (int n = 0; n < base_count; n++)
      run_command(base_commands[n]);
  endtask

  task automatic read_word(input logic [1:0] op, input int table_number, input int index,
                           input int engine, output logic [127:0] word, output logic [31:0] status);
    logic response;
    bus_request(BUS_READ, 1'b1, HTRANS_NONSEQ, 1'b1, ADDR_COMMAND, 3'd2,
                make_command(op, engine, 1'b0, table_number, index), EXPECT_OKAY, response, status);
    word = reply_word;
  endtask

  task automatic check_readback(input int table_number, input int index, input int engine,
                                input logic [127:0] written, input logic parity);
    logic [127:0] word;
    logic [127:0] want;
    logic [31:0]  status;
    read_word(OP_TABLE_READ, table_number, index, engine, word, status);
    want = written & table_mask(table_number);
    if (word !== want)
      fail($sformatf("table %0d word %0d of engine %0d reads %032h, want %032h",
                     table_number, index, engine, word, want));
    if (table_number == TABLE_ACTION)
      check_status(status, 5'b11000, {parity, ^{parity, written}, 3'b000},
                   $sformatf("after a read of action word %0d", index));
    else
      check_status(status, 5'b11000, 5'b00000,
                   $sformatf("after a read of table %0d", table_number));
  endtask

  task automatic check_register(input int number, input int engine, input logic [31:0] written);
    logic [127:0] word;
    logic [31:0]  status;
    logic [31:0]  want;
    read_word(OP_REG_READ, 0, number, engine, word, status);
    want = number == REG_CONTROL ? written & CONTROL_MASK : written;
    if (word !== {96'h0, want})
      fail($sformatf("register %0d of engine %0d reads %032h, want %08h", number, engine, word, want));
    check_status(status, 5'b11000, 5'b00000, "after a register read");
  endtask

  // Only the last write of a word in the patch is read back.
  task automatic check_patch_readback;
    logic [159:0] entry;
    logic         later;
    for (int n = 0; n < patch_count; n++) begin
      entry = patch_commands[n];
      later = 1'b0;
      for (int m = n + 1; m < patch_count; m++)
        if (same_word(patch_commands[m][159:128], entry[159:128]))
          later = 1'b1;
      if (later)
        continue;
      if (entry[159:158] == OP_TABLE_WRITE)
        check_readback(entry[147:144], entry[135:128], (3 * n + 1) % ENGINES, entry[127:0], entry[148]);
      else
        check_register(entry[128], (3 * n + 1) % ENGINES, entry[31:0]);
    end
  endtask

  task automatic apply_patch;
    for (int n = 0; n < patch_count; n++)
      run_command(patch_commands[n]);
  endtask

  task automatic restore_patch;
    logic [31:0] command;
    int          position;
    for (int n = 0; n < patch_count; n++) begin
      command = patch_commands[n][159:128];
      if (command[31:30] == OP_TABLE_WRITE)
        position = word_position[command[19:16]][command[7:0]];
      else
        position = register_position[command[0]];
      if (position >= 0)
        run_command(base_commands[position]);
    end
  endtask

  //----------------------------------------------------------------------------
  // Key traffic and core reset
  //----------------------------------------------------------------------------
  task automatic start_traffic(input int mode, input int cycles, input int keys);
    traffic_cycles_left = cycles;
    traffic_keys_left   = keys;
    traffic_slot        = 0;
    next_line           = 0;
    burst_keys          = 0;
    burst_cycles        = 0;
    traffic_mode        = mode;
  endtask

  task automatic stop_traffic;
    traffic_mode = TRAFFIC_OFF;
    @(negedge core_clk);
  endtask

  task automatic wait_traffic;
    wait (traffic_mode == TRAFFIC_OFF);
  endtask

  task automatic wait_keys(input int keys);
    int target;
    target = keys_accepted + keys;
    wait (keys_accepted >= target || traffic_mode == TRAFFIC_OFF);
  endtask

  task automatic request_core_reset(input int delay, input int hold);
    core_reset_delay   = delay;
    core_reset_hold    = hold;
    core_reset_request = 1'b1;
  endtask

  task automatic wait_core_reset_done;
    wait (!core_reset_request && reset_state == RESET_IDLE);
  endtask

  // The command is still outstanding when the core reset reaches the fabric
  // side, so cut must be set.
  task automatic cut_command(input logic [31:0] command, output logic [31:0] status);
    bus_write(ADDR_COMMAND, command, 1'b0);
    request_core_reset(0, 16);
    wait_core_reset_done();
    wait_idle(1'b0, status);
    check_status(status, 5'b00111, 5'b00100, $sformatf("after a core reset during command 0x%08h", command));
  endtask

  function automatic logic [49:0] with_action(input logic [49:0] result, input logic [127:0] word);
    logic [49:0] changed;
    changed       = result;
    changed[32:1] = word[32 * result[34:33] +: 32];
    return changed;
  endfunction

  task automatic expected_for(input int line, input int engine,
                              output logic [49:0] first, output logic [49:0] second);
    logic [49:0] result;
    result = case_expect[line];
    first  = result;
    second = result;
    if (action_override && result[43] && result[42:35] == action_index) begin
      first  = with_action(result, engine_action[engine]);
      second = action_either ? with_action(result, action_candidate) : first;
    end
    if (action_model && result[43]) begin
      if (model_parity[result[42:35]] != ^model_word[result[42:35]])
        first = {result[49:44], 1'b0, 10'd0, model_default, 1'b1};
      else
        first = with_action(result, model_word[result[42:35]]);
      second = first;
    end
  endtask

  task automatic push_expect(input int lane, input int line, input logic [49:0] first,
                             input logic [49:0] second);
    int slot;
    if (queue_count[lane] == QUEUE_DEPTH) begin
      fail($sformatf("lane %0d scoreboard overflow", lane));
      return;
    end
    slot = (queue_head[lane] + queue_count[lane]) % QUEUE_DEPTH;
    expect_cycle[lane][slot]  = core_cycle;
    expect_line[lane][slot]   = line;
    expect_first[lane][slot]  = first;
    expect_second[lane][slot] = second;
    queue_count[lane]++;
  endtask

  // A core reset in cycle A discards every key whose result would come in
  // cycle A + 4 or later, so the last result comes in cycle A + 3.
  task automatic flush_expect(input int assert_cycle);
    int slot;
    for (int lane = 0; lane < 2; lane++)
      while (queue_count[lane] > 0) begin
        slot = (queue_head[lane] + queue_count[lane] - 1) % QUEUE_DEPTH;
        if (expect_cycle[lane][slot] + LATENCY <= assert_cycle + RESET_DEPTH)
          break;
        queue_count[lane]--;
      end
  endtask

  task automatic drive_core_cycle;
    logic         valid [0:1];
    logic [127:0] data  [0:1];
    logic [49:0]  first;
    logic [49:0]  second;

    // core reset
    if (reset_state == RESET_IDLE && core_reset_request) begin
      core_reset_request = 1'b0;
      reset_countdown    = core_reset_delay;
      reset_state        = RESET_WAIT;
    end
    if (reset_state == RESET_WAIT) begin
      if (reset_countdown == 0) begin
        core_rst_n         = 1'b0;
        core_in_reset      = 1'b1;
        reset_assert_cycle = core_cycle;
        reset_assert_time  = $realtime;
        accept_from        = NEVER;
        dealt_since_reset  = 0;
        flush_expect(core_cycle);
        reset_countdown    = core_reset_hold;
        reset_state        = RESET_HELD;
      end else begin
        reset_countdown--;
      end
    end else if (reset_state == RESET_HELD) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        core_rst_n          = 1'b1;
        core_in_reset       = 1'b0;
        reset_release_cycle = core_cycle;
        reset_release_time  = $realtime;
        accept_from         = core_cycle + RESET_DEPTH;
        reset_state         = RESET_IDLE;
        monitor_enable      = 1'b1;
      end
    end

    // keys, lane 0 first
    for (int lane = 0; lane < 2; lane++) begin
      case (traffic_mode)
        TRAFFIC_LINE:   valid[lane] = traffic_slot % 21 != 20;
        TRAFFIC_FULL:   valid[lane] = 1'b1;
        TRAFFIC_RANDOM: valid[lane] = $urandom_range(0, 99) < 70;
        default:        valid[lane] = 1'b0;
      endcase
      if (traffic_mode != TRAFFIC_OFF)
        traffic_slot++;
      if (traffic_keys_left == 0)
        valid[lane] = 1'b0;
      data[lane] = case_keys[next_line];
      if (valid[lane]) begin
        if (core_cycle >= accept_from) begin
          expected_for(next_line, dealt_since_reset % ENGINES, first, second);
          push_expect(lane, next_line, first, second);
          dealt_since_reset++;
          keys_accepted++;
        end
        next_line = (next_line + 1) % key_count;
        burst_keys++;
        if (traffic_keys_left > 0)
          traffic_keys_left--;
      end
    end
    key0_valid = valid[0];
    key0_data  = data[0];
    key1_valid = valid[1];
    key1_data  = data[1];

    // burst length
    if (traffic_mode != TRAFFIC_OFF) begin
      burst_cycles++;
      if (traffic_cycles_left > 0)
        traffic_cycles_left--;
      if (traffic_cycles_left == 0 || traffic_keys_left == 0)
        traffic_mode = TRAFFIC_OFF;
    end
  endtask

  //----------------------------------------------------------------------------
  // Result monitor
  //----------------------------------------------------------------------------
  task automatic check_lane(input int lane, input logic valid, input logic [49:0] data);
    int   slot;
    logic due;
    slot = queue_head[lane];
    due  = queue_count[lane] > 0 && expect_cycle[lane][slot] + LATENCY == core_cycle;

    if (valid === 1'b1 && !due) begin
      if (queue_count[lane] > 0)
        fail($sformatf("lane %0d result %0d cycles after the oldest key (line %0d): %s", lane,
                       core_cycle - expect_cycle[lane][slot], expect_line[lane][slot], describe(data)));
      else
        fail($sformatf("lane %0d result with no key outstanding (last core reset in cycle %0d): %s",
                       lane, reset_assert_cycle, describe(data)));
      return;
    end
    if (!due)
      return;

    if (valid !== 1'b1)
      fail($sformatf("lane %0d result of the key of cycle %0d (line %0d) missing", lane,
                     expect_cycle[lane][slot], expect_line[lane][slot]));
    else begin
      results_checked++;
      if (core_cycle - expect_cycle[lane][slot] > latency_max)
        latency_max = core_cycle - expect_cycle[lane][slot];
      if (data !== expect_first[lane][slot] && data !== expect_second[lane][slot])
        fail($sformatf("lane %0d key line %0d (cycle %0d, key %032h): got %s, want %s%s", lane,
                       expect_line[lane][slot], expect_cycle[lane][slot],
                       case_keys[expect_line[lane][slot]], describe(data),
                       describe(expect_first[lane][slot]),
                       expect_first[lane][slot] === expect_second[lane][slot] ? "" :
                       {" or ", describe(expect_second[lane][slot])}));
    end
    queue_head[lane]  = (slot + 1) % QUEUE_DEPTH;
    queue_count[lane] = queue_count[lane] - 1;
  endtask

  task automatic drain;
    int cycles;
    cycles = 0;
    while ((queue_count[0] > 0 || queue_count[1] > 0) && cycles < 2 * LATENCY) begin
      @(negedge core_clk);
      cycles++;
    end
    if (queue_count[0] > 0 || queue_count[1] > 0)
      fail("results outstanding after the traffic stopped");
    repeat (4) @(negedge core_clk);
  endtask

  //----------------------------------------------------------------------------
  // workload
  //----------------------------------------------------------------------------
  // Keys fill 20 of every 21 lane slots, which is the 2,380.95 Mlookups/s line
  // rate at 1.25 GHz. The words are rewritten with their own contents meanwhile.
  task automatic test_workload;
    int  rewrites;
    int  position;
    real mpps;

    // The FIGURE lines bound the window for full-load power, which leaves
    // out the table load before the traffic.
    $display("FIGURE full_load_from_ns %0.3f", $realtime);
    start_traffic(TRAFFIC_LINE, 200 * 21, -1);
    rewrites = 0;
    position = 0;
    while (traffic_mode != TRAFFIC_OFF) begin
      run_command(base_commands[position]);
      position = (position + 1) % base_count;
      rewrites++;
    end
    $display("FIGURE full_load_to_ns %0.3f", $realtime);
    drain();

    mpps = burst_keys * 1000.0 / (burst_cycles * core_period_ns);
    $display("INFO %0d keys in %0d cycles, %0d words rewritten meanwhile", burst_keys, burst_cycles, rewrites);
    $display("FIGURE lookup_mpps %0.2f", mpps);
  endtask

  //----------------------------------------------------------------------------
  // fullrate
  //----------------------------------------------------------------------------
  task automatic test_fullrate;
    int           targets [0:1];
    int           index;
    logic [127:0] word;
    logic [31:0]  status;

    targets[0] = TABLE_SA_HI;
    targets[1] = TABLE_DP_TRIE;

    for (int n = 0; n < 2; n++) begin
      index = find_unwritten(targets[n]);
      if (index < 0) begin
        fail($sformatf("table %0d has no unwritten word", targets[n]));
        continue;
      end
      word = {32'hC3A5_0F00 | index, 32'h1234_5678 ^ index, 32'h8000_0001 << n, 32'h5A5A_0000 | targets[n]};

      // write pending under full traffic
      start_traffic(TRAFFIC_FULL, -1, -1);
      repeat (2 * LATENCY) @(negedge core_clk);
      write_wdata(word);
      bus_write(ADDR_COMMAND, make_command(OP_TABLE_WRITE, 0, 1'b0, targets[n], index), 1'b0);
      for (int poll = 0; poll < 100; poll++) begin
        read_status(status);
        if (status[BUSY] !== 1'b1) begin
          fail($sformatf("write to table %0d done while both lanes carried a key in every cycle", targets[n]));
          break;
        end
      end

      // completion once slots are free
      traffic_mode = TRAFFIC_LINE;
      wait_idle(1'b0, status);
      check_status(status, 5'b00111, 5'b00000, "after the pending write");
      stop_traffic();
      drain();
      for (int engine = 0; engine < ENGINES; engine++)
        check_readback(targets[n], index, engine, word, 1'b0);
    end
  endtask

  //----------------------------------------------------------------------------
  // core_reset
  //----------------------------------------------------------------------------
  task automatic test_core_reset;
    logic [31:0] status;
    logic [31:0] wdata_before;
    logic [31:0] command_before;
    logic        seen;
    realtime     limit;

    wdata_before   = wdata_shadow[0];
    command_before = last_command;

    start_traffic(TRAFFIC_FULL, -1, -1);
    repeat (3 * LATENCY) @(negedge core_clk);

    // AHB side during the reset
    request_core_reset(0, 40);
    wait (core_in_reset);
    seen = 1'b0;
    while (!seen && $realtime < reset_assert_time + 8 * FABRIC_PERIOD) begin
      read_status(status);
      seen = status[BUSY] === 1'b1 && status[CORE_RESET] === 1'b1;
    end
    if (!seen)
      fail("STATUS does not show busy and core_reset within 8 fabric cycles of a core reset");
    bus_write(ADDR_WDATA0, ~wdata_before, 1'b1);
    bus_write(ADDR_COMMAND, make_command(OP_REG_READ, 1, 1'b0, 0, REG_CONTROL), 1'b1);
    while (core_in_reset) begin
      read_status(status);
      check_status(status, 5'b00011, 5'b00011, "during a core reset");
    end

    // release seen on the AHB side
    limit = reset_release_time + 16 * core_period_ns + 6 * FABRIC_PERIOD;
    do
      read_status(status);
    while ((status[BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0) && $realtime < limit);
    if (status[BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0)
      fail($sformatf("busy or core_reset still 1 %0.1f ns after the core reset release",
                     $realtime - reset_release_time));
    $display("INFO core reset in cycles %0d to %0d, STATUS clear %0.1f ns after the release",
             reset_assert_cycle, reset_release_cycle - 1, $realtime - reset_release_time);
    repeat (3 * LATENCY) @(negedge core_clk);
    stop_traffic();
    drain();

    // registers and tables kept
    check_status(status, 5'b00100, 5'b00000, "after a core reset with no command");
    read_register(ADDR_WDATA0, wdata_before, "WDATA0 after an ERROR write");
    read_register(ADDR_COMMAND, command_before, "COMMAND after an ERROR write");
    check_register(REG_CONTROL, 3, base_commands[register_position[REG_CONTROL]][31:0]);
    check_register(REG_DEFAULT, 6, base_commands[register_position[REG_DEFAULT]][31:0]);
    for (int i = 0; i < 256; i++)
      if (word_position[TABLE_ACTION][i] >= 0) begin
        check_readback(TABLE_ACTION, i, 5, base_commands[word_position[TABLE_ACTION][i]][127:0],
                       base_commands[word_position[TABLE_ACTION][i]][148]);
        break;
      end
  endtask

  //----------------------------------------------------------------------------
  // core_reset_cmd
  //----------------------------------------------------------------------------
  // The core reset follows the COMMAND write after a growing delay, so that it
  // lands before, during and after the write reaches the engines.
  task automatic test_core_reset_cmd;
    int           hits [0:255];
    int           position;
    logic         parity;
    logic         cut_seen;
    logic [31:0]  command;
    logic [31:0]  status;
    logic [127:0] word;
    logic [127:0] held;
    logic [7:0]   new_engines;
    int           reset_delays [0:6];
    int           trie_index;
    logic [127:0] trie_old;
    logic [127:0] trie_new;

    reset_delays = '{0, 3, 6, 9, 12, 15, 18};

    // action word that most keys hit
    for (int i = 0; i < 256; i++)
      hits[i] = 0;
    for (int line = 0; line < key_count; line++)
      if (case_expect[line][43])
        hits[case_expect[line][42:35]]++;
    action_index = 0;
    for (int i = 1; i < 256; i++)
      if (hits[i] > hits[action_index])
        action_index = i;
    position = word_position[TABLE_ACTION][action_index];
    if (hits[action_index] == 0 || position < 0) begin
      fail("no key of the case hits a written action word");
      return;
    end
    $display("INFO action word %0d, hit by %0d keys, is rewritten", action_index, hits[action_index]);

    for (int engine = 0; engine < ENGINES; engine++)
      engine_action[engine] = base_commands[position][127:0];
    action_candidate = base_commands[position][127:0];
    action_either    = 1'b0;
    action_override  = 1'b1;
    cut_seen         = 1'b0;
    start_traffic(TRAFFIC_LINE, -1, -1);
    repeat (2 * LATENCY) @(negedge core_clk);

    for (int attempt = 0; attempt < 7; attempt++) begin
      word    = base_commands[position][127:0] ^ {4{32'h0101_0101 * (attempt + 1)}};
      parity  = ^word;
      command = make_command(OP_TABLE_WRITE, 0, parity, TABLE_ACTION, action_index);

      // either word from here on
      write_wdata(word);
      action_candidate = word;
      action_either    = 1'b1;
      repeat (LATENCY + 5) @(negedge core_clk);

      // write cut by a core reset
      // No command is posted until the reset is over, because it would be cut too.
      bus_write(ADDR_COMMAND, command, 1'b0);
      request_core_reset(reset_delays[attempt], 24);
      wait_core_reset_done();
      wait_idle(1'b0, status);
      cut_expected = status[CUT];
      cut_seen     = cut_seen | status[CUT];

      // copy held by each engine
      new_engines = 8'h00;
      for (int engine = 0; engine < ENGINES; engine++) begin
        read_word(OP_TABLE_READ, TABLE_ACTION, action_index, engine, held, status);
        if (held === word) begin
          new_engines[engine] = 1'b1;
          check_status(status, 5'b11000, {parity, 4'b0000}, "after reading the new action word");
        end else if (held === engine_action[engine])
          check_status(status, 5'b11000, {^held, 4'b0000}, "after reading the old action word");
        else
          fail($sformatf("engine %0d holds action word %032h, neither old %032h nor new %032h",
                         engine, held, engine_action[engine], word));
        engine_action[engine] = held;
      end
      $display("INFO core reset %0d cycles after the write: cut %0b, engines %08b hold the new word",
               reset_delays[attempt], cut_expected, new_engines);
      if (cut_expected !== 1'b1 && new_engines != 8'hFF)
        fail("table write incomplete in some engines with cut = 0");

      // cut cleared only by writing one to it
      if (cut_expected === 1'b1) begin
        bus_write(ADDR_STATUS, 32'h0000_0000, 1'b0);
        read_status(status);
        check_status(status, 5'b00100, 5'b00100, "after writing 0 to STATUS");
        bus_write(ADDR_STATUS, 32'hFFFF_FFFB, 1'b0);
        read_status(status);
        check_status(status, 5'b00111, 5'b00100, "after writing 1 to every STATUS bit but cut");
        bus_write(ADDR_STATUS, 32'h0000_0004, 1'b0);
        read_status(status);
        check_status(status, 5'b00111, 5'b00000, "after writing 1 to cut");
        cut_expected = 1'b0;
      end

      // keys follow each engine's copy
      action_either = 1'b0;
      wait_keys(key_count);
    end
    if (!cut_seen)
      fail("no core reset during a table write set cut");

    // trie write cut part way
    // Under full traffic a trie write waits in every engine, and once slots are
    // free again it lands engine by engine, so an early core reset catches it
    // in some engines only.
    trie_index = find_unwritten(TABLE_SA_HI);
    trie_old   = {4{32'h6666_0000 | trie_index}};
    trie_new   = {4{32'h9999_0000 | trie_index}};
    run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_SA_HI, trie_index), trie_old});
    traffic_mode = TRAFFIC_FULL;
    repeat (2 * LATENCY) @(negedge core_clk);
    write_wdata(trie_new);
    bus_write(ADDR_COMMAND, make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_SA_HI, trie_index), 1'b0);
    repeat (2 * LATENCY) @(negedge core_clk);
    traffic_mode = TRAFFIC_LINE;
    repeat (TRIE_DELAY) @(negedge core_clk);
    request_core_reset(0, 24);
    wait_core_reset_done();
    wait_idle(1'b0, status);
    cut_expected = status[CUT];
    new_engines  = 8'h00;
    for (int engine = 0; engine < ENGINES; engine++) begin
      read_word(OP_TABLE_READ, TABLE_SA_HI, trie_index, engine, held, status);
      if (held === trie_new)
        new_engines[engine] = 1'b1;
      else if (held !== trie_old)
        fail($sformatf("engine %0d holds trie word %032h, neither old %032h nor new %032h",
                       engine, held, trie_old, trie_new));
    end
    $display("INFO core reset %0d cycles after free slots return: cut %0b, engines %08b hold the new trie word",
             TRIE_DELAY, cut_expected, new_engines);
    if (cut_expected !== 1'b1 && new_engines != 8'hFF)
      fail("trie write incomplete in some engines with cut = 0");
    bus_write(ADDR_STATUS, 32'h0000_0004, 1'b0);
    cut_expected = 1'b0;
    run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_SA_HI, trie_index), trie_new});
    for (int engine = 0; engine < ENGINES; engine++)
      check_readback(TABLE_SA_HI, trie_index, engine, trie_new, 1'b0);

    // repeated write
    action_candidate = word;
    action_either    = 1'b1;
    repeat (LATENCY + 5) @(negedge core_clk);
    run_command({command, word});
    for (int engine = 0; engine < ENGINES; engine++)
      engine_action[engine] = word;
    action_either = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++)
      check_readback(TABLE_ACTION, action_index, engine, word, parity);
    wait_keys(key_count);
    stop_traffic();
    drain();
  endtask

  //----------------------------------------------------------------------------
  // fabric_reset
  //----------------------------------------------------------------------------
  task automatic test_fabric_reset;
    logic [31:0]  status;
    logic [31:0]  value;
    logic [31:0]  pattern [0:3];
    logic [31:0]  command_before;
    logic [127:0] read_back;
    logic         response;
    int           index;

    // cut left set by a core reset
    cut_command(make_command(OP_REG_READ, 2, 1'b0, 0, REG_DEFAULT), status);
    cut_expected = status[CUT];

    // known COMMAND, WDATA and RDATA
    start_traffic(TRAFFIC_LINE, -1, -1);
    index = 0;
    while (index < 255 && word_position[TABLE_SA_HI][index] < 0)
      index++;
    read_word(OP_TABLE_READ, TABLE_SA_HI, index, 5, read_back, status);
    command_before = last_command;
    pattern[0] = 32'h0123_4567;
    pattern[1] = 32'h89AB_CDEF;
    pattern[2] = 32'hFEDC_BA98;
    pattern[3] = 32'h7654_3210;
    for (int w = 0; w < 4; w++)
      bus_write(ADDR_WDATA0 + 16'(4 * w), pattern[w], 1'b0);
    repeat (LATENCY) @(negedge core_clk);

    // transfers during the reset are ignored
    bus_idle(1);
    fabric_rst_n = 1'b0;
    bus_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_WDATA0, 3'd2, 32'hDEAD_BEEF, response, value);
    if (response !== 1'b0)
      fail("WDATA0 write during a fabric reset got ERROR");
    bus_transfer(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'h0, response, value);
    if (response !== 1'b0 || value !== 32'h0)
      fail($sformatf("STATUS read during a fabric reset got %s with 0x%08h", response_name(response), value));
    bus_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_COMMAND, 3'd2,
                 make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_DEFAULT), response, value);
    if (response !== 1'b0)
      fail("COMMAND write during a fabric reset got ERROR");
    bus_idle(1);

    // first cycles after the release
    fabric_rst_n = 1'b1;
    read_status(status);
    check_status(status, 5'b00011, 5'b00011, "in the first fabric cycle after a fabric reset");
    bus_write(ADDR_WDATA1, 32'hBAD0_0001, 1'b1);
    cut_expected = 1'b0;
    wait_idle(1'b0, status);
    check_status(status, 5'b00111, 5'b00000, "once busy falls after a fabric reset");

    // contents kept
    for (int w = 0; w < 4; w++)
      read_register(ADDR_WDATA0 + 16'(4 * w), pattern[w], "WDATA after a fabric reset");
    read_register(ADDR_COMMAND, command_before, "COMMAND after a fabric reset");
    for (int w = 0; w < 4; w++)
      read_register(ADDR_RDATA0 + 16'(4 * w), read_back[32 * w +: 32], "RDATA after a fabric reset");

    // next command
    check_readback(TABLE_SA_HI, index, 1, base_commands[word_position[TABLE_SA_HI][index]][127:0], 1'b0);
    repeat (2 * LATENCY) @(negedge core_clk);
    stop_traffic();
    drain();
  endtask

  //----------------------------------------------------------------------------
  // fabric_reset_cmd
  //----------------------------------------------------------------------------
  task automatic check_alike(input int table_number, input int index, input logic [127:0] old_word,
                             input logic [127:0] new_word, output logic [127:0] held);
    logic [127:0] word;
    logic [31:0]  status;
    for (int engine = 0; engine < ENGINES; engine++) begin
      read_word(OP_TABLE_READ, table_number, index, engine, word, status);
      if (engine == 0) begin
        held = word;
        if (word !== old_word && word !== new_word)
          fail($sformatf("table %0d word %0d reads %032h, neither old %032h nor new %032h",
                         table_number, index, word, old_word, new_word));
      end else if (word !== held)
        fail($sformatf("table %0d word %0d: engine %0d holds %032h, engine 0 holds %032h",
                       table_number, index, engine, word, held));
    end
    $display("INFO table %0d word %0d holds the %s word in every engine", table_number, index,
             held === new_word ? "new" : "old");
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    bus_idle(1);
    fabric_rst_n = 1'b0;
    bus_idle(cycles);
    fabric_rst_n = 1'b1;
  endtask

  task automatic expect_pending(input string what, input int polls);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status);
      if (status[BUSY] !== 1'b1) begin
        fail($sformatf("%s done while both lanes carried a key in every cycle", what));
        break;
      end
    end
  endtask

  task automatic test_fabric_reset_cmd;
    int           first;
    int           second;
    logic [127:0] old_first;
    logic [127:0] new_first;
    logic [127:0] old_second;
    logic [127:0] new_second;
    logic [127:0] held_first;
    logic [127:0] held_second;
    logic [127:0] word;
    logic [127:0] flagged;
    logic [31:0]  command_first;
    logic [31:0]  command_second;
    logic [31:0]  command_read;
    logic [31:0]  status;
    logic [127:0] short_word;
    int           spare;
    realtime      release_time;

    first  = find_unwritten(TABLE_SA_LO);
    second = find_unwritten(TABLE_SP_TRIE);
    if (first < 0 || second < 0) begin
      fail("no unwritten trie word for the fabric reset test");
      return;
    end
    old_first      = {4{32'h1111_0000 | first}};
    new_first      = {4{32'h2222_0000 | first}};
    old_second     = {4{32'h3333_0000 | second}};
    new_second     = {4{32'h4444_0000 | second}};
    command_first  = make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_SA_LO, first);
    command_second = make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_SP_TRIE, second);
    run_command({command_first, old_first});
    run_command({command_second, old_second});

    // reset while the write waits for a free cycle
    start_traffic(TRAFFIC_FULL, -1, -1);
    repeat (2 * LATENCY) @(negedge core_clk);
    write_wdata(new_first);
    bus_write(ADDR_COMMAND, command_first, 1'b0);
    for (int poll = 0; poll < 20; poll++) begin
      read_status(status);
      if (status[BUSY] !== 1'b1) begin
        fail("trie write done while both lanes carried a key in every cycle");
        break;
      end
    end
    fabric_reset_pulse(3);
    bus_write(ADDR_COMMAND, make_command(OP_TABLE_READ, 0, 1'b0, TABLE_SP_TRIE, second), 1'b1);
    traffic_mode = TRAFFIC_LINE;
    wait_idle(1'b0, status);
    check_status(status, 5'b00111, 5'b00000, "once busy falls after a fabric reset");
    read_register(ADDR_COMMAND, command_first, "COMMAND after an ERROR write");
    check_alike(TABLE_SA_LO, first, old_first, new_first, held_first);

    // reset right after the command write
    write_wdata(new_second);
    bus_write(ADDR_COMMAND, command_second, 1'b0);
    fabric_reset_pulse(3);
    bus_write(ADDR_WDATA0, 32'h0BAD_0BAD, 1'b1);
    wait_idle(1'b0, status);
    check_status(status, 5'b00111, 5'b00000, "once busy falls after a fabric reset");
    check_alike(TABLE_SP_TRIE, second, old_second, new_second, held_second);
    read_register(ADDR_WDATA0, new_second[31:0], "WDATA0 after an ERROR write");

    // interrupted read leaves RDATA alone
    read_word(OP_TABLE_READ, TABLE_SA_LO, first, 0, word, status);
    bus_write(ADDR_COMMAND, make_command(OP_TABLE_READ, 1, 1'b0, TABLE_SP_TRIE, second), 1'b0);
    fabric_reset_pulse(3);
    read_status(status);
    check_status(status, 5'b00011, 5'b00011, "in the first fabric cycle after a fabric reset");
    wait_idle(1'b0, status);
    for (int w = 0; w < 4; w++)
      read_register(ADDR_RDATA0 + 16'(4 * w), word[32 * w +: 32], "RDATA after an interrupted read");

    // RDATA and read parity bits left by an action word
    spare   = find_unwritten(TABLE_ACTION);
    flagged = {32'hFFFF_0000, 32'h0000_FFFF, 32'h5555_AAAA, 32'h0F0F_F0F0};
    run_command({make_command(OP_TABLE_WRITE, 0, 1'b1, TABLE_ACTION, spare), flagged});
    read_word(OP_TABLE_READ, TABLE_ACTION, spare, 2, word, status);
    check_status(status, 5'b11000, 5'b11000, "after reading an action word with a bad parity bit");

    // taken read that finishes during a fabric reset
    // Full traffic holds the trie read in the core until the reset is asserted,
    // and the line rate then lets it finish while the reset is still held, so
    // the core holds new read data that must not reach RDATA.
    command_read = make_command(OP_TABLE_READ, 6, 1'b0, TABLE_SA_LO, first);
    traffic_mode = TRAFFIC_FULL;
    repeat (2 * LATENCY) @(negedge core_clk);
    bus_write(ADDR_COMMAND, command_read, 1'b0);
    for (int poll = 0; poll < 8; poll++) begin
      read_status(status);
      if (status[BUSY] !== 1'b1) begin
        fail("trie read done while both lanes carried a key in every cycle");
        break;
      end
    end
    bus_idle(1);
    fabric_rst_n = 1'b0;
    traffic_mode = TRAFFIC_LINE;
    bus_idle(24);
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    wait_idle(1'b0, status);
    check_status(status, 5'b11111, 5'b00000, "once busy falls after a fabric reset cut a read");
    $display("INFO busy falls %0.1f ns after the fabric reset that cut a read", $realtime - release_time);
    if ($realtime - release_time > 6 * FABRIC_PERIOD)
      fail($sformatf("busy still 1 %0.1f ns after the fabric reset, so the cut read did not finish inside it",
                     $realtime - release_time));
    for (int w = 0; w < 4; w++)
      read_register(ADDR_RDATA0 + 16'(4 * w), flagged[32 * w +: 32], "RDATA after a read cut by a fabric reset");
    read_register(ADDR_COMMAND, command_read, "COMMAND after a read cut by a fabric reset");
    check_readback(TABLE_SA_LO, first, 6, held_first, 1'b0);

    // next command
    check_readback(TABLE_SP_TRIE, second, 6, held_second, 1'b0);

    // one-cycle reset during a pending trie write
    // A one-cycle reset releases while the synchronized core-reset level still
    // holds its reset value of 1, so a command request that outlived the reset
    // would be cut there and leave cut = 1.
    short_word   = {4{32'h5555_0000 | second}};
    traffic_mode = TRAFFIC_FULL;
    repeat (2 * LATENCY) @(negedge core_clk);
    write_wdata(short_word);
    bus_write(ADDR_COMMAND, command_second, 1'b0);
    expect_pending("trie write", 8);
    fabric_reset_pulse(1);
    read_status(status);
    check_status(status, 5'b00011, 5'b00011, "in the first fabric cycle after a one-cycle fabric reset");
    traffic_mode = TRAFFIC_LINE;
    wait_idle(1'b0, status);
    check_status(status, 5'b11111, 5'b00000, "once busy falls after a one-cycle fabric reset during a write");
    check_alike(TABLE_SP_TRIE, second, held_second, short_word, held_second);

    // one-cycle reset during a pending trie read
    command_read = make_command(OP_TABLE_READ, 3, 1'b0, TABLE_SA_LO, first);
    traffic_mode = TRAFFIC_FULL;
    repeat (2 * LATENCY) @(negedge core_clk);
    bus_write(ADDR_COMMAND, command_read, 1'b0);
    expect_pending("trie read", 8);
    fabric_reset_pulse(1);
    traffic_mode = TRAFFIC_LINE;
    wait_idle(1'b0, status);
    check_status(status, 5'b11111, 5'b00000, "once busy falls after a one-cycle fabric reset during a read");
    for (int w = 0; w < 4; w++)
      read_register(ADDR_RDATA0 + 16'(4 * w), held_second[32 * w +: 32],
                    "RDATA after a read cut by a one-cycle fabric reset");
    read_register(ADDR_COMMAND, command_read, "COMMAND after a read cut by a one-cycle fabric reset");
    check_readback(TABLE_SA_LO, first, 3, held_first, 1'b0);
    stop_traffic();
    drain();
  endtask

  //----------------------------------------------------------------------------
  // idle
  //----------------------------------------------------------------------------
  // Clocks run with both resets released and the tables left unloaded. The
  // FIGURE lines bound the window for idle power, which starts once the
  // core-reset hold has run out and holds no key and no bus transfer.
  task automatic test_idle;
    logic [31:0] status;

    repeat (2 * LATENCY) @(negedge core_clk);
    $display("FIGURE idle_from_ns %0.3f", $realtime);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("FIGURE idle_to_ns %0.3f", $realtime);

    if (keys_accepted != 0)
      fail($sformatf("%0d keys accepted in the idle run", keys_accepted));
    read_status(status);
    check_status(status, 5'b00111, 5'b00000, "after the idle window");
  endtask

  //----------------------------------------------------------------------------
  // parity
  //----------------------------------------------------------------------------
  task automatic test_parity;
    string names [0:3];
    int    errors;

    names[0] = "parity_trie";
    names[1] = "parity_pair";
    names[2] = "parity_final";
    names[3] = "parity_action";

    for (int n = 0; n < 4; n++) begin
      read_patch(names[n]);
      errors = 0;
      for (int line = 0; line < key_count; line++)
        errors += case_expect[line][0];
      if (errors == 0)
        fail($sformatf("case %s has no key with a parity error", names[n]));
      apply_patch();
      start_traffic(n % 2 == 0 ? TRAFFIC_LINE : TRAFFIC_RANDOM, -1, key_count);
      wait_traffic();
      drain();
      check_patch_readback();
      restore_patch();
    end
  endtask

  //----------------------------------------------------------------------------
  // readback
  //----------------------------------------------------------------------------
  task automatic test_readback;
    int           engine;
    int           written [0:255];
    int           count;
    int           index;
    int           position;
    int           spare;
    logic [127:0] word;
    logic [127:0] even_word;
    logic [127:0] odd_word;
    logic [127:0] pattern;
    logic         parity;
    logic [31:0]  value;
    logic [31:0]  control;
    logic [31:0]  default_action;

    control        = base_commands[register_position[REG_CONTROL]][31:0];
    default_action = base_commands[register_position[REG_DEFAULT]][31:0];

    // words of every table from rotating engines
    engine = 0;
    for (int t = 0; t < 16; t++) begin
      count = 0;
      for (int i = 0; i < 256; i++)
        if (word_position[t][i] >= 0) begin
          written[count] = i;
          count++;
        end
      if (count == 0) begin
        spare = find_unwritten(t);
        word  = {32'hA5A5_0000 | t, 32'h0F0F_F0F0, 32'h3C3C_C3C3, 32'h0000_5A00 | t};
        run_command({make_command(OP_TABLE_WRITE, 0, ^word, t, spare), word});
        check_readback(t, spare, engine % ENGINES, word, ^word);
        check_readback(t, spare, (engine + 4) % ENGINES, word, ^word);
        engine++;
        continue;
      end
      for (int pick = 0; pick < 3; pick++) begin
        index    = written[pick * (count - 1) / 2];
        position = word_position[t][index];
        check_readback(t, index, engine % ENGINES, base_commands[position][127:0], base_commands[position][148]);
        engine++;
      end
    end

    // both registers from several engines
    for (engine = 0; engine < ENGINES; engine += 3) begin
      check_register(REG_CONTROL, engine, control);
      check_register(REG_DEFAULT, 7 - engine, default_action);
    end

    // action parity bits, good and bad
    spare = find_unwritten(TABLE_ACTION);
    if (spare < 0)
      fail("action table has no unwritten word");
    else begin
      even_word = {32'h8000_0001, 32'h4000_0002, 32'h0000_0003, 32'hC000_0000};
      odd_word  = {32'h8000_0001, 32'h4000_0002, 32'h0000_0003, 32'hC000_0001};
      run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_ACTION, spare), even_word});
      check_readback(TABLE_ACTION, spare, 2, even_word, 1'b0);
      run_command({make_command(OP_TABLE_WRITE, 0, 1'b1, TABLE_ACTION, spare), odd_word});
      check_readback(TABLE_ACTION, spare, 5, odd_word, 1'b1);
      run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_ACTION, spare), odd_word});
      check_readback(TABLE_ACTION, spare, 7, odd_word, 1'b0);
      check_register(REG_DEFAULT, 1, default_action);
      run_command({make_command(OP_TABLE_WRITE, 0, 1'b1, TABLE_ACTION, spare), even_word});
      check_readback(TABLE_ACTION, spare, 0, even_word, 1'b1);
      index = find_unwritten(TABLE_SA_HI);
      run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_SA_HI, index), even_word});
      check_readback(TABLE_SA_HI, index, 3, even_word, 1'b0);
    end

    // reserved CONTROL bits
    run_command({make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_CONTROL), 96'h0, 32'hFFFF_FFFF});
    check_register(REG_CONTROL, 1, 32'hFFFF_FFFF);
    check_register(REG_CONTROL, 6, 32'hFFFF_FFFF);
    run_command(base_commands[register_position[REG_CONTROL]]);
    check_register(REG_CONTROL, 4, control);

    // upper half of a port-pair word
    spare = find_unwritten(TABLE_PORT_PAIR);
    word  = {32'hFFFF_0000, 32'h0000_FFFF, 32'h9696_6969, 32'h1357_9BDF};
    if (spare >= 0) begin
      run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_PORT_PAIR, spare), word});
      check_readback(TABLE_PORT_PAIR, spare, 4, word, 1'b0);
    end

    // field bits a flop table does not store
    for (int t = TABLE_PROTOCOL; t <= TABLE_PORT; t++) begin
      run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, t, 1), {128{1'b1}}});
      check_readback(t, 1, t % ENGINES, {128{1'b1}}, 1'b0);
      if (word_position[t][1] >= 0)
        run_command(base_commands[word_position[t][1]]);
    end

    // index bits above a table's range
    for (int t = TABLE_PROTOCOL; t <= TABLE_MISC; t++) begin
      index = t == TABLE_PROTOCOL ? 8'hF9 : t == TABLE_MISC ? 8'h3A : 8'hFF;
      case (t)
        TABLE_PROTOCOL: position = word_position[t][index & 7];
        TABLE_MISC:     position = word_position[t][index & 15];
        default:        position = word_position[t][index & 1];
      endcase
      if (position >= 0)
        check_readback(t, index, (t + 2) % ENGINES, base_commands[position][127:0], 1'b0);
    end
    word = {32'h2121_2121, 32'h1212_1212, 32'h3030_0303, 32'h0123_3210};
    run_command({make_command(OP_TABLE_WRITE, 0, 1'b0, TABLE_PORT, 8'h03), word});
    check_readback(TABLE_PORT, 1, 6, word, 1'b0);
    if (word_position[TABLE_PORT][1] >= 0)
      run_command(base_commands[word_position[TABLE_PORT][1]]);

    // every table and register of every engine
    // Each word is read as a random pattern and as its complement, so that a
    // read-back bit stuck at either level shows in whichever engine holds it.
    for (int t = 0; t < 16; t++) begin
      index = t < TABLE_PROTOCOL ? find_unwritten(t) : t % table_words(t);
      if (index < 0) begin
        fail($sformatf("table %0d has no unwritten word", t));
        continue;
      end
      pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
      for (int inverted = 0; inverted < 2; inverted++) begin
        word   = inverted ? ~pattern : pattern;
        parity = ^word ^ inverted[0];
        run_command({make_command(OP_TABLE_WRITE, 0, parity, t, index), word});
        for (engine = 0; engine < ENGINES; engine++)
          check_readback(t, index, engine, word, parity);
      end
      if (word_position[t][index] >= 0)
        run_command(base_commands[word_position[t][index]]);
    end
    value = $urandom();
    for (int inverted = 0; inverted < 2; inverted++) begin
      run_command({make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_CONTROL), 96'h0, value});
      run_command({make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_DEFAULT), 96'h0, ~value});
      for (engine = 0; engine < ENGINES; engine++) begin
        check_register(REG_CONTROL, engine, value);
        check_register(REG_DEFAULT, engine, ~value);
      end
      value = ~value;
    end
    run_command(base_commands[register_position[REG_CONTROL]]);
    run_command(base_commands[register_position[REG_DEFAULT]]);

    // COMMAND holds the last accepted command
    read_register(ADDR_COMMAND, last_command, "COMMAND after a command");
  endtask

  //----------------------------------------------------------------------------
  // rewrite
  //----------------------------------------------------------------------------
  task automatic test_rewrite;
    int           cleared;
    int           position;
    logic [31:0]  command;

    read_patch("rewrite");
    cleared = 0;
    for (int n = 0; n < patch_count; n++) begin
      command = patch_commands[n][159:128];
      if (command[31:30] == OP_TABLE_WRITE)
        position = word_position[command[19:16]][command[7:0]];
      else
        position = register_position[command[0]];
      if (position >= 0 && (base_commands[position][127:0] & ~patch_commands[n][127:0]) != 128'h0)
        cleared++;
    end
    if (cleared == 0)
      fail("case rewrite clears no bit of any word");

    apply_patch();
    start_traffic(TRAFFIC_RANDOM, -1, key_count);
    wait_traffic();
    start_traffic(TRAFFIC_FULL, -1, key_count);
    wait_traffic();
    drain();
    check_patch_readback();
  endtask

  //----------------------------------------------------------------------------
  // r8
  //----------------------------------------------------------------------------
  task automatic test_r8;
    start_traffic(TRAFFIC_LINE, -1, key_count);
    wait_traffic();
    start_traffic(TRAFFIC_RANDOM, -1, key_count);
    wait_traffic();
    drain();
  endtask

  //----------------------------------------------------------------------------
  // dense
  //----------------------------------------------------------------------------
  task automatic test_dense;
    logic [159:0] entry;

    // line rate, then full rate
    start_traffic(TRAFFIC_LINE, -1, key_count);
    wait_traffic();
    start_traffic(TRAFFIC_FULL, -1, key_count);
    wait_traffic();
    drain();

    // split with a zero-width AP label
    // The patch keys are aimed at engine n mod 8 for patch key n, so the count
    // since the core reset must already be a multiple of 8, and no filler key
    // is sent to make it one.
    read_patch("dense_split");
    if (dealt_since_reset % ENGINES != 0)
      fail($sformatf("%0d keys since the core reset before the dense_split keys, not a multiple of %0d",
                     dealt_since_reset, ENGINES));
    apply_patch();
    start_traffic(TRAFFIC_LINE, -1, key_count);
    wait_traffic();
    drain();
    check_patch_readback();

    // complemented misc table
    // Every misc label bit is 1 in one of the two tables, so a label bit stuck
    // at 0 shows in one of them.
    read_patch("dense_misc");
    apply_patch();
    start_traffic(TRAFFIC_LINE, -1, key_count);
    wait_traffic();
    drain();
    check_patch_readback();

    // every action word in every engine
    read_patch("dense_action");
    if (dealt_since_reset % ENGINES != 0)
      fail($sformatf("%0d keys since the core reset before the dense_action keys, not a multiple of %0d",
                     dealt_since_reset, ENGINES));
    apply_patch();
    start_traffic(TRAFFIC_LINE, -1, key_count);
    wait_traffic();
    drain();

    // action writes replayed backwards, inverted
    // Inverting all 128 bits keeps the parity of the data, so every key now
    // meets a parity error, and a parity flop that did not take its own
    // word's new bit shows as a key without one.
    for (int n = patch_count - 1; n >= 0; n--) begin
      entry = patch_commands[n];
      if (entry[159:158] != OP_TABLE_WRITE || entry[147:144] != TABLE_ACTION)
        continue;
      entry[148]   = ~entry[148];
      entry[127:0] = ~entry[127:0];
      run_command(entry);
      model_word[entry[135:128]]   = entry[127:0];
      model_parity[entry[135:128]] = entry[148];
    end
    model_default = base_commands[register_position[REG_DEFAULT]][31:0];
    action_model  = 1'b1;
    start_traffic(TRAFFIC_LINE, -1, key_count);
    wait_traffic();
    drain();
  endtask

  //----------------------------------------------------------------------------
  // ahb
  //----------------------------------------------------------------------------
  task automatic test_ahb;
    logic [31:0]  status;
    logic [31:0]  value;
    logic [31:0]  first_command;
    logic         response;
    logic [15:0]  unmapped [0:13];
    logic [15:0]  misaligned [0:4];

    // zero-wait reads of every mapped register
    bus_read(ADDR_STATUS, value, 1'b0);
    bus_read(ADDR_COMMAND, value, 1'b0);
    for (int w = 0; w < 8; w++)
      bus_read(ADDR_WDATA0 + 16'(4 * w), value, 1'b0);

    // WDATA read and write
    for (int w = 0; w < 4; w++)
      bus_write(ADDR_WDATA0 + 16'(4 * w), 32'h1000_0001 << w, 1'b0);
    for (int w = 0; w < 4; w++)
      read_register(ADDR_WDATA0 + 16'(4 * w), 32'h1000_0001 << w, "WDATA");
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    read_status(status);
    check_status(status, 5'b00111, 5'b00000, "after writing ones to STATUS");

    // register commands
    run_command({make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_CONTROL), 96'h0, 32'h0000_0345});
    run_command({make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_DEFAULT), 96'h0, 32'h8123_4567});
    check_register(REG_CONTROL, 4, 32'h0000_0345);
    check_register(REG_DEFAULT, 7, 32'h8123_4567);

    // back-to-back COMMAND writes and writes while busy
    write_wdata({96'h0, 32'h0000_0156});
    first_command = make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_CONTROL);
    bus_write(ADDR_COMMAND, first_command, 1'b0);
    bus_write(ADDR_COMMAND, make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_DEFAULT), 1'b1);
    bus_write(ADDR_WDATA0, 32'h0BAD_0BAD, 1'b1);
    wait_idle(1'b0, status);
    read_register(ADDR_COMMAND, first_command, "COMMAND after an ERROR write");
    read_register(ADDR_WDATA0, 32'h0000_0156, "WDATA0 after an ERROR write");
    check_register(REG_CONTROL, 2, 32'h0000_0156);
    check_register(REG_DEFAULT, 3, 32'h8123_4567);

    // transfer size other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_WDATA0, size, 32'hFFFF_FFFF, response, value);
      if (response !== 1'b1)
        fail($sformatf("write with HSIZE %0d got OKAY", size));
      bus_transfer(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, size, 32'h0, response, value);
      if (response !== 1'b1)
        fail($sformatf("read with HSIZE %0d got OKAY", size));
    end
    read_register(ADDR_WDATA0, 32'h0000_0156, "WDATA0 after writes of a wrong size");

    // misaligned addresses
    misaligned[0] = 16'h0011;
    misaligned[1] = 16'h0012;
    misaligned[2] = 16'h0013;
    misaligned[3] = 16'h0005;
    misaligned[4] = 16'h0001;
    for (int n = 0; n < 5; n++) begin
      bus_write(misaligned[n], 32'hFFFF_FFFF, 1'b1);
      bus_read(misaligned[n], value, 1'b1);
    end
    read_register(ADDR_WDATA0, 32'h0000_0156, "WDATA0 after misaligned writes");

    // unmapped offsets
    unmapped[0]  = 16'h0008;
    unmapped[1]  = 16'h000C;
    unmapped[2]  = 16'h0030;
    unmapped[3]  = 16'h0034;
    unmapped[4]  = 16'h0038;
    unmapped[5]  = 16'h003C;
    unmapped[6]  = 16'h0040;
    unmapped[7]  = 16'h0080;
    unmapped[8]  = 16'h0100;
    unmapped[9]  = 16'h1010;
    unmapped[10] = 16'h4004;
    unmapped[11] = 16'h8000;
    unmapped[12] = 16'hFFFC;
    unmapped[13] = 16'h0410;
    for (int n = 0; n < 14; n++) begin
      bus_write(unmapped[n], 32'hFFFF_FFFF, 1'b1);
      bus_read(unmapped[n], value, 1'b1);
    end
    read_register(ADDR_WDATA0, 32'h0000_0156, "WDATA0 after writes to unmapped offsets");
    read_register(ADDR_COMMAND, last_command, "COMMAND after writes to unmapped offsets");
    read_status(status);
    check_status(status, 5'b00111, 5'b00000, "after writes to unmapped offsets");

    // RDATA is read-only
    for (int w = 0; w < 4; w++)
      bus_write(ADDR_RDATA0 + 16'(4 * w), 32'hFFFF_FFFF, 1'b1);
    read_register(ADDR_RDATA0, 32'h8123_4567, "RDATA0 after writes to RDATA");
    for (int w = 1; w < 4; w++)
      read_register(ADDR_RDATA0 + 16'(4 * w), 32'h0, "RDATA after writes to RDATA");

    // IDLE, BUSY and deselected transfers change nothing
    bus_transfer(1'b1, HTRANS_IDLE, 1'b1, ADDR_COMMAND, 3'd2, first_command, response, value);
    if (response !== 1'b0)
      fail("IDLE transfer got ERROR");
    read_status(status);
    check_status(status, 5'b00001, 5'b00000, "after an IDLE write to COMMAND");
    bus_transfer(1'b1, HTRANS_BUSY, 1'b1, ADDR_COMMAND, 3'd2, first_command, response, value);
    if (response !== 1'b0)
      fail("BUSY transfer got ERROR");
    read_status(status);
    check_status(status, 5'b00001, 5'b00000, "after a BUSY write to COMMAND");
    bus_transfer(1'b1, HTRANS_IDLE, 1'b1, ADDR_WDATA1, 3'd2, 32'hFFFF_FFFF, response, value);
    bus_transfer(1'b1, HTRANS_BUSY, 1'b1, ADDR_WDATA2, 3'd2, 32'hFFFF_FFFF, response, value);
    bus_transfer(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_WDATA3, 3'd2, 32'hFFFF_FFFF, response, value);
    read_register(ADDR_COMMAND, last_command, "COMMAND after IDLE and BUSY writes");
    for (int w = 1; w < 4; w++)
      read_register(ADDR_WDATA0 + 16'(4 * w), wdata_shadow[w], "WDATA after IDLE, BUSY and deselected writes");

    // address phase stretched by another slave's wait state
    bus_idle(1);
    hready_hold = 1'b1;
    ahb_hsel    = 1'b1;
    ahb_htrans  = HTRANS_NONSEQ;
    ahb_hwrite  = 1'b1;
    ahb_haddr   = ADDR_WDATA2;
    ahb_hsize   = 3'd2;
    ahb_hwdata  = 32'hDEAD_DEAD;
    bus_idle(2);
    hready_hold = 1'b0;
    bus_write(ADDR_WDATA2, 32'h2468_ACE0, 1'b0);
    read_register(ADDR_WDATA2, 32'h2468_ACE0, "WDATA2 after a write held by HREADY");

    // cut and its write-one-to-clear
    cut_command(make_command(OP_REG_READ, 0, 1'b0, 0, REG_CONTROL), status);
    bus_write(ADDR_STATUS, 32'h0000_0000, 1'b0);
    read_status(status);
    check_status(status, 5'b00100, 5'b00100, "after writing 0 to STATUS");
    bus_write(ADDR_STATUS, 32'hFFFF_FFFB, 1'b0);
    read_status(status);
    check_status(status, 5'b00100, 5'b00100, "after writing 1 to every STATUS bit but cut");
    bus_write(ADDR_STATUS, 32'h0000_0004, 1'b0);
    read_status(status);
    check_status(status, 5'b00111, 5'b00000, "after writing 1 to cut");
    check_register(REG_CONTROL, 5, 32'h0000_0156);
  endtask

  //----------------------------------------------------------------------------
  // Run control
  //----------------------------------------------------------------------------
  initial begin
    string       test_name;
    string       case_name;
    logic [31:0] status;

    // bench state
    error_count         = 0;
    run_finished        = 1'b0;
    core_cycle          = 0;
    base_count          = 0;
    patch_count         = 0;
    key_count           = 0;
    base_name           = "";
    last_command        = 32'h0;
    cut_expected        = 1'b0;
    bus_edge_time       = -1.0;
    request_pending     = 1'b0;
    request_kind        = BUS_TRANSFER;
    request_select      = 1'b0;
    request_trans       = HTRANS_IDLE;
    request_write       = 1'b0;
    request_address     = 16'h0;
    request_size        = 3'd2;
    request_data        = 32'h0;
    request_word        = 128'h0;
    request_expect      = EXPECT_ANY;
    reply_response      = 1'b0;
    reply_data          = 32'h0;
    reply_word          = 128'h0;
    traffic_mode        = TRAFFIC_OFF;
    traffic_cycles_left = -1;
    traffic_keys_left   = -1;
    traffic_slot        = 0;
    next_line           = 0;
    burst_keys          = 0;
    burst_cycles        = 0;
    keys_accepted       = 0;
    dealt_since_reset   = 0;
    accept_from         = NEVER;
    core_reset_request  = 1'b0;
    core_reset_delay    = 0;
    core_reset_hold     = 0;
    reset_state         = RESET_HELD;
    reset_countdown     = 8;
    core_in_reset       = 1'b1;
    reset_assert_cycle  = 0;
    reset_release_cycle = 0;
    reset_assert_time   = 0.0;
    reset_release_time  = 0.0;
    action_override     = 1'b0;
    action_index        = 8'h00;
    action_either       = 1'b0;
    action_candidate    = 128'h0;
    action_model        = 1'b0;
    model_default       = 32'h0;
    monitor_enable      = 1'b0;
    results_checked     = 0;
    latency_max         = 0;
    for (int w = 0; w < 4; w++) begin
      wdata_shadow[w] = 32'h0;
      wdata_known[w]  = 1'b0;
    end
    for (int engine = 0; engine < ENGINES; engine++)
      engine_action[engine] = 128'h0;
    for (int lane = 0; lane < 2; lane++) begin
      queue_head[lane]  = 0;
      queue_count[lane] = 0;
    end

    // ports, both resets asserted
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    key0_valid   = 1'b0;
    key0_data    = 128'h0;
    key1_valid   = 1'b0;
    key1_data    = 128'h0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = 16'h0;
    ahb_htrans   = HTRANS_IDLE;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = 32'h0;
    hready_hold  = 1'b0;

    fork
      serve_bus();
      forever begin
        @(posedge core_clk);
        core_cycle++;
      end
      forever begin
        @(negedge core_clk);
        drive_core_cycle();
      end
      forever begin
        @(negedge core_clk);
        if (monitor_enable) begin
          check_lane(0, result0_valid, result0_data);
          check_lane(1, result1_valid, result1_data);
        end
      end
      begin
        wait (error_count >= MAX_ERRORS);
        finish_run();
      end
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end

    // resets released
    bus_idle(4);
    fabric_rst_n = 1'b1;
    $display("INFO test %s, core_clk period %0.3f ns", test_name, core_period_ns);
    wait (!core_in_reset);
    wait_idle(1'b0, status);
    check_status(status, 5'b00111, 5'b00000, "after both resets");

    // rule set
    if (test_name == "workload")
      case_name = "base";
    else if (test_name == "r8")
      case_name = "r8";
    else if (test_name == "dense")
      case_name = "dense";
    else if (test_name == "parity" || test_name == "rewrite" || test_name == "ahb" || test_name == "idle")
      case_name = "";
    else
      case_name = "small";
    if (case_name != "") begin
      read_case(case_name);
      load_base();
    end

    if (test_name == "workload")
      test_workload();
    else if (test_name == "fullrate")
      test_fullrate();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "fabric_reset")
      test_fabric_reset();
    else if (test_name == "core_reset_cmd")
      test_core_reset_cmd();
    else if (test_name == "fabric_reset_cmd")
      test_fabric_reset_cmd();
    else if (test_name == "parity")
      test_parity();
    else if (test_name == "readback")
      test_readback();
    else if (test_name == "rewrite")
      test_rewrite();
    else if (test_name == "r8")
      test_r8();
    else if (test_name == "dense")
      test_dense();
    else if (test_name == "ahb")
      test_ahb();
    else if (test_name == "idle")
      test_idle();
    else
      fail($sformatf("unknown test %s", test_name));

    finish_run();
  end

endmodule
