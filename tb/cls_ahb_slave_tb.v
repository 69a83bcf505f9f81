//------------------------------------------------------------------------------
// cls_ahb_slave_tb.v  Core-reset entry seen by the AHB-Lite slave alone
//------------------------------------------------------------------------------
// The core raises its reset level and drops its idle level on one core edge,
// and the slave brings the two across in synchronizers of their own, which
// may resolve that edge in different fabric cycles. The bench presents the
// idle level's change one fabric cycle after the reset level's, as a
// late-resolving synchronizer does, and moves that pair of changes across a
// STATUS read followed at once by a COMMAND write (a table read), one fabric
// cycle at a time. Interface Specification, sections 4.2, 6.3 and 7.1: STATUS
// never shows core_reset = 1 with busy = 0, and a COMMAND write gets ERROR
// and raises no request whenever the STATUS read in the cycle of its address
// phase shows the core in reset. The same sweep is run with both levels
// changing in one fabric cycle, as a zero-delay simulation of the top sees
// them. Prints SLAVE PASS or SLAVE FAIL.
`timescale 1ns / 1ps

module cls_ahb_slave_tb;

  localparam real PERIOD = 2.5;
  localparam integer OFFSETS = 9;

  reg          fabric_clk = 1'b0;
  reg          fabric_rst_n = 1'b0;
  reg          ahb_hsel = 1'b0;
  reg  [15:0]  ahb_haddr = 16'h0000;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'b010;
  reg  [31:0]  ahb_hwdata = 32'h0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         command_request;
  wire [1:0]   command_op;
  wire [2:0]   command_engine;
  wire         command_parity;
  wire [3:0]   command_table;
  wire [7:0]   command_index;
  wire [127:0] write_data;
  reg          core_ack = 1'b0;
  reg          core_idle = 1'b1;
  reg          core_reset_level = 1'b0;

  integer errors = 0;
  integer reset_seen = 0;
  integer okay_seen = 0;
  integer offset;
  integer lag;
  reg [31:0] status_word;
  reg        write_error;

  always #(PERIOD / 2.0) fabric_clk = ~fabric_clk;

  cls_ahb_slave dut (
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .scan_en               (1'b0),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hreadyout),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .command_request       (command_request),
    .command_op            (command_op),
    .command_engine        (command_engine),
    .command_parity        (command_parity),
    .command_table         (command_table),
    .command_index         (command_index),
    .write_data            (write_data),
    .core_ack              (core_ack),
    .core_idle             (core_idle),
    .core_reset_level      (core_reset_level),
    .core_read_data        (128'd0),
    .core_read_parity      (1'b0),
    .core_read_parity_error(1'b0)
  );

  // Inputs change 0.2 ns after a rising edge, outputs are read on one.
  task step;
    begin
      @(posedge fabric_clk);
      #0.2;
    end
  endtask

  // Core levels: the reset level rises after `offset` cycles, the idle level
  // falls `lag` cycles later.
  task core_entry(input integer wait_cycles, input integer idle_lag);
    integer i;
    begin
      for (i = 0; i < wait_cycles; i = i + 1)
        step;
      core_reset_level = 1'b1;
      for (i = 0; i < idle_lag; i = i + 1)
        step;
      core_idle = 1'b0;
    end
  endtask

  // STATUS read with a COMMAND write (table read of engine 0) right behind it
  task status_then_command;
    begin
      repeat (4) step;
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_haddr  = 16'h0000;
      step;
      // Address phase of the write, data phase of the read
      ahb_hwrite = 1'b1;
      ahb_haddr  = 16'h0004;
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        $display("SLAVE FAIL: STATUS read did not complete with OKAY (offset %0d, lag %0d)", offset, lag);
        errors = errors + 1;
      end
      status_word = ahb_hrdata;
      #0.2;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = 32'h4000_0003;
      @(posedge fabric_clk);
      write_error = ahb_hresp;
      if (ahb_hresp && ahb_hreadyout) begin
        $display("SLAVE FAIL: ERROR response without its first wait cycle (offset %0d, lag %0d)", offset, lag);
        errors = errors + 1;
      end
      #0.2;
      repeat (3) step;
    end
  endtask

  task one_run(input integer run_offset, input integer run_lag);
    begin
      offset = run_offset;
      lag    = run_lag;
      // Fabric reset with the core idle and out of reset, then four cycles for
      // the synchronizers
      fabric_rst_n     = 1'b0;
      core_idle        = 1'b1;
      core_reset_level = 1'b0;
      repeat (2) step;
      fabric_rst_n = 1'b1;
      repeat (4) step;
      if (ahb_hreadyout !== 1'b1 || command_request !== 1'b0) begin
        $display("SLAVE FAIL: slave not ready after fabric reset (offset %0d)", offset);
        errors = errors + 1;
      end
      fork
        core_entry(run_offset, run_lag);
        status_then_command;
      join
      if (status_word[1] && !status_word[0]) begin
        $display("SLAVE FAIL: STATUS 0x%08h shows core_reset = 1 with busy = 0 (offset %0d, lag %0d)",
                 status_word, offset, lag);
        errors = errors + 1;
      end
      if (status_word[1] && !write_error) begin
        $display("SLAVE FAIL: COMMAND write got OKAY in the cycle of a STATUS read 0x%08h (offset %0d, lag %0d)",
                 status_word, offset, lag);
        errors = errors + 1;
      end
      if (write_error && command_request) begin
        $display("SLAVE FAIL: COMMAND write got ERROR and raised the request (offset %0d, lag %0d)", offset, lag);
        errors = errors + 1;
      end
      if (status_word[1])
        reset_seen = reset_seen + 1;
      if (!status_word[1] && !status_word[0] && !write_error)
        okay_seen = okay_seen + 1;
    end
  endtask

  integer k;
  initial begin
    for (k = 0; k < OFFSETS; k = k + 1)
      one_run(k, 1);
    for (k = 0; k < OFFSETS; k = k + 1)
      one_run(k, 0);
    // The sweep must reach both sides: reads before the reset level arrives
    // with the write accepted, and reads that show the core in reset, the
    // first of them in the cycle in which only the reset level has arrived.
    if (reset_seen == 0 || okay_seen == 0) begin
      $display("SLAVE FAIL: sweep did not cross the core-reset entry (%0d in reset, %0d accepted)",
               reset_seen, okay_seen);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("SLAVE PASS: %0d runs, %0d STATUS reads in core reset, %0d commands accepted before it",
               2 * OFFSETS, reset_seen, okay_seen);
    else
      $display("SLAVE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
