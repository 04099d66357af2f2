module cls_bank_tb;
  import cls_pkg::*;
  import cls_tb_pkg::*;

  // BANK TIMING
  localparam int RSP_CYCLES    = 7;        // request at the bank pins to its response
  localparam int CREDIT_CYCLES = 3;        // request at the bank pins to its credit
  localparam int AGE_LIMIT     = 8;        // a queue head that waited this long is granted next
  localparam int RESET_CYCLES  = 16;

  // CLOCK AND RESET
  real    period_ns;
  real    half_high;
  real    skew_ns;
  logic   clk;
  logic   rst_n;
  longint cycle;
  event   pre_clk;                         // just before an edge: the bench samples
  event   post_clk;                        // just after it: the bench drives
  realtime last_post;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    half_high = $rtoi(period_ns * 500.0) / 1000.0;
    skew_ns = period_ns / 10.0;
    cycle = 0;
    clk = 1'b0;
    forever begin
      #((period_ns - half_high - skew_ns) * 1ns);
      -> pre_clk;
      #(skew_ns * 1ns);
      clk = 1'b1;
      #(skew_ns * 1ns);
      cycle++;
      last_post = $realtime;
      -> post_clk;
      #((half_high - skew_ns) * 1ns);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic [PORTS-1:0]       req_valid;
  logic [PORTS*REQ_W-1:0] req_data;
  logic [PORTS-1:0]       crd_return;
  logic                   rsp_valid;
  logic [RSP_W-1:0]       rsp_data;
  logic                   cfg_valid;
  logic                   cfg_ready;
  logic [2:0]             cfg_op;
  logic [CFG_ADDR_W-1:0]  cfg_addr;
  logic [31:0]            cfg_data;
  logic                   cfg_done;
  logic                   cfg_err;
  logic [2:0]             evt_row_ce;
  logic [2:0]             evt_row_ue;
  logic                   evt_node_ce;
  logic                   evt_node_ue;
  logic [INDEX_W-1:0]     evt_index;
  logic                   scan_en;
  logic [BANK_CHAINS-1:0] scan_in;
  logic [BANK_CHAINS-1:0] scan_out;

  cls_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .crd_return  (crd_return),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done),
    .cfg_err     (cfg_err),
    .evt_row_ce  (evt_row_ce),
    .evt_row_ue  (evt_row_ue),
    .evt_node_ce (evt_node_ce),
    .evt_node_ue (evt_node_ue),
    .evt_index   (evt_index),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  logic [63:0] random_state;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [127:0] draw_wide();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) value[32 * i +: 32] = draw();
    return value;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 32'(limit));
  endfunction

  // SHADOW OF THE BANK
  logic [767:0] rows  [256];
  logic [63:0]  nodes [256];
  logic [127:0] row_value [256][4];        // values of the valid ways, for keys that hit
  logic [182:0] stash [2];                 // final revision: entry data in the rule way format
  int           stash_row [2];             // row whose way an entry copies, for probes that hit both

  // REQUESTS AND RESPONSES OWED
  typedef struct {
    bit           probe;
    logic [127:0] key;
    int           sub;
    int           index;
    int           slot;
    longint       presented;
    logic [65:0]  response;                // expected, slot included
    logic [65:0]  other;                   // the other content of a row being written
    bit           either;
    logic [65:0]  stash_other;             // the answer with the stash entry being written
    bit           stash_either;
    int           ce;
    int           ue;
  } request_t;

  // One queue per port, by name, because an array of queues loses entries in Verilator.
  request_t waiting0 [$];
  request_t waiting1 [$];
  request_t waiting2 [$];
  request_t sent [64];                      // by slot
  bit       slot_busy [64];
  int       credits [PORTS];
  int       next_slot;
  int       outstanding;
  int       responses;
  longint   last_credit [PORTS];
  longint   response_cycle [64];
  int       max_latency;                   // of probes
  bit       check_exact;                   // idle bank: latency and credit timing are exact

  // The stash entries of the final revision are compared beside the ways, whatever the row.
  function automatic logic [65:0] expect_probe(logic [767:0] row_word, logic [182:0] entry0,
                                               logic [182:0] entry1, logic [127:0] key, int sub,
                                               int slot, output int ce, output int ue);
    logic [182:0] way;
    logic [182:0] entry;
    logic [15:0]  best;
    bit           found;
    int           status;
    logic [65:0]  word;
    ce = 0;
    ue = 0;
    found = 1'b0;
    best = 16'hFFFF;
    for (int w = 0; w < 4; w++) begin
      status = way_decode(row_word[192 * w +: 192], way);
      if (status == 1) ce++;
      if (status == 2) ue++;
      if (status != 2 && way[150] && int'(way[133:128]) == sub && way[127:0] == key) begin
        if (!found || way[149:134] < best) best = way[149:134];
        found = 1'b1;
      end
    end
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      entry = (e == 0) ? entry0 : entry1;
      if (entry[150] && int'(entry[133:128]) == sub && entry[127:0] == key) begin
        if (!found || entry[149:134] < best) best = entry[149:134];
        found = 1'b1;
      end
    end
    word = '0;
    word[15:0] = found ? best : 16'h0;
    word[56] = found;
    word[58:57] = ue != 0 ? 2'd2 : (ce != 0 ? 2'd1 : 2'd0);
    word[59] = 1'b1;
    word[65:60] = 6'(slot);
    return word;
  endfunction

  function automatic logic [65:0] expect_fetch(logic [63:0] stored, int slot, output int ce, output int ue);
    logic [55:0] data;
    int status;
    logic [65:0] word;
    status = node_decode(stored, data);
    ce = int'(status == 1);
    ue = int'(status == 2);
    word = '0;
    word[55:0] = data;
    word[58:57] = 2'(status);
    word[59] = 1'b0;
    word[65:60] = 6'(slot);
    return word;
  endfunction

  function automatic void queue_request(int port, bit probe, logic [127:0] key, int sub, int index);
    request_t r;
    r.probe = probe;
    r.key = probe ? key : '0;
    r.sub = probe ? sub : 0;
    r.index = index;
    r.either = 1'b0;
    r.stash_either = 1'b0;
    case (port)
      0: waiting0.push_back(r);
      1: waiting1.push_back(r);
      default: waiting2.push_back(r);
    endcase
  endfunction

  function automatic int waiting_size(int port);
    case (port)
      0: return waiting0.size();
      1: return waiting1.size();
      default: return waiting2.size();
    endcase
  endfunction

  function automatic request_t next_waiting(int port);
    case (port)
      0: return waiting0.pop_front();
      1: return waiting1.pop_front();
      default: return waiting2.pop_front();
    endcase
  endfunction

  function automatic logic [REQ_W-1:0] request_word(request_t r);
    logic [REQ_W-1:0] word;
    word = '0;
    word[127:0] = r.key;
    word[133:128] = 6'(r.sub);
    word[141:134] = 8'(r.index);
    word[147:142] = 6'(r.slot);
    word[148] = r.probe;
    return word;
  endfunction

  // row being written: probes in flight may see either content
  bit           write_open;
  int           write_row;
  logic [767:0] write_data;

  // Stash entry being written. A probe sees the entry as of its own grant: the commit is granted
  // two cycles after its transfer, ahead of every lookup, and a probe five cycles before its
  // response, so a probe in flight must see the new entry exactly when it is answered more than
  // five cycles after the commit's grant.
  bit           stash_open;
  logic [182:0] stash_next [2];
  longint       stash_grant;
  int           stash_misses;

  // CLK DOMAIN: REQUESTS, CREDITS, RESPONSES
  bit                     pause;
  int                     request_percent;
  logic [PORTS-1:0]       valid_next;
  logic [PORTS*REQ_W-1:0] data_next;

  always @(post_clk) begin
    req_valid = valid_next;
    req_data = data_next;
  end

  always @(pre_clk) begin
    request_t r;
    int slot;
    logic [65:0] got;
    logic [65:0] want;
    int ce;
    int ue;

    // credits
    for (int p = 0; p < PORTS; p++) begin
      if (crd_return[p] && rst_n) begin
        credits[p]++;
        last_credit[p] = cycle;
        if (credits[p] > QUEUE_DEPTH) fail($sformatf("port %0d has more credits than queue entries", p));
      end
    end

    // responses
    if (rsp_valid && rst_n) begin
      got = rsp_data;
      slot = int'(got[65:60]);
      if (!slot_busy[slot]) begin
        fail($sformatf("response for idle slot %0d", slot));
      end else begin
        r = sent[slot];
        slot_busy[slot] = 1'b0;
        outstanding--;
        responses++;
        response_cycle[slot] = cycle;
        if (r.probe && int'(cycle - r.presented) > max_latency) max_latency = int'(cycle - r.presented);
        if (check_exact && cycle - r.presented != RSP_CYCLES)
          fail($sformatf("response after %0d cycles on an idle bank, expected %0d",
                         cycle - r.presented, RSP_CYCLES));
        // A syndrome that is no column flips nothing, so an uncorrectable node returns its data as read.
        if (!r.probe) got[56] = 1'b0;
        want = (r.stash_either && cycle > stash_grant + 5) ? r.stash_other : r.response;
        if (r.probe && want[56] && !got[56]) stash_misses++;
        if (got != want && !(r.either && got == r.other))
          fail($sformatf("%s index %0d slot %0d: response %h, expected %h",
                         r.probe ? "probe" : "fetch", r.index, slot, got, want));
        if (r.probe) begin
          ce = int'(evt_row_ce);
          ue = int'(evt_row_ue);
          if (!(r.either && got == r.other) && (ce != r.ce || ue != r.ue || evt_node_ce || evt_node_ue))
            fail($sformatf("row %0d events %0d/%0d, expected %0d/%0d", r.index, ce, ue, r.ce, r.ue));
        end else if (evt_row_ce != 0 || evt_row_ue != 0 || int'(evt_node_ce) != r.ce
                     || int'(evt_node_ue) != r.ue) begin
          fail($sformatf("node %0d events %0b/%0b, expected %0d/%0d", r.index, evt_node_ce,
                         evt_node_ue, r.ce, r.ue));
        end
        if (int'(evt_index) != r.index) fail($sformatf("evt_index %0d, expected %0d", evt_index, r.index));
      end
    end

    // requests
    for (int p = 0; p < PORTS; p++) begin
      valid_next[p] = 1'b0;
      if (rst_n && !pause && waiting_size(p) > 0 && credits[p] > 0 && !slot_busy[next_slot]
          && below(100) < request_percent) begin
        r = next_waiting(p);
        r.slot = next_slot;
        r.presented = cycle + 1;
        if (r.probe) begin
          r.response = expect_probe(rows[r.index], stash[0], stash[1], r.key, r.sub, r.slot, r.ce, r.ue);
          if (write_open && write_row == r.index) begin
            r.either = 1'b1;
            r.other = expect_probe(write_data, stash[0], stash[1], r.key, r.sub, r.slot, ce, ue);
          end
          if (stash_open) begin
            r.stash_either = 1'b1;
            r.stash_other = expect_probe(rows[r.index], stash_next[0], stash_next[1], r.key, r.sub, r.slot, ce, ue);
          end
        end else begin
          r.response = expect_fetch(nodes[r.index], r.slot, r.ce, r.ue);
        end
        sent[r.slot] = r;
        slot_busy[r.slot] = 1'b1;
        next_slot = (next_slot + 1) % 64;
        credits[p]--;
        outstanding++;
        valid_next[p] = 1'b1;
        data_next[p * REQ_W +: REQ_W] = request_word(r);
      end
    end
  end

  // CONFIGURATION
  // A commit ignores its data, so each one sends a word of its own, which must never reach a staging
  // word.
  function automatic logic [31:0] commit_data(int index);
    return 32'h6D2B_79F5 ^ (32'(index + 1) * 32'h9E37_79B1);
  endfunction

  task automatic cfg_send(logic [2:0] op, int address, logic [31:0] data, output bit error);
    int waited;
    bit taken;
    bit done;
    error = 1'b0;
    if ($realtime != last_post) @(post_clk);
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_addr = 10'(address);
    cfg_data = data;
    waited = 0;
    do begin
      @(pre_clk);
      taken = cfg_ready;
      if (taken && op == CFG_COMMIT_STASH) stash_grant = cycle + 2;
      @(post_clk);
      if (++waited > 1000) begin
        fail("cfg_ready never rose");
        break;
      end
    end while (!taken);
    cfg_valid = 1'b0;
    if (op == CFG_STAGE) return;
    waited = 0;
    do begin
      @(pre_clk);
      done = cfg_done;
      error = cfg_err;
      @(post_clk);
      if (++waited > 1000) begin
        fail("cfg_done never came");
        return;
      end
    end while (!done);
  endtask

  task automatic write_row_word(int index, logic [767:0] data, bit want_error = 1'b0, int skip = -1);
    bit error;
    int ce;
    int ue;
    for (int w = 0; w < 24; w++) if (w != skip) cfg_send(CFG_STAGE, w, data[32 * w +: 32], error);
    write_open = 1'b1;
    write_row = index;
    write_data = data;
    for (int s = 0; s < 64; s++) begin
      if (slot_busy[s] && sent[s].probe && sent[s].index == index) begin
        sent[s].either = 1'b1;
        sent[s].other = expect_probe(data, stash[0], stash[1], sent[s].key, sent[s].sub, s, ce, ue);
      end
    end
    cfg_send(CFG_COMMIT_A, index, commit_data(index), error);
    if (error != want_error) fail($sformatf("row %0d commit error %0b, expected %0b", index, error, want_error));
    if (!error) rows[index] = data;
    write_open = 1'b0;
  endtask

  task automatic write_node_word(int index, logic [63:0] data, bit want_error = 1'b0, int skip = -1);
    bit error;
    for (int w = 0; w < 2; w++) if (w != skip) cfg_send(CFG_STAGE, w, data[32 * w +: 32], error);
    cfg_send(CFG_COMMIT_B, index, commit_data(index), error);
    if (error != want_error) fail($sformatf("node %0d commit error %0b, expected %0b", index, error, want_error));
    if (!error) nodes[index] = data;
  endtask

  // A stash entry is staged as a rule way in words 0 to 5, check bits included, which the
  // stash does not use.
  task automatic write_stash_word(int entry, logic [182:0] data, bit want_error = 1'b0, int skip = -1);
    bit error;
    int ce;
    int ue;
    logic [191:0] stored;
    stored = way_word(data);
    for (int w = 0; w < 6; w++) if (w != skip) cfg_send(CFG_STAGE, w, stored[32 * w +: 32], error);
    stash_next[0] = stash[0];
    stash_next[1] = stash[1];
    if (!want_error) stash_next[entry] = data;
    stash_grant = 64'h7FFF_FFFF_FFFF_FFFF;
    stash_open = 1'b1;
    for (int s = 0; s < 64; s++) begin
      if (slot_busy[s] && sent[s].probe) begin
        sent[s].stash_either = 1'b1;
        sent[s].stash_other = expect_probe(rows[sent[s].index], stash_next[0], stash_next[1], sent[s].key,
                                           sent[s].sub, s, ce, ue);
      end
    end
    cfg_send(CFG_COMMIT_STASH, entry, commit_data(entry + 256), error);
    if (error != want_error) fail($sformatf("stash entry %0d commit error %0b, expected %0b", entry, error, want_error));
    if (!error) stash[entry] = data;
    stash_open = 1'b0;
  endtask

  // TABLE
  function automatic logic [767:0] random_row(int index);
    logic [767:0] word;
    logic [127:0] value;
    int count;
    int first;
    int second;
    word = '0;
    count = below(5);
    for (int w = 0; w < 4; w++) row_value[index][w] = draw_wide();
    for (int w = 0; w < count; w++) begin
      value = row_value[index][w];
      word[192 * w +: 192] = way_word(way_data(value, below(4), below(300)));
    end
    // faults: one flip in a way, two ways corrected, or a double flip
    first = below(768);
    second = 384 + below(192);
    case (below(10))
      0: word[first] ^= 1'b1;
      1: begin
        word[first % 192] ^= 1'b1;
        word[second] ^= 1'b1;
      end
      2: word[203:202] ^= 2'b11;
      default: ;
    endcase
    return word;
  endfunction

  function automatic logic [63:0] random_node();
    logic [63:0] word;
    int bit_index;
    logic [127:0] value;
    value = draw_wide();
    word = node_word(value[55:0]);
    bit_index = below(64);
    case (below(10))
      0: word[bit_index] ^= 1'b1;
      1: word[5:4] ^= 2'b11;
      default: ;
    endcase
    return word;
  endfunction

  function automatic void random_request(int port, int fetch_percent);
    int index;
    int way;
    logic [182:0] data;
    index = below(256);
    if (below(100) < fetch_percent) begin
      queue_request(port, 1'b0, '0, 0, index);
    end else if (REVISION == 1 && below(100) < 15) begin
      way = below(2);
      if (below(2) == 0) index = stash_row[way];
      queue_request(port, 1'b1, stash[way][127:0], int'(stash[way][133:128]), index);
    end else begin
      way = below(4);
      void'(way_decode(rows[index][192 * way +: 192], data));
      if (below(100) < 70) queue_request(port, 1'b1, data[127:0], int'(data[133:128]), index);
      else queue_request(port, 1'b1, draw_wide(), below(4), index);
    end
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (outstanding != 0 || waiting_size(0) + waiting_size(1) + waiting_size(2) != 0) begin
      @(post_clk);
      if (++waited > 20000) begin
        fail($sformatf("%0d requests never answered", outstanding));
        return;
      end
    end
    repeat (4) @(post_clk);
  endtask

  // DIRECTED TIMING
  // One request on an idle bank, then one per port in the same cycle: the three are granted
  // in consecutive cycles, node fetches first.
  task automatic timing_checks();
    longint first;
    int order [3];
    wait_idle();
    request_percent = 100;
    for (int p = 0; p < PORTS; p++) begin
      check_exact = 1'b1;
      random_request(p, 50);
      wait_idle();
      check_exact = 1'b0;
      if (last_credit[p] - sent[(next_slot + 63) % 64].presented != CREDIT_CYCLES)
        fail($sformatf("credit of port %0d after %0d cycles, expected %0d", p,
                       last_credit[p] - sent[(next_slot + 63) % 64].presented, CREDIT_CYCLES));
    end

    for (int fetch_port = 0; fetch_port < PORTS; fetch_port++) begin
      pause = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (p == fetch_port) queue_request(p, 1'b0, '0, 0, below(256));
        else random_request(p, 0);
      end
      @(post_clk);
      pause = 1'b0;
      wait_idle();
      for (int i = 0; i < 3; i++) order[i] = (next_slot + 61 + i) % 64;
      first = sent[order[0]].presented;
      for (int i = 0; i < 3; i++) begin
        if (sent[order[i]].presented != first)
          fail("requests of one cycle were not presented together");
        if (!sent[order[i]].probe && response_cycle[order[i]] != first + RSP_CYCLES)
          fail($sformatf("node fetch answered after %0d cycles, not first", response_cycle[order[i]] - first));
      end
      for (int i = 0; i < 3; i++)
        for (int j = i + 1; j < 3; j++)
          if (response_cycle[order[i]] == response_cycle[order[j]]
              || response_cycle[order[i]] > first + RSP_CYCLES + 2
              || response_cycle[order[j]] > first + RSP_CYCLES + 2)
            fail("three requests were not granted in three consecutive cycles");
    end
  endtask

  // A full stream on every port keeps one grant in every cycle.
  task automatic saturation();
    longint start;
    int taken;
    real rate;
    wait_idle();
    request_percent = 100;
    for (int i = 0; i < 600; i++) for (int p = 0; p < PORTS; p++) random_request(p, 30);
    repeat (40) @(post_clk);
    start = cycle;
    taken = responses;
    repeat (400) @(post_clk);
    rate = real'(responses - taken) / real'(cycle - start);
    $display("FIGURE bank_grants_per_cycle %0.3f", rate);
    if (rate < 0.99) fail($sformatf("saturated bank grants %0.3f per cycle", rate));
    wait_idle();
  endtask

  // A lone probe behind streams of node fetches on the two other ports is granted once its head
  // has aged, on each port in turn, so every port's age counter is seen to reach the limit.
  task automatic aging();
    int worst;
    worst = 0;
    for (int lone = 0; lone < PORTS; lone++) begin
      wait_idle();
      request_percent = 100;
      max_latency = 0;
      for (int i = 0; i < 200; i++) begin
        queue_request((lone + 1) % PORTS, 1'b0, '0, 0, below(256));
        queue_request((lone + 2) % PORTS, 1'b0, '0, 0, below(256));
      end
      for (int i = 0; i < 8; i++) begin
        repeat (RSP_CYCLES + AGE_LIMIT + 8) @(post_clk);
        random_request(lone, 0);
      end
      wait_idle();
      if (max_latency > RSP_CYCLES + AGE_LIMIT + 2)
        fail($sformatf("a probe on port %0d took %0d cycles behind streams of node fetches", lone, max_latency));
      if (max_latency > worst) worst = max_latency;
    end
    $display("FIGURE bank_probe_latency_behind_fetches %0d", worst);
  endtask

  // Probes of one row while it is rewritten see the old or the new content, and the new one
  // once the commit is done.
  task automatic write_under_traffic();
    int row;
    logic [767:0] data;
    logic [182:0] way;
    wait_idle();
    request_percent = 70;
    for (int round = 0; round < 6; round++) begin
      row = below(256);
      data = random_row(row);
      void'(way_decode(rows[row][0 +: 192], way));
      for (int i = 0; i < 60; i++) begin
        queue_request(i % 3, 1'b1, way[127:0], int'(way[133:128]), row);
        if (i % 4 == 0) random_request((i + 1) % 3, 30);
      end
      repeat (5 + below(20)) @(post_clk);
      write_row_word(row, data);
      wait_idle();
    end
  endtask

  // Every single flip of every way and of a node is corrected, and neighbouring double flips
  // are flagged. Each way hits its own probe, so a wrongly corrected bit changes the rule.
  task automatic flip_sweep();
    logic [767:0] clean;
    logic [767:0] data;
    logic [127:0] value [4];
    logic [127:0] wide;
    logic [63:0]  node;
    int row;
    wait_idle();
    request_percent = 100;
    row = 77;
    clean = '0;
    for (int w = 0; w < 4; w++) begin
      value[w] = draw_wide();
      clean[192 * w +: 192] = way_word(way_data(value[w], w, 1000 + 37 * w));
    end
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 192; b++) begin
        data = clean;
        data[192 * w + b] = ~data[192 * w + b];
        if (b % 3 == 0 && b < 191) data[192 * w + b + 1] = ~data[192 * w + b + 1];
        write_row_word(row, data);
        queue_request(b % 3, 1'b1, value[w], w, row);
        wait_idle();
      end
    end
    write_row_word(row, clean);

    wide = draw_wide();
    node = node_word(wide[55:0]);
    for (int b = 0; b < 64; b++) begin
      write_node_word(row, node ^ (64'd1 << b));
      queue_request(b % 3, 1'b0, '0, 0, row);
      wait_idle();
    end

    // every double flip of the node word, four fetches in flight at a time
    for (int a = 0; a < 64; a++) begin
      for (int b = a + 1; b < 64; b += 4) begin
        for (int k = 0; k < 4 && b + k < 64; k++)
          write_node_word(128 + k, node ^ (64'd1 << a) ^ (64'd1 << (b + k)));
        for (int k = 0; k < 4 && b + k < 64; k++) queue_request(k % 3, 1'b0, '0, 0, 128 + k);
        wait_idle();
      end
    end
    for (int k = 0; k < 4; k++) write_node_word(128 + k, random_node());
    write_node_word(row, node);
  endtask

  // STASH
  // Final revision. Each entry in turn holds the key of a way with a rule ID below, equal to and
  // above the way's, then a key that no way holds, then one with another subtable ID, and both
  // entries hold one key. Every probe's answer follows the shadow, so each case is checked as it
  // is answered.
  task automatic stash_priority();
    logic [767:0] data;
    logic [127:0] value [4];
    logic [182:0] other;
    int row;
    int rules [3] = '{1495, 1500, 1505};
    wait_idle();
    request_percent = 100;
    row = 90;
    data = '0;
    for (int w = 0; w < 4; w++) begin
      value[w] = draw_wide();
      data[192 * w +: 192] = way_word(way_data(value[w], w, 1200 + 100 * w));
    end
    write_row_word(row, data);
    for (int entry = 0; entry < 2; entry++) begin
      write_stash_word(1 - entry, '0);
      for (int w = 0; w < 4; w++) begin
        foreach (rules[i]) begin
          write_stash_word(entry, way_data(value[w], w, rules[i] - 300 + 100 * w));
          for (int p = 0; p < PORTS; p++) queue_request(p, 1'b1, value[w], w, row);
          wait_idle();
        end
      end
      write_stash_word(entry, way_data(draw_wide(), 2, 77));
      queue_request(0, 1'b1, stash[entry][127:0], 2, row);
      queue_request(1, 1'b1, stash[entry][127:0], 3, row);
      write_stash_word(entry, way_data(value[3], 2, 1000));
      queue_request(2, 1'b1, value[3], 3, row);
      other = way_data(value[3], 3, 900);
      other[150] = 1'b0;
      write_stash_word(entry, other);
      queue_request(0, 1'b1, value[3], 3, row);
      wait_idle();
    end
    for (int order = 0; order < 2; order++) begin
      write_stash_word(order, way_data(value[2], 2, 1250));
      write_stash_word(1 - order, way_data(value[2], 2, 1240));
      for (int p = 0; p < PORTS; p++) queue_request(p, 1'b1, value[2], 2, row);
      write_stash_word(1 - order, way_data(value[2], 2, 1250));
      for (int p = 0; p < PORTS; p++) queue_request(p, 1'b1, value[2], 2, row);
      wait_idle();
    end

    // ECC errors in the ways beside a stash hit: way 0 uncorrectable, way 2 corrected
    data[5:4] ^= 2'b11;
    data[384 + 17] ^= 1'b1;
    write_row_word(row, data);
    for (int w = 0; w < 4; w++) begin
      write_stash_word(w % 2, way_data(value[w], w, 1100 + w));
      queue_request(w % 3, 1'b1, value[w], w, row);
      wait_idle();
    end
  endtask

  // A rule moves between a row and the stash under a stream of probes of its bucket, in the
  // driver's order: the new place is written before the old one is cleared. Every probe sees
  // the row and the stash as of its own grant, so none of them misses the rule.
  task automatic stash_moves();
    logic [767:0] with_rule;
    logic [767:0] without_rule;
    logic [127:0] value;
    logic [182:0] rule;
    logic [182:0] empty;
    int row;
    int entry;
    wait_idle();
    row = 150;
    value = draw_wide();
    rule = way_data(value, 9, 4321);
    empty = rule;
    empty[150] = 1'b0;
    without_rule = '0;
    for (int w = 0; w < 4; w++) without_rule[192 * w +: 192] = way_word(way_data(draw_wide(), 9, 2000 + w));
    with_rule = without_rule;
    with_rule[192 * 3 +: 192] = way_word(rule);
    write_row_word(row, with_rule);
    stash_misses = 0;
    request_percent = 80;
    for (int round = 0; round < 8; round++) begin
      entry = round % 2;
      for (int i = 0; i < 270; i++) queue_request(i % 3, 1'b1, value, 9, row);
      repeat (4 + below(8)) @(post_clk);
      write_stash_word(entry, rule);
      write_row_word(row, without_rule);
      repeat (below(6)) @(post_clk);
      write_row_word(row, with_rule);
      write_stash_word(entry, empty);
      wait_idle();
    end
    $display("FIGURE bank_stash_move_misses %0d", stash_misses);
    if (stash_misses != 0) fail($sformatf("%0d probes missed a rule moved between the stash and its row", stash_misses));

    // An entry that alone holds the key changes its answer under the same stream, so the probes
    // granted just before and just after each commit tell whether it was applied in time.
    value = draw_wide();
    for (int round = 0; round < 12; round++) begin
      entry = round % 2;
      rule = way_data(value, 9, 4000 + round);
      rule[150] = round % 3 != 2;
      for (int i = 0; i < 60; i++) queue_request(i % 3, 1'b1, value, 9, row);
      repeat (6 + below(6)) @(post_clk);
      write_stash_word(entry, rule);
      wait_idle();
    end
  endtask

  // MAIN
  int      seed;

  initial begin
    bit error;
    logic [182:0] entry_data;
    init_codes();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'hC0FF_EE12_3456_789B ^ (64'(seed) << 7);
    rst_n = 1'b0;
    req_valid = '0;
    req_data = '0;
    valid_next = '0;
    data_next = '0;
    cfg_valid = 1'b0;
    cfg_op = '0;
    cfg_addr = '0;
    cfg_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    pause = 1'b0;
    request_percent = 100;
    next_slot = 0;
    outstanding = 0;
    responses = 0;
    max_latency = 0;
    check_exact = 1'b0;
    write_open = 1'b0;
    stash_open = 1'b0;
    stash_misses = 0;
    for (int e = 0; e < 2; e++) begin
      stash[e] = '0;
      stash_row[e] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = QUEUE_DEPTH;
      last_credit[p] = 0;
    end
    for (int s = 0; s < 64; s++) slot_busy[s] = 1'b0;

    repeat (RESET_CYCLES) @(post_clk);
    rst_n = 1'b1;
    repeat (4) @(post_clk);

    // every row and node, so that no access reads an unwritten word
    for (int i = 0; i < 256; i++) write_row_word(i, random_row(i));
    for (int i = 0; i < 256; i++) write_node_word(i, random_node());

    // refused commits: a missing word, and a second commit with nothing staged
    write_row_word(5, random_row(5), 1'b1, 13);
    write_node_word(9, random_node(), 1'b1, 1);
    write_node_word(9, random_node());
    cfg_send(CFG_COMMIT_B, 9, 32'h0, error);
    if (!error) fail("a node commit with nothing staged was performed");
    // The base revision refuses a stash commit whatever was staged. The final one needs words 0
    // to 5, and software writes both entries after power-up.
    for (int e = 0; e < 2; e++) begin
      void'(way_decode(rows[10 + e][0 +: 192], entry_data));
      entry_data[149:134] = 16'(below(300));
      entry_data[150] = 1'b1;
      stash_row[e] = 10 + e;
      write_stash_word(e, entry_data, REVISION == 0);
    end
    if (REVISION == 1) begin
      write_stash_word(1, way_data(draw_wide(), 1, 5), 1'b1, 3);
      cfg_send(CFG_COMMIT_STASH, 1, 32'h0, error);
      if (!error) fail("a stash commit with nothing staged was performed");
    end

    flip_sweep();
    timing_checks();
    saturation();
    aging();
    write_under_traffic();
    if (REVISION == 1) begin
      stash_priority();
      stash_moves();
      void'(way_decode(rows[10][0 +: 192], entry_data));
      entry_data[150] = 1'b1;
      write_stash_word(0, entry_data);
      write_stash_word(1, way_data(row_value[11][1], 1, 3));
      stash_row[1] = 11;
    end

    // random traffic on every port with random rates
    request_percent = 60;
    for (int i = 0; i < 1500; i++) random_request(below(3), 40);
    wait_idle();

    // a reset with requests in flight returns every credit and answers nothing more
    for (int i = 0; i < 30; i++) random_request(i % 3, 40);
    repeat (6) @(post_clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(post_clk);
    waiting0.delete();
    waiting1.delete();
    waiting2.delete();
    for (int p = 0; p < PORTS; p++) credits[p] = QUEUE_DEPTH;
    for (int s = 0; s < 64; s++) slot_busy[s] = 1'b0;
    outstanding = 0;
    rst_n = 1'b1;
    repeat (4) @(post_clk);
    for (int i = 0; i < 300; i++) random_request(i % 3, 40);
    wait_idle();

    $display("%0d responses, %0d cycles", responses, cycle);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(1ms);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
