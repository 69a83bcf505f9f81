//------------------------------------------------------------------------------
// cls_engine_tb.sv  Load beats in any order on cls_engine
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module cls_engine_tb;

  //----------------------------------------------------------------------------
  // Constants
  //----------------------------------------------------------------------------
  localparam int  RESET_CYCLES = 8;
  localparam int  DONE_LIMIT   = 40;
  localparam int  FETCH_DELAY  = 4;
  localparam real WATCHDOG_NS  = 20000.0;

  localparam logic [1:0] OP_TABLE_WRITE = 2'd0;
  localparam logic [1:0] OP_TABLE_READ  = 2'd1;

  // sa_hi, sp_trie and final0, one table of each write-data tier
  localparam int TABLES = 3;
  localparam logic [3:0] TABLE_LIST [TABLES] = '{4'd0, 4'd4, 4'd8};

  // The last order is the table sequencer's, and the others load slice 3
  // before some other slice
  localparam int ORDERS = 4;
  localparam logic [1:0] ORDER_LIST [ORDERS][4] = '{
    '{2'd3, 2'd2, 2'd1, 2'd0},
    '{2'd1, 2'd3, 2'd0, 2'd2},
    '{2'd3, 2'd0, 2'd1, 2'd2},
    '{2'd0, 2'd1, 2'd2, 2'd3}
  };

  //----------------------------------------------------------------------------
  // Design under test
  //----------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         cfg_load;
  logic         cfg_start;
  logic [2:0]   cfg_word;
  logic [1:0]   cfg_op;
  logic [3:0]   cfg_table;
  logic [7:0]   cfg_index;
  logic         cfg_parity;
  logic [31:0]  cfg_wdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         result_valid;
  logic         result_lane;
  logic [49:0]  result_data;
  logic [3:0]   scan_out;

  cls_engine dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .key_lane0   (128'd0),
    .key_lane1   (128'd0),
    .key_take    (1'b0),
    .key_lane    (1'b0),
    .result_valid(result_valid),
    .result_lane (result_lane),
    .result_data (result_data),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata)
  );

  //----------------------------------------------------------------------------
  // Clock
  //----------------------------------------------------------------------------
  real core_period_ns;

  initial begin
    core_period_ns = 0.8;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  //----------------------------------------------------------------------------
  // Reporting
  //----------------------------------------------------------------------------
  int error_count = 0;
  int words_checked = 0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.2f ns: %s", $realtime, message);
  endtask

  task automatic finish_run;
    $display("INFO %0d words read back", words_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL, %0d errors", error_count);
    $finish;
  endtask

  //----------------------------------------------------------------------------
  // Command beats
  //----------------------------------------------------------------------------
  task automatic idle_beat;
    cfg_load  = 1'b0;
    cfg_start = 1'b0;
  endtask

  task automatic load_beat(input logic [1:0] word, input logic [31:0] data);
    @(negedge core_clk);
    cfg_load  = 1'b1;
    cfg_start = 1'b0;
    cfg_word  = {1'b0, word};
    cfg_wdata = data;
  endtask

  task automatic start_beat(input logic [1:0] op, input logic [3:0] table_number, input logic [7:0] index);
    @(negedge core_clk);
    cfg_load   = 1'b0;
    cfg_start  = 1'b1;
    cfg_op     = op;
    cfg_table  = table_number;
    cfg_index  = index;
    cfg_parity = 1'b0;
    @(negedge core_clk);
    idle_beat();
  endtask

  task automatic wait_done(input string what);
    int cycles = 0;
    while (cfg_done !== 1'b1 && cycles < DONE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cfg_done !== 1'b1)
      fail($sformatf("no cfg_done within %0d cycles of the %s", DONE_LIMIT, what));
    @(negedge core_clk);
  endtask

  //----------------------------------------------------------------------------
  // Write and read back
  //----------------------------------------------------------------------------
  task automatic write_word(input logic [3:0] table_number, input logic [7:0] index,
                            input logic [1:0] order [4], input logic [127:0] data);
    foreach (order[beat])
      load_beat(order[beat], data[32 * order[beat] +: 32]);
    start_beat(OP_TABLE_WRITE, table_number, index);
    wait_done($sformatf("write of table %0d index %0d", table_number, index));
  endtask

  task automatic check_word(input logic [3:0] table_number, input logic [7:0] index,
                            input logic [127:0] expected, input string order_text);
    start_beat(OP_TABLE_READ, table_number, index);
    wait_done($sformatf("read of table %0d index %0d", table_number, index));

    for (int word = 0; word < 4; word++) begin
      cfg_word = 3'(word);
      repeat (FETCH_DELAY) @(negedge core_clk);
      words_checked++;
      if (cfg_rdata !== expected[32 * word +: 32])
        fail($sformatf("table %0d index %0d word %0d after load order %s: read %08h, written %08h",
                       table_number, index, word, order_text, cfg_rdata, expected[32 * word +: 32]));
    end
  endtask

  //----------------------------------------------------------------------------
  // Test sequence
  //----------------------------------------------------------------------------
  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    // reset
    core_rst_n = 1'b0;
    cfg_load   = 1'b0;
    cfg_start  = 1'b0;
    cfg_word   = 3'd0;
    cfg_op     = OP_TABLE_READ;
    cfg_table  = 4'd0;
    cfg_index  = 8'd0;
    cfg_parity = 1'b0;
    cfg_wdata  = 32'd0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);

    // Every table is written once for each order, each time at its own index
    // and with its own data, and read back before the next write.
    for (int table_slot = 0; table_slot < TABLES; table_slot++) begin
      for (int order_slot = 0; order_slot < ORDERS; order_slot++) begin
        logic [7:0]   index;
        logic [127:0] data;
        string        order_text;

        index      = 8'(16 * table_slot + order_slot + 1);
        data       = {$urandom, $urandom, $urandom, $urandom};
        order_text = $sformatf("%0d%0d%0d%0d", ORDER_LIST[order_slot][0], ORDER_LIST[order_slot][1],
                               ORDER_LIST[order_slot][2], ORDER_LIST[order_slot][3]);
        write_word(TABLE_LIST[table_slot], index, ORDER_LIST[order_slot], data);
        check_word(TABLE_LIST[table_slot], index, data, order_text);
      end
    end

    finish_run();
  end

endmodule
