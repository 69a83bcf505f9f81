//------------------------------------------------------------------------------
// cls_top.v  Menaggio-CLS classifier top level
//------------------------------------------------------------------------------
module cls_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         key0_valid,
  input  wire [127:0] key0_data,
  input  wire         key1_valid,
  input  wire [127:0] key1_data,
  output wire         result0_valid,
  output wire [49:0]  result0_data,
  output wire         result1_valid,
  output wire [49:0]  result1_data,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,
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
  input  wire         scan_en,
  input  wire [33:0]  scan_in,
  output wire [33:0]  scan_out
);

  // Resets
  wire         engine_rst_n;
  wire         top_rst_n;

  // Key path
  wire         lane0_valid;
  wire [127:0] lane0_data;
  wire         lane1_valid;
  wire [127:0] lane1_data;
  wire [127:0] key_lane0_west;
  wire [127:0] key_lane1_west;
  wire [127:0] key_lane0_east;
  wire [127:0] key_lane1_east;
  wire [7:0]   key_take;
  wire [7:0]   key_lane;

  // Result path
  wire [7:0]   result_valid;
  wire [7:0]   result_lane;
  wire [399:0] result_data;
  wire         west_lane0_valid;
  wire [49:0]  west_lane0_data;
  wire         west_lane1_valid;
  wire [49:0]  west_lane1_data;
  wire         east_lane0_valid;
  wire [49:0]  east_lane0_data;
  wire         east_lane1_valid;
  wire [49:0]  east_lane1_data;

  // Command crossing
  wire         command_request;
  wire [1:0]   command_op;
  wire [2:0]   command_engine;
  wire         command_parity;
  wire [3:0]   command_table;
  wire [7:0]   command_index;
  wire [127:0] write_data;
  wire         core_ack;
  wire         core_idle;
  wire         core_reset_level;
  wire [127:0] core_read_data;
  wire         core_read_parity;
  wire         core_read_parity_error;

  // Configuration bus
  wire         cfg_load;
  wire [7:0]   cfg_start;
  wire [2:0]   cfg_word;
  wire [1:0]   cfg_op;
  wire [3:0]   cfg_table;
  wire [7:0]   cfg_index;
  wire         cfg_parity;
  wire [31:0]  cfg_wdata;
  wire [7:0]   cfg_done;
  wire [255:0] cfg_rdata;

  //----------------------------------------------------------------------------
  // Core reset
  //----------------------------------------------------------------------------
  cls_reset_pipeline u_reset_pipeline (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .engine_rst_n(engine_rst_n),
    .top_rst_n   (top_rst_n)
  );

  //----------------------------------------------------------------------------
  // Key path
  //----------------------------------------------------------------------------
  cls_key_input u_key_input (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .key0_valid (key0_valid),
    .key0_data  (key0_data),
    .key1_valid (key1_valid),
    .key1_data  (key1_data),
    .lane0_valid(lane0_valid),
    .lane0_data (lane0_data),
    .lane1_valid(lane1_valid),
    .lane1_data (lane1_data)
  );

  cls_key_deal u_key_deal (
    .core_clk      (core_clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .lane0_valid   (lane0_valid),
    .lane0_data    (lane0_data),
    .lane1_valid   (lane1_valid),
    .lane1_data    (lane1_data),
    .key_lane0_west(key_lane0_west),
    .key_lane1_west(key_lane1_west),
    .key_lane0_east(key_lane0_east),
    .key_lane1_east(key_lane1_east),
    .key_take      (key_take),
    .key_lane      (key_lane)
  );

  //----------------------------------------------------------------------------
  // Engines
  //----------------------------------------------------------------------------
  cls_engine u_engine0 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .key_lane0   (key_lane0_west),
    .key_lane1   (key_lane1_west),
    .key_take    (key_take[0]),
    .key_lane    (key_lane[0]),
    .result_valid(result_valid[0]),
    .result_lane (result_lane[0]),
    .result_data (result_data[49:0]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[0]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[0]),
    .cfg_rdata   (cfg_rdata[31:0])
  );

  cls_engine u_engine1 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .key_lane0   (key_lane0_west),
    .key_lane1   (key_lane1_west),
    .key_take    (key_take[1]),
    .key_lane    (key_lane[1]),
    .result_valid(result_valid[1]),
    .result_lane (result_lane[1]),
    .result_data (result_data[99:50]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[1]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[1]),
    .cfg_rdata   (cfg_rdata[63:32])
  );

  cls_engine u_engine2 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .key_lane0   (key_lane0_west),
    .key_lane1   (key_lane1_west),
    .key_take    (key_take[2]),
    .key_lane    (key_lane[2]),
    .result_valid(result_valid[2]),
    .result_lane (result_lane[2]),
    .result_data (result_data[149:100]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[2]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[2]),
    .cfg_rdata   (cfg_rdata[95:64])
  );

  cls_engine u_engine3 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .key_lane0   (key_lane0_west),
    .key_lane1   (key_lane1_west),
    .key_take    (key_take[3]),
    .key_lane    (key_lane[3]),
    .result_valid(result_valid[3]),
    .result_lane (result_lane[3]),
    .result_data (result_data[199:150]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[3]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[3]),
    .cfg_rdata   (cfg_rdata[127:96])
  );

  cls_engine u_engine4 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .key_lane0   (key_lane0_east),
    .key_lane1   (key_lane1_east),
    .key_take    (key_take[4]),
    .key_lane    (key_lane[4]),
    .result_valid(result_valid[4]),
    .result_lane (result_lane[4]),
    .result_data (result_data[249:200]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[4]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[4]),
    .cfg_rdata   (cfg_rdata[159:128])
  );

  cls_engine u_engine5 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .key_lane0   (key_lane0_east),
    .key_lane1   (key_lane1_east),
    .key_take    (key_take[5]),
    .key_lane    (key_lane[5]),
    .result_valid(result_valid[5]),
    .result_lane (result_lane[5]),
    .result_data (result_data[299:250]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[5]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[5]),
    .cfg_rdata   (cfg_rdata[191:160])
  );

  cls_engine u_engine6 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .key_lane0   (key_lane0_east),
    .key_lane1   (key_lane1_east),
    .key_take    (key_take[6]),
    .key_lane    (key_lane[6]),
    .result_valid(result_valid[6]),
    .result_lane (result_lane[6]),
    .result_data (result_data[349:300]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[6]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[6]),
    .cfg_rdata   (cfg_rdata[223:192])
  );

  cls_engine u_engine7 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .key_lane0   (key_lane0_east),
    .key_lane1   (key_lane1_east),
    .key_take    (key_take[7]),
    .key_lane    (key_lane[7]),
    .result_valid(result_valid[7]),
    .result_lane (result_lane[7]),
    .result_data (result_data[399:350]),
    .cfg_load    (cfg_load),
    .cfg_start   (cfg_start[7]),
    .cfg_word    (cfg_word),
    .cfg_op      (cfg_op),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_parity  (cfg_parity),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[7]),
    .cfg_rdata   (cfg_rdata[255:224])
  );

  // Top level chains are stitched in the flow
  assign scan_out[33:32] = 2'b00;

  //----------------------------------------------------------------------------
  // Result path
  //----------------------------------------------------------------------------
  cls_result_gather u_gather_west (
    .core_clk    (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .result_valid(result_valid[3:0]),
    .result_lane (result_lane[3:0]),
    .result_data (result_data[199:0]),
    .lane0_valid (west_lane0_valid),
    .lane0_data  (west_lane0_data),
    .lane1_valid (west_lane1_valid),
    .lane1_data  (west_lane1_data)
  );

  cls_result_gather u_gather_east (
    .core_clk    (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .result_valid(result_valid[7:4]),
    .result_lane (result_lane[7:4]),
    .result_data (result_data[399:200]),
    .lane0_valid (east_lane0_valid),
    .lane0_data  (east_lane0_data),
    .lane1_valid (east_lane1_valid),
    .lane1_data  (east_lane1_data)
  );

  cls_result_output u_result_output (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .west_lane0_valid(west_lane0_valid),
    .west_lane0_data (west_lane0_data),
    .west_lane1_valid(west_lane1_valid),
    .west_lane1_data (west_lane1_data),
    .east_lane0_valid(east_lane0_valid),
    .east_lane0_data (east_lane0_data),
    .east_lane1_valid(east_lane1_valid),
    .east_lane1_data (east_lane1_data),
    .result0_valid   (result0_valid),
    .result0_data    (result0_data),
    .result1_valid   (result1_valid),
    .result1_data    (result1_data)
  );

  //----------------------------------------------------------------------------
  // Register slave and table commands
  //----------------------------------------------------------------------------
  cls_ahb_slave u_ahb_slave (
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .scan_en               (scan_en),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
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
    .core_read_data        (core_read_data),
    .core_read_parity      (core_read_parity),
    .core_read_parity_error(core_read_parity_error)
  );

  cls_table_sequencer u_table_sequencer (
    .core_clk         (core_clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .command_request  (command_request),
    .command_op       (command_op),
    .command_engine   (command_engine),
    .command_parity   (command_parity),
    .command_table    (command_table),
    .command_index    (command_index),
    .write_data       (write_data),
    .ack              (core_ack),
    .core_idle        (core_idle),
    .core_reset_level (core_reset_level),
    .read_data        (core_read_data),
    .read_parity      (core_read_parity),
    .read_parity_error(core_read_parity_error),
    .cfg_load         (cfg_load),
    .cfg_start        (cfg_start),
    .cfg_word         (cfg_word),
    .cfg_op           (cfg_op),
    .cfg_table        (cfg_table),
    .cfg_index        (cfg_index),
    .cfg_parity       (cfg_parity),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata)
  );

endmodule
