//------------------------------------------------------------------------------
// cls_scan_tb.v  Scan shift test of a cls_top or cls_engine netlist
//------------------------------------------------------------------------------
`timescale 1ns/1ps

`ifdef SCAN_TOP
  `define SCAN_WIDTH 34
`else
  `define SCAN_WIDTH 4
`endif

module cls_scan_tb;

  //----------------------------------------------------------------------------
  // Constants
  //----------------------------------------------------------------------------
  localparam integer WIDTH      = `SCAN_WIDTH;
  localparam integer MAX_LENGTH = 4096;
  localparam integer PATTERN    = 200;
  localparam real    PERIOD     = 10.0;

  //----------------------------------------------------------------------------
  // Design under test
  //----------------------------------------------------------------------------
  // Functional inputs are left open, so in a four-state simulator any path
  // from them into a chain shows as X at the scan outputs.
  reg              clock = 1'b0;
  reg              scan_en;
  reg  [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;

`ifdef SCAN_TOP
  cls_top dut (
    .core_clk  (clock),
    .fabric_clk(clock),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cls_engine dut (
    .core_clk(clock),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2.0) clock = ~clock;

  //----------------------------------------------------------------------------
  // Chain table
  //----------------------------------------------------------------------------
  // One line per chain: scan_in bit, scan_out bit, flops, output polarity
  integer chain_in       [0:WIDTH-1];
  integer chain_out      [0:WIDTH-1];
  integer chain_length   [0:WIDTH-1];
  integer chain_polarity [0:WIDTH-1];
  integer chain_checked  [0:WIDTH-1];
  integer chain_errors   [0:WIDTH-1];
  integer chains;
  integer longest;

  task read_table;
    reg [1023:0] path;
    integer      handle;
    integer      fields;
    begin
      if (!$value$plusargs("chains=%s", path)) begin
        $display("SCAN FAIL: no +chains=FILE given");
        $fatal(1);
      end
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("SCAN FAIL: cannot open %0s", path);
        $fatal(1);
      end
      chains  = 0;
      longest = 0;
      fields  = 4;
      while (fields == 4 && chains < WIDTH) begin
        fields = $fscanf(handle, "%d %d %d %d\n", chain_in[chains], chain_out[chains],
                         chain_length[chains], chain_polarity[chains]);
        if (fields == 4) begin
          if (chain_length[chains] < 1 || chain_length[chains] > MAX_LENGTH) begin
            $display("SCAN FAIL: chain %0d has length %0d", chains, chain_length[chains]);
            $fatal(1);
          end
          if (chain_length[chains] > longest)
            longest = chain_length[chains];
          chain_checked[chains] = 0;
          chain_errors[chains]  = 0;
          chains = chains + 1;
        end
      end
      $fclose(handle);
      if (chains == 0) begin
        $display("SCAN FAIL: empty chain table %0s", path);
        $fatal(1);
      end
    end
  endtask

  //----------------------------------------------------------------------------
  // Shift
  //----------------------------------------------------------------------------
  // Bit k of a chain's history enters before clock edge k, and after edge k
  // the chain of n flops shows bit k - n + 1 at its scan output.
  reg [MAX_LENGTH+PATTERN+1:0] history [0:WIDTH-1];
  reg [31:0]                   lfsr    [0:WIDTH-1];
  integer                      cycle;
  integer                      error_count;
  integer                      chain;
  integer                      index;
  reg                          expected;

  initial begin
    read_table;
    error_count = 0;
    scan_en     = 1'b1;
    scan_in     = {WIDTH{1'b0}};
    for (chain = 0; chain < chains; chain = chain + 1)
      lfsr[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));

    for (cycle = 0; cycle <= longest + PATTERN; cycle = cycle + 1) begin
      // Output after edge cycle
      if (cycle > 0)
        for (chain = 0; chain < chains; chain = chain + 1) begin
          index = cycle - chain_length[chain] + 1;
          if (index >= 1) begin
            expected = history[chain][index] ^ (chain_polarity[chain] != 0);
            chain_checked[chain] = chain_checked[chain] + 1;
            if (scan_out[chain_out[chain]] !== expected) begin
              chain_errors[chain] = chain_errors[chain] + 1;
              error_count = error_count + 1;
              if (chain_errors[chain] <= 2)
                $display("SCAN FAIL at cycle %0d: scan_out[%0d] is %b, expected %b",
                         cycle, chain_out[chain], scan_out[chain_out[chain]], expected);
            end
          end
        end

      // Input for edge cycle + 1
      for (chain = 0; chain < chains; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C1_1DB7 : 32'h0);
        history[chain][cycle + 1] = lfsr[chain][0];
        scan_in[chain_in[chain]]  = lfsr[chain][0];
      end

      @(negedge clock);
    end

    // Summary
    for (chain = 0; chain < chains; chain = chain + 1)
      $display("SCAN chain scan_in[%0d] to scan_out[%0d]: %0d flops, polarity %0d, %0d bits checked, %0d errors",
               chain_in[chain], chain_out[chain], chain_length[chain], chain_polarity[chain],
               chain_checked[chain], chain_errors[chain]);
    if (error_count == 0) begin
      $display("SCAN PASS, %0d chains, %0d shift cycles", chains, cycle);
      $finish;
    end else begin
      $display("SCAN FAIL, %0d errors", error_count);
      $fatal(1);
    end
  end

endmodule
