`timescale 1ps/1ps
module cls_xcheck_tb;
  import cls_pkg::*;

  // LIMITS
  localparam int CORE_RESET_CYCLES = 16;         // clk cycles
  localparam int AXI_RESET_CYCLES  = 4;          // aclk cycles
  localparam int TIMEOUT_CYCLES    = 20000;
  localparam int AXI_WAIT_CYCLES   = 2000;       // aclk cycles for one handshake
  localparam int RESULT_WAIT       = 2000;       // clk cycles without a result while one is owed
  localparam int KEYS              = 12;
  localparam int QUIET_CYCLES      = 64;
  localparam int MAX_REPORTS       = 20;

  // REGISTERS
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_STATUS   = 16'h0008;
  localparam logic [15:0] REG_SELECT   = 16'h0010;
  localparam logic [31:0] ID_BASE      = 32'h434C_5300;
  localparam logic [31:0] SELECT_VALUE = 32'h0002_0015;   // descriptor 21
  localparam logic [1:0]  RESP_OKAY    = 2'b00;

  // CLOCKS
  localparam int CLK_LOW  = 417;
  localparam int CLK_HIGH = 416;
  localparam int SKEW     = 50;

  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  longint cycle = 0;
  event   pre_clk;
  event   post_clk;
  event   pre_aclk;
  event   post_aclk;

  // DUT PORTS
  logic                  rst_n = 1'b0;
  logic                  aresetn = 1'b0;
  logic                  key_valid = 1'b0;
  logic                  key_ready;
  logic [KEY_W-1:0]      key_data = 'x;
  logic [TAG_W-1:0]      key_tag = 'x;
  logic                  res_valid;
  logic                  res_ready = 1'b1;
  logic [TAG_W-1:0]      res_tag;
  logic                  res_hit;
  logic [RULE_W-1:0]     res_rule;
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [15:0]           axi_awaddr = 'x;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [31:0]           axi_wdata = 'x;
  logic [3:0]            axi_wstrb = 'x;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b0;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [15:0]           axi_araddr = 'x;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b0;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  scan_en = 1'b0;
  logic [TOP_SCAN_W-1:0] scan_in = 'x;           // unused in the functional mode, so left unknown
  logic [TOP_SCAN_W-1:0] scan_out;

  cls_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_data    (key_data),
    .key_tag     (key_tag),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_tag     (res_tag),
    .res_hit     (res_hit),
    .res_rule    (res_rule),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK GENERATOR
  // The bench samples SKEW before a rising edge and drives SKEW after it. aclk rises on every other clk edge.
  initial begin
    forever begin
      #(CLK_LOW - SKEW);
      -> pre_clk;
      if (!aclk) -> pre_aclk;
      #(SKEW);
      aclk = ~aclk;
      clk = 1'b1;
      cycle++;
      #(SKEW);
      -> post_clk;
      if (aclk) -> post_aclk;
      #(CLK_HIGH - SKEW);
      clk = 1'b0;
    end
  end

  // FAILURES
  int errors = 0;
  int checks = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0) first_error = message;
    if (errors < MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic void known(string name, logic [1023:0] value, int width);
    checks++;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        fail($sformatf("%s bit %0d is %b", name, i, value[i]));
        return;
      end
    end
  endfunction

  // CONTROL PINS
  // Both groups are sampled before every clk edge, half of which are aclk edges. The partitions' inputs are checked
  // too, because they are the top's outputs at the partition pins.
  bit core_judging = 1'b0;
  bit axi_judging = 1'b0;

  always @(pre_clk) begin
    if (core_judging) begin
      known("key_ready", key_ready, 1);
      known("res_valid", res_valid, 1);
      if (res_valid === 1'b1) begin
        known("res_tag", res_tag, TAG_W);
        known("res_hit", res_hit, 1);
        known("res_rule", res_rule, RULE_W);
      end

      known("u_walker.key_valid", dut.u_walker.key_valid, 1);
      known("u_walker.key_ready", dut.u_walker.key_ready, 1);
      known("u_walker.res_valid", dut.u_walker.res_valid, 1);
      known("u_walker.res_ready", dut.u_walker.res_ready, 1);
      if (dut.u_walker.res_valid === 1'b1) begin
        known("u_walker.res_hit", dut.u_walker.res_hit, 1);
      end
      known("u_walker.req_valid", dut.u_walker.req_valid, PORTS*BANKS);
      known("u_walker.crd_return", dut.u_walker.crd_return, BANKS*PORTS);
      known("u_walker.rsp_valid", dut.u_walker.rsp_valid, BANKS);
      known("u_walker.cfg_valid", dut.u_walker.cfg_valid, 1);
      known("u_walker.cfg_ready", dut.u_walker.cfg_ready, 1);
      known("u_walker.cfg_done", dut.u_walker.cfg_done, 1);
      known("u_walker.cfg_err", dut.u_walker.cfg_err, 1);
      known("u_walker.evt_depth", dut.u_walker.evt_depth, 1);
      known("u_walker.evt_error", dut.u_walker.evt_error, 1);

      check_bank("u_bank0", dut.u_bank0.req_valid, dut.u_bank0.crd_return, dut.u_bank0.rsp_valid,
                 dut.u_bank0.cfg_valid, dut.u_bank0.cfg_ready, dut.u_bank0.cfg_done, dut.u_bank0.cfg_err,
                 dut.u_bank0.evt_row_ce, dut.u_bank0.evt_row_ue, dut.u_bank0.evt_node_ce, dut.u_bank0.evt_node_ue);
      check_bank("u_bank1", dut.u_bank1.req_valid, dut.u_bank1.crd_return, dut.u_bank1.rsp_valid,
                 dut.u_bank1.cfg_valid, dut.u_bank1.cfg_ready, dut.u_bank1.cfg_done, dut.u_bank1.cfg_err,
                 dut.u_bank1.evt_row_ce, dut.u_bank1.evt_row_ue, dut.u_bank1.evt_node_ce, dut.u_bank1.evt_node_ue);
      check_bank("u_bank2", dut.u_bank2.req_valid, dut.u_bank2.crd_return, dut.u_bank2.rsp_valid,
                 dut.u_bank2.cfg_valid, dut.u_bank2.cfg_ready, dut.u_bank2.cfg_done, dut.u_bank2.cfg_err,
                 dut.u_bank2.evt_row_ce, dut.u_bank2.evt_row_ue, dut.u_bank2.evt_node_ce, dut.u_bank2.evt_node_ue);
      check_bank("u_bank3", dut.u_bank3.req_valid, dut.u_bank3.crd_return, dut.u_bank3.rsp_valid,
                 dut.u_bank3.cfg_valid, dut.u_bank3.cfg_ready, dut.u_bank3.cfg_done, dut.u_bank3.cfg_err,
                 dut.u_bank3.evt_row_ce, dut.u_bank3.evt_row_ue, dut.u_bank3.evt_node_ce, dut.u_bank3.evt_node_ue);
    end
  end

  function automatic void check_bank(string name, logic [PORTS-1:0] req_valid, logic [PORTS-1:0] crd_return,
                                     logic rsp_valid, logic cfg_valid, logic cfg_ready, logic cfg_done,
                                     logic cfg_err, logic [2:0] evt_row_ce, logic [2:0] evt_row_ue,
                                     logic evt_node_ce, logic evt_node_ue);
    known({name, ".req_valid"}, req_valid, PORTS);
    known({name, ".crd_return"}, crd_return, PORTS);
    known({name, ".rsp_valid"}, rsp_valid, 1);
    known({name, ".cfg_valid"}, cfg_valid, 1);
    known({name, ".cfg_ready"}, cfg_ready, 1);
    known({name, ".cfg_done"}, cfg_done, 1);
    known({name, ".cfg_err"}, cfg_err, 1);
    known({name, ".evt_row_ce"}, evt_row_ce, 3);
    known({name, ".evt_row_ue"}, evt_row_ue, 3);
    known({name, ".evt_node_ce"}, evt_node_ce, 1);
    known({name, ".evt_node_ue"}, evt_node_ue, 1);
  endfunction

  // CONTROL OUTPUTS, ACLK SIDE
  always @(pre_clk) begin
    if (axi_judging) begin
      known("axi_awready", axi_awready, 1);
      known("axi_wready", axi_wready, 1);
      known("axi_bvalid", axi_bvalid, 1);
      known("axi_bresp", axi_bresp, 2);
      known("axi_arready", axi_arready, 1);
      known("axi_rvalid", axi_rvalid, 1);
      known("axi_rresp", axi_rresp, 2);
      if (axi_rvalid === 1'b1) begin
        known("axi_rdata", axi_rdata, 32);
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    int waited;
    resp = 2'bxx;
    @(post_aclk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(pre_aclk);
      aw_now = axi_awvalid && axi_awready === 1'b1;
      w_now = axi_wvalid && axi_wready === 1'b1;
      @(post_aclk);
      if (aw_now) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      if (w_now) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
      if (++waited > AXI_WAIT_CYCLES) begin
        fail($sformatf("write to %h not accepted", address));
        return;
      end
    end

    axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(pre_aclk);
      b_now = axi_bvalid === 1'b1;
      if (b_now) resp = axi_bresp;
      @(post_aclk);
      if (b_now) break;
      if (++waited > AXI_WAIT_CYCLES) begin
        fail($sformatf("write to %h got no response", address));
        break;
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit now;
    int waited;
    resp = 2'bxx;
    data = 'x;
    @(post_aclk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    forever begin
      @(pre_aclk);
      now = axi_arready === 1'b1;
      @(post_aclk);
      if (now) break;
      if (++waited > AXI_WAIT_CYCLES) begin
        fail($sformatf("read of %h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_araddr = 'x;

    axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(pre_aclk);
      now = axi_rvalid === 1'b1;
      if (now) begin
        data = axi_rdata;
        resp = axi_rresp;
      end
      @(post_aclk);
      if (now) break;
      if (++waited > AXI_WAIT_CYCLES) begin
        fail($sformatf("read of %h got no data", address));
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  // KEY SOURCE
  logic [KEY_W-1:0] keys [KEYS];
  logic [TAG_W-1:0] tags [KEYS];
  int sent = 0;
  int received = 0;

  task automatic send_keys();
    int waited;
    bit taken;
    @(post_clk);
    for (int k = 0; k < KEYS; k++) begin
      key_valid = 1'b1;
      key_data = keys[k];
      key_tag = tags[k];
      waited = 0;
      forever begin
        @(pre_clk);
        taken = key_ready === 1'b1;
        @(post_clk);
        if (taken) break;
        if (++waited > RESULT_WAIT) begin
          fail($sformatf("key %0d not accepted", k));
          key_valid = 1'b0;
          return;
        end
      end
      sent++;

      // a gap after every third key
      if (k % 3 == 2) begin
        key_valid = 1'b0;
        key_data = 'x;
        key_tag = 'x;
        @(post_clk);
      end
    end
    key_valid = 1'b0;
    key_data = 'x;
    key_tag = 'x;
  endtask

  // RESULT SINK
  // The empty root makes every key a miss. res_ready drops every fourth cycle to exercise the result slice.
  always @(pre_clk) begin
    if (core_judging && res_valid === 1'b1 && res_ready) begin
      if (received >= KEYS) begin
        fail($sformatf("result with tag %h beyond the %0d keys sent", res_tag, KEYS));
      end else begin
        if (res_tag !== tags[received] || res_hit !== 1'b0 || res_rule !== '0)
          fail($sformatf("result %0d: tag %h hit %b rule %h, expected tag %h hit 0 rule 0000", received, res_tag,
                         res_hit, res_rule, tags[received]));
      end
      received++;
    end
  end

  always @(post_clk) begin
    if (core_judging) res_ready = (cycle % 4) != 0;
  end

  // WATCHDOG
  initial begin
    #(longint'(TIMEOUT_CYCLES) * (CLK_LOW + CLK_HIGH));
    fail("time-out");
    finish();
  end

  task automatic finish();
    if (errors == 0 && received == KEYS && checks > 0)
      $display("XCHECK PASS cycles=%0d checks=%0d keys=%0d", cycle, checks, received);
    else
      $display("XCHECK FAIL errors=%0d keys=%0d/%0d checks=%0d first: %s", errors, received, KEYS, checks,
               first_error);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    int waited;

    // KEYS
    for (int k = 0; k < KEYS; k++) begin
      keys[k] = {$urandom, $urandom, $urandom, $urandom};
      tags[k] = 24'h5A_0000 + k;
    end
    keys[5] = keys[4];                            // repeat key, merged
    keys[9] = keys[6];

    // RESETS
    fork
      begin
        repeat (AXI_RESET_CYCLES) @(post_aclk);
        aresetn = 1'b1;
        axi_judging = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(post_clk);
        rst_n = 1'b1;
        core_judging = 1'b1;
      end
    join

    // AXI WRITE AND READ
    axi_write(REG_SELECT, SELECT_VALUE, resp);
    if (resp !== RESP_OKAY) fail($sformatf("SELECT write response %b", resp));
    axi_read(REG_SELECT, data, resp);
    if (resp !== RESP_OKAY || data !== SELECT_VALUE)
      fail($sformatf("SELECT read %h response %b, expected %h", data, resp, SELECT_VALUE));
    axi_read(REG_ID, data, resp);
    if (resp !== RESP_OKAY || data !== ID_BASE + REVISION)
      fail($sformatf("ID read %h response %b", data, resp));
    axi_read(REG_STATUS, data, resp);
    if (resp !== RESP_OKAY || data[0] !== 1'b1)
      fail($sformatf("STATUS read %h response %b, expected bit 0 set after reset", data, resp));

    // KEYS THROUGH THE WALKER
    send_keys();
    waited = 0;
    while (received < KEYS && waited < RESULT_WAIT) begin
      @(post_clk);
      waited++;
    end
    if (received < KEYS) fail($sformatf("%0d of %0d results returned", received, KEYS));

    // QUIET TAIL
    repeat (QUIET_CYCLES) @(post_clk);
    finish();
  end

endmodule
