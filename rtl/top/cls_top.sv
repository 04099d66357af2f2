// Lobatse-CLS classifier top: partitions, channel registers, port slices and the AXI4-Lite register port.
module cls_top
  import cls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  aclk,
  input  logic                  aresetn,

  // KEYS
  input  logic                  key_valid,
  output logic                  key_ready,
  input  logic [KEY_W-1:0]      key_data,
  input  logic [TAG_W-1:0]      key_tag,

  // RESULTS
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [TAG_W-1:0]      res_tag,
  output logic                  res_hit,
  output logic [RULE_W-1:0]     res_rule,

  // AXI4-LITE
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [15:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [15:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // SCAN
  input  logic                  scan_en,
  input  logic [TOP_SCAN_W-1:0] scan_in,
  output logic [TOP_SCAN_W-1:0] scan_out
);

  localparam int KEY_SLICE_W = TAG_W + KEY_W;
  localparam int RES_SLICE_W = TAG_W + 1 + RULE_W;
  localparam int BANK_SCAN   = TOP_CHAINS + WALKER_CHAINS;

  // CORE RESET
  // Copies of the core reset register by placement region: the channel beside each bank (0 to 3), the key slice
  // (4), the result slice (5) and the region under the walker (6).
  localparam int RESET_REGIONS = 7;
  localparam int RESET_KEY     = 4;
  localparam int RESET_RESULT  = 5;
  localparam int RESET_UNDER   = 6;

  logic                     core_rst_n;
  logic [RESET_REGIONS-1:0] region_rst_n;
  logic                     core_hold;

  // KEY AND RESULT STREAMS
  logic                   walker_key_valid;
  logic                   walker_key_ready;
  logic [KEY_SLICE_W-1:0] walker_key;
  logic                   walker_res_valid;
  logic                   walker_res_ready;
  logic [TAG_W-1:0]       walker_res_tag;
  logic                   walker_res_hit;
  logic [RULE_W-1:0]      walker_res_rule;

  // WALKER SIDE OF THE CHANNEL REGISTERS
  logic [PORTS*BANKS-1:0] req_valid;         // bit p*BANKS+b
  logic [BANKS*PORTS*REQ_W-1:0] req_data;   // one copy per bank
  logic [BANKS*PORTS-1:0] crd_return;        // bit b*PORTS+p
  logic [BANKS-1:0]       rsp_valid;
  logic [BANKS*RSP_W-1:0] rsp_data;

  // BANK SIDE OF THE CHANNEL REGISTERS
  logic [BANKS*PORTS-1:0]       fanout_valid_in;   // walker valid regrouped by bank
  logic [BANKS*PORTS-1:0]       bank_req_valid;
  logic [BANKS*PORTS*REQ_W-1:0] bank_req_data;
  logic [BANKS-1:0]             bank_rsp_valid;
  logic [BANKS*RSP_W-1:0]       bank_rsp_data;
  logic [BANKS*PORTS-1:0]       bank_crd_return;
  logic [BANKS*3-1:0]           bank_evt_row_ce;
  logic [BANKS*3-1:0]           bank_evt_row_ue;
  logic [BANKS-1:0]             bank_evt_node_ce;
  logic [BANKS-1:0]             bank_evt_node_ue;
  logic [BANKS*INDEX_W-1:0]     bank_evt_index;

  // EVENTS AFTER THE RETURN REGISTERS
  logic [BANKS*3-1:0]       evt_row_ce;
  logic [BANKS*3-1:0]       evt_row_ue;
  logic [BANKS-1:0]         evt_node_ce;
  logic [BANKS-1:0]         evt_node_ue;
  logic [BANKS*INDEX_W-1:0] evt_index;
  logic                     evt_depth;
  logic                     evt_error;

  // CONFIGURATION BUS, INDEX BANKS IS THE WALKER
  logic [BANKS:0]        cfg_valid;
  logic [BANKS:0]        cfg_ready;
  logic [2:0]            cfg_op;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0]           cfg_data;
  logic [BANKS:0]        cfg_done;
  logic [BANKS:0]        cfg_err;

  // REGISTER PORT
  logic        op_req;
  logic [2:0]  op_code;
  logic [4:0]  op_index;
  logic [31:0] op_wdata;
  logic        op_ack;
  logic        op_err;
  logic [31:0] op_rdata;
  logic        core_busy;

  // ERROR REGISTERS
  logic                  err_clear;
  logic [BANKS*4*16-1:0] err_count;
  logic [BANKS*10-1:0]   first_fail;
  logic [15:0]           depth_count;
  logic [15:0]           results_count;

  // SCAN
  logic unused_scan_in;

  assign unused_scan_in           = ^scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // RESET PIPELINE
  cls_top_reset #(.REGIONS(RESET_REGIONS)) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .region_rst_n (region_rst_n),
    .core_hold    (core_hold)
  );

  // KEY SLICE
  cls_top_slice #(.WIDTH(KEY_SLICE_W)) u_key_slice (
    .clk       (clk),
    .rst_n     (region_rst_n[RESET_KEY]),
    .hold      (core_hold),
    .in_valid  (key_valid),
    .in_ready  (key_ready),
    .in_data   ({key_tag, key_data}),
    .out_valid (walker_key_valid),
    .out_ready (walker_key_ready),
    .out_data  (walker_key)
  );

  // RESULT SLICE
  cls_top_slice #(.WIDTH(RES_SLICE_W)) u_result_slice (
    .clk       (clk),
    .rst_n     (region_rst_n[RESET_RESULT]),
    .hold      (1'b0),
    .in_valid  (walker_res_valid),
    .in_ready  (walker_res_ready),
    .in_data   ({walker_res_tag, walker_res_hit, walker_res_rule}),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  ({res_tag, res_hit, res_rule})
  );

  // WALKER
  cls_walker u_walker (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .key_valid  (walker_key_valid),
    .key_ready  (walker_key_ready),
    .key_data   (walker_key[KEY_W-1:0]),
    .key_tag    (walker_key[KEY_SLICE_W-1:KEY_W]),
    .res_valid  (walker_res_valid),
    .res_ready  (walker_res_ready),
    .res_tag    (walker_res_tag),
    .res_hit    (walker_res_hit),
    .res_rule   (walker_res_rule),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .crd_return (crd_return),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .cfg_valid  (cfg_valid[BANKS]),
    .cfg_ready  (cfg_ready[BANKS]),
    .cfg_op     (cfg_op),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_done   (cfg_done[BANKS]),
    .cfg_err    (cfg_err[BANKS]),
    .evt_depth  (evt_depth),
    .evt_error  (evt_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS +: WALKER_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS +: WALKER_CHAINS])
  );

  // FAN-OUT VALID REGROUPED BY BANK
  for (genvar b = 0; b < BANKS; b++) begin : g_regroup
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign fanout_valid_in[b*PORTS+p] = req_valid[p*BANKS+b];
    end
  end

  // BANK 0
  cls_top_fanout u_fanout0 (
    .clk          (clk),
    .rst_n        (region_rst_n[0]),
    .scan_en      (scan_en),
    .walker_valid (fanout_valid_in[0*PORTS +: PORTS]),
    .walker_data  (req_data[0*PORTS*REQ_W +: PORTS*REQ_W]),
    .bank_valid   (bank_req_valid[0*PORTS +: PORTS]),
    .bank_data    (bank_req_data[0*PORTS*REQ_W +: PORTS*REQ_W])
  );

  cls_bank u_bank0 (
    .clk         (clk),
    .rst_n       (region_rst_n[0]),
    .req_valid   (bank_req_valid[0*PORTS +: PORTS]),
    .req_data    (bank_req_data[0*PORTS*REQ_W +: PORTS*REQ_W]),
    .crd_return  (bank_crd_return[0*PORTS +: PORTS]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_data    (bank_rsp_data[0*RSP_W +: RSP_W]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_ready   (cfg_ready[0]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[0]),
    .cfg_err     (cfg_err[0]),
    .evt_row_ce  (bank_evt_row_ce[0*3 +: 3]),
    .evt_row_ue  (bank_evt_row_ue[0*3 +: 3]),
    .evt_node_ce (bank_evt_node_ce[0]),
    .evt_node_ue (bank_evt_node_ue[0]),
    .evt_index   (bank_evt_index[0*INDEX_W +: INDEX_W]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_SCAN + 0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_SCAN + 0*BANK_CHAINS +: BANK_CHAINS])
  );

  cls_top_return u_return0 (
    .clk              (clk),
    .rst_n            (region_rst_n[0]),
    .bank_rsp_valid   (bank_rsp_valid[0]),
    .bank_rsp_data    (bank_rsp_data[0*RSP_W +: RSP_W]),
    .bank_crd_return  (bank_crd_return[0*PORTS +: PORTS]),
    .bank_evt_row_ce  (bank_evt_row_ce[0*3 +: 3]),
    .bank_evt_row_ue  (bank_evt_row_ue[0*3 +: 3]),
    .bank_evt_node_ce (bank_evt_node_ce[0]),
    .bank_evt_node_ue (bank_evt_node_ue[0]),
    .bank_evt_index   (bank_evt_index[0*INDEX_W +: INDEX_W]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_data         (rsp_data[0*RSP_W +: RSP_W]),
    .crd_return       (crd_return[0*PORTS +: PORTS]),
    .evt_row_ce       (evt_row_ce[0*3 +: 3]),
    .evt_row_ue       (evt_row_ue[0*3 +: 3]),
    .evt_node_ce      (evt_node_ce[0]),
    .evt_node_ue      (evt_node_ue[0]),
    .evt_index        (evt_index[0*INDEX_W +: INDEX_W])
  );

  // BANK 1
  cls_top_fanout u_fanout1 (
    .clk          (clk),
    .rst_n        (region_rst_n[1]),
    .scan_en      (scan_en),
    .walker_valid (fanout_valid_in[1*PORTS +: PORTS]),
    .walker_data  (req_data[1*PORTS*REQ_W +: PORTS*REQ_W]),
    .bank_valid   (bank_req_valid[1*PORTS +: PORTS]),
    .bank_data    (bank_req_data[1*PORTS*REQ_W +: PORTS*REQ_W])
  );

  cls_bank u_bank1 (
    .clk         (clk),
    .rst_n       (region_rst_n[1]),
    .req_valid   (bank_req_valid[1*PORTS +: PORTS]),
    .req_data    (bank_req_data[1*PORTS*REQ_W +: PORTS*REQ_W]),
    .crd_return  (bank_crd_return[1*PORTS +: PORTS]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_data    (bank_rsp_data[1*RSP_W +: RSP_W]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_ready   (cfg_ready[1]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[1]),
    .cfg_err     (cfg_err[1]),
    .evt_row_ce  (bank_evt_row_ce[1*3 +: 3]),
    .evt_row_ue  (bank_evt_row_ue[1*3 +: 3]),
    .evt_node_ce (bank_evt_node_ce[1]),
    .evt_node_ue (bank_evt_node_ue[1]),
    .evt_index   (bank_evt_index[1*INDEX_W +: INDEX_W]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_SCAN + 1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_SCAN + 1*BANK_CHAINS +: BANK_CHAINS])
  );

  cls_top_return u_return1 (
    .clk              (clk),
    .rst_n            (region_rst_n[1]),
    .bank_rsp_valid   (bank_rsp_valid[1]),
    .bank_rsp_data    (bank_rsp_data[1*RSP_W +: RSP_W]),
    .bank_crd_return  (bank_crd_return[1*PORTS +: PORTS]),
    .bank_evt_row_ce  (bank_evt_row_ce[1*3 +: 3]),
    .bank_evt_row_ue  (bank_evt_row_ue[1*3 +: 3]),
    .bank_evt_node_ce (bank_evt_node_ce[1]),
    .bank_evt_node_ue (bank_evt_node_ue[1]),
    .bank_evt_index   (bank_evt_index[1*INDEX_W +: INDEX_W]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_data         (rsp_data[1*RSP_W +: RSP_W]),
    .crd_return       (crd_return[1*PORTS +: PORTS]),
    .evt_row_ce       (evt_row_ce[1*3 +: 3]),
    .evt_row_ue       (evt_row_ue[1*3 +: 3]),
    .evt_node_ce      (evt_node_ce[1]),
    .evt_node_ue      (evt_node_ue[1]),
    .evt_index        (evt_index[1*INDEX_W +: INDEX_W])
  );

  // BANK 2
  cls_top_fanout u_fanout2 (
    .clk          (clk),
    .rst_n        (region_rst_n[2]),
    .scan_en      (scan_en),
    .walker_valid (fanout_valid_in[2*PORTS +: PORTS]),
    .walker_data  (req_data[2*PORTS*REQ_W +: PORTS*REQ_W]),
    .bank_valid   (bank_req_valid[2*PORTS +: PORTS]),
    .bank_data    (bank_req_data[2*PORTS*REQ_W +: PORTS*REQ_W])
  );

  cls_bank u_bank2 (
    .clk         (clk),
    .rst_n       (region_rst_n[2]),
    .req_valid   (bank_req_valid[2*PORTS +: PORTS]),
    .req_data    (bank_req_data[2*PORTS*REQ_W +: PORTS*REQ_W]),
    .crd_return  (bank_crd_return[2*PORTS +: PORTS]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_data    (bank_rsp_data[2*RSP_W +: RSP_W]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_ready   (cfg_ready[2]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[2]),
    .cfg_err     (cfg_err[2]),
    .evt_row_ce  (bank_evt_row_ce[2*3 +: 3]),
    .evt_row_ue  (bank_evt_row_ue[2*3 +: 3]),
    .evt_node_ce (bank_evt_node_ce[2]),
    .evt_node_ue (bank_evt_node_ue[2]),
    .evt_index   (bank_evt_index[2*INDEX_W +: INDEX_W]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_SCAN + 2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_SCAN + 2*BANK_CHAINS +: BANK_CHAINS])
  );

  cls_top_return u_return2 (
    .clk              (clk),
    .rst_n            (region_rst_n[2]),
    .bank_rsp_valid   (bank_rsp_valid[2]),
    .bank_rsp_data    (bank_rsp_data[2*RSP_W +: RSP_W]),
    .bank_crd_return  (bank_crd_return[2*PORTS +: PORTS]),
    .bank_evt_row_ce  (bank_evt_row_ce[2*3 +: 3]),
    .bank_evt_row_ue  (bank_evt_row_ue[2*3 +: 3]),
    .bank_evt_node_ce (bank_evt_node_ce[2]),
    .bank_evt_node_ue (bank_evt_node_ue[2]),
    .bank_evt_index   (bank_evt_index[2*INDEX_W +: INDEX_W]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_data         (rsp_data[2*RSP_W +: RSP_W]),
    .crd_return       (crd_return[2*PORTS +: PORTS]),
    .evt_row_ce       (evt_row_ce[2*3 +: 3]),
    .evt_row_ue       (evt_row_ue[2*3 +: 3]),
    .evt_node_ce      (evt_node_ce[2]),
    .evt_node_ue      (evt_node_ue[2]),
    .evt_index        (evt_index[2*INDEX_W +: INDEX_W])
  );

  // BANK 3
  cls_top_fanout u_fanout3 (
    .clk          (clk),
    .rst_n        (region_rst_n[3]),
    .scan_en      (scan_en),
    .walker_valid (fanout_valid_in[3*PORTS +: PORTS]),
    .walker_data  (req_data[3*PORTS*REQ_W +: PORTS*REQ_W]),
    .bank_valid   (bank_req_valid[3*PORTS +: PORTS]),
    .bank_data    (bank_req_data[3*PORTS*REQ_W +: PORTS*REQ_W])
  );

  cls_bank u_bank3 (
    .clk         (clk),
    .rst_n       (region_rst_n[3]),
    .req_valid   (bank_req_valid[3*PORTS +: PORTS]),
    .req_data    (bank_req_data[3*PORTS*REQ_W +: PORTS*REQ_W]),
    .crd_return  (bank_crd_return[3*PORTS +: PORTS]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_data    (bank_rsp_data[3*RSP_W +: RSP_W]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_ready   (cfg_ready[3]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[3]),
    .cfg_err     (cfg_err[3]),
    .evt_row_ce  (bank_evt_row_ce[3*3 +: 3]),
    .evt_row_ue  (bank_evt_row_ue[3*3 +: 3]),
    .evt_node_ce (bank_evt_node_ce[3]),
    .evt_node_ue (bank_evt_node_ue[3]),
    .evt_index   (bank_evt_index[3*INDEX_W +: INDEX_W]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_SCAN + 3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_SCAN + 3*BANK_CHAINS +: BANK_CHAINS])
  );

  cls_top_return u_return3 (
    .clk              (clk),
    .rst_n            (region_rst_n[3]),
    .bank_rsp_valid   (bank_rsp_valid[3]),
    .bank_rsp_data    (bank_rsp_data[3*RSP_W +: RSP_W]),
    .bank_crd_return  (bank_crd_return[3*PORTS +: PORTS]),
    .bank_evt_row_ce  (bank_evt_row_ce[3*3 +: 3]),
    .bank_evt_row_ue  (bank_evt_row_ue[3*3 +: 3]),
    .bank_evt_node_ce (bank_evt_node_ce[3]),
    .bank_evt_node_ue (bank_evt_node_ue[3]),
    .bank_evt_index   (bank_evt_index[3*INDEX_W +: INDEX_W]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_data         (rsp_data[3*RSP_W +: RSP_W]),
    .crd_return       (crd_return[3*PORTS +: PORTS]),
    .evt_row_ce       (evt_row_ce[3*3 +: 3]),
    .evt_row_ue       (evt_row_ue[3*3 +: 3]),
    .evt_node_ce      (evt_node_ce[3]),
    .evt_node_ue      (evt_node_ue[3]),
    .evt_index        (evt_index[3*INDEX_W +: INDEX_W])
  );

  // ERROR COUNTERS
  cls_top_errors u_errors (
    .clk           (clk),
    .rst_n         (region_rst_n[RESET_UNDER]),
    .clear         (err_clear),
    .rsp_valid     (rsp_valid),
    .evt_row_ce    (evt_row_ce),
    .evt_row_ue    (evt_row_ue),
    .evt_node_ce   (evt_node_ce),
    .evt_node_ue   (evt_node_ue),
    .evt_index     (evt_index),
    .evt_depth     (evt_depth),
    .evt_error     (evt_error),
    .err_count     (err_count),
    .first_fail    (first_fail),
    .depth_count   (depth_count),
    .results_count (results_count)
  );

  // CORE-SIDE REGISTERS AND CONFIGURATION MASTER
  cls_top_config u_config (
    .clk           (clk),
    .rst_n         (region_rst_n[RESET_UNDER]),
    .op_req        (op_req),
    .op_code       (op_code),
    .op_index      (op_index),
    .op_wdata      (op_wdata),
    .op_ack        (op_ack),
    .op_err        (op_err),
    .op_rdata      (op_rdata),
    .busy          (core_busy),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_op        (cfg_op),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_done      (cfg_done),
    .cfg_err       (cfg_err),
    .err_clear     (err_clear),
    .err_count     (err_count),
    .first_fail    (first_fail),
    .depth_count   (depth_count),
    .results_count (results_count)
  );

  // AXI4-LITE SLAVE
  cls_axi_slave u_axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .core_hold   (core_hold),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .op_req      (op_req),
    .op_code     (op_code),
    .op_index    (op_index),
    .op_wdata    (op_wdata),
    .op_ack      (op_ack),
    .op_err      (op_err),
    .op_rdata    (op_rdata),
    .core_busy   (core_busy)
  );

endmodule
