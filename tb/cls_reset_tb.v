//------------------------------------------------------------------------------
// cls_reset_tb.v  Four-state reset check of cls_top outputs
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module cls_reset_tb;

  //----------------------------------------------------------------------------
  // Constants
  //----------------------------------------------------------------------------
  localparam real CORE_PERIOD   = 0.8;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE  = 0.37;
  localparam int  CORE_HOLD     = 40;
  localparam int  FABRIC_HOLD   = 8;
  localparam int  RESET_DEPTH   = 3;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  MAX_ERRORS    = 10;
  localparam real WATCHDOG_NS   = 5000.0;

  localparam [15:0] ADDR_STATUS   = 16'h0000;
  localparam [1:0]  HTRANS_IDLE   = 2'b00;
  localparam [1:0]  HTRANS_NONSEQ = 2'b10;

  //----------------------------------------------------------------------------
  // Design under test
  //----------------------------------------------------------------------------
  reg          core_clk   = 1'b0;
  reg          fabric_clk = 1'b0;
  reg          core_rst_n;
  reg          fabric_rst_n;
  reg          key0_valid;
  reg  [127:0] key0_data;
  reg          key1_valid;
  reg  [127:0] key1_data;
  reg          ahb_hsel;
  reg  [15:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [31:0]  ahb_hwdata;
  reg          scan_en;
  reg  [33:0]  scan_in;
  wire         result0_valid;
  wire [49:0]  result0_data;
  wire         result1_valid;
  wire [49:0]  result1_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [33:0]  scan_out;

  cls_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .key0_valid   (key0_valid),
    .key0_data    (key0_data),
    .key1_valid   (key1_valid),
    .key1_data    (key1_data),
    .result0_valid(result0_valid),
    .result0_data (result0_data),
    .result1_valid(result1_valid),
    .result1_data (result1_data),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  //----------------------------------------------------------------------------
  // Reporting
  //----------------------------------------------------------------------------
  integer error_count   = 0;
  integer core_cycle    = 0;
  integer fabric_cycle  = 0;
  integer reads_checked = 0;

  task finish_run;
    begin
      if (error_count == 0) begin
        $display("RESET PASS, %0d core and %0d fabric cycles, %0d read data phases",
                 core_cycle, fabric_cycle, reads_checked);
        $finish;
      end else begin
        $display("RESET FAIL, %0d errors", error_count);
        $fatal(1);
      end
    end
  endtask

  task fail(input string port, input [31:0] value, input string window);
    begin
      error_count = error_count + 1;
      $display("RESET FAIL at %0.2f ns, core cycle %0d, fabric cycle %0d: %s is %0b%s",
               $realtime, core_cycle, fabric_cycle, port, value, window);
      if (error_count >= MAX_ERRORS)
        finish_run();
    end
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    $display("RESET FAIL at %0.2f ns: watchdog expired", $realtime);
    $fatal(1);
  end

  //----------------------------------------------------------------------------
  // Core domain
  //----------------------------------------------------------------------------
  // Key data with no valid key is left open by the interface, so it is driven
  // to X to let any leak into the control outputs show.
  initial begin
    core_rst_n   = 1'b0;
    key0_valid   = 1'b0;
    key1_valid   = 1'b0;
    key0_data    = {128{1'bx}};
    key1_data    = {128{1'bx}};
    scan_en      = 1'b0;
    scan_in      = {34{1'bx}};
    wait (core_cycle == CORE_HOLD);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  // Cycle 0 is the first with core_rst_n low, so the result valids are
  // defined from cycle RESET_DEPTH + 1 on.
  always @(negedge core_clk)
    if (core_cycle >= RESET_DEPTH + 1) begin
      if (^result0_valid === 1'bx) fail("result0_valid", result0_valid, "");
      if (^result1_valid === 1'bx) fail("result1_valid", result1_valid, "");
    end

  //----------------------------------------------------------------------------
  // Fabric domain
  //----------------------------------------------------------------------------
  // STATUS reads are issued throughout the fabric reset, and their data phases
  // must give OKAY with read data 0.
  reg data_phase;
  reg in_reset_phase;

  task bus_idle;
    begin
      ahb_hsel   = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr  = {16{1'bx}};
      ahb_hwrite = 1'bx;
      ahb_hsize  = 3'bxxx;
    end
  endtask

  task bus_read(input [15:0] address);
    begin
      ahb_hsel   = 1'b1;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_haddr  = address;
      ahb_hwrite = 1'b0;
      ahb_hsize  = 3'd2;
    end
  endtask

  initial begin
    fabric_rst_n   = 1'b0;
    ahb_hwdata     = {32{1'bx}};
    data_phase     = 1'b0;
    in_reset_phase = 1'b0;
    bus_read(ADDR_STATUS);
    repeat (FABRIC_HOLD) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    bus_idle;

    wait (core_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(negedge fabric_clk);

    bus_read(ADDR_STATUS);
    @(negedge fabric_clk);
    bus_idle;
    @(negedge fabric_clk);
    finish_run();
  end

  // Data phase of the previous cycle's transfer
  always @(posedge fabric_clk) begin
    data_phase     <= ahb_hsel && ahb_htrans == HTRANS_NONSEQ;
    in_reset_phase <= !fabric_rst_n;
  end

  always @(negedge fabric_clk)
    if (fabric_cycle >= 1) begin
      if (^ahb_hreadyout === 1'bx) fail("ahb_hreadyout", ahb_hreadyout, "");
      if (^ahb_hresp === 1'bx)     fail("ahb_hresp", ahb_hresp, "");
      if (data_phase) begin
        reads_checked = reads_checked + 1;
        if (^ahb_hrdata === 1'bx)
          fail("ahb_hrdata", ahb_hrdata,
               in_reset_phase ? " in a read during fabric reset" : " in a STATUS read");
      end
    end

endmodule
