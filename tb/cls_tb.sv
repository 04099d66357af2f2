module cls_tb;
  import cls_pkg::*;
  import cls_tb_pkg::*;

  // LIMITS
  localparam int RESULT_LAST    = 2;       // a result may still pass at edge F+2
  localparam int KEY_CLOSED     = 2;       // key_ready is low from F+1 until R+2
  localparam int CORE_RESET_MIN = 16;      // clk cycles
  localparam int AXI_RESET_MIN  = 4;       // aclk cycles
  localparam int AXI_TIMEOUT    = 4000;    // aclk cycles for one transfer
  localparam int RESULT_TIMEOUT = 4000;    // clk cycles without a result while one is owed
  localparam int MAX_ITEMS      = 512;
  localparam int MAX_KEYS       = 8192;
  localparam int COUNT_WORDS    = 24;      // per stream in counts.hex
  localparam int WARM_KEYS      = 256;     // keys left out of a throughput figure
  localparam int ACCESS_CYCLES  = 15;      // round trip, port pipeline and rescheduling of one access

  // CLOCKS AND RESETS
  real     period_ns;
  real     half_high;
  real     half_low;
  logic    clk;
  logic    aclk;
  logic    rst_n;
  logic    aresetn;
  longint  cycle;
  realtime last_post_aclk;
  real     skew_ns;
  event    pre_clk;                        // just before a clk edge: the bench samples
  event    post_clk;                       // just after it: the bench drives
  event    pre_aclk;
  event    post_aclk;

  // DUT PORTS
  logic                  key_valid;
  logic                  key_ready;
  logic [KEY_W-1:0]      key_data;
  logic [TAG_W-1:0]      key_tag;
  logic                  res_valid;
  logic                  res_ready;
  logic [TAG_W-1:0]      res_tag;
  logic                  res_hit;
  logic [RULE_W-1:0]     res_rule;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [15:0]           axi_awaddr;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [31:0]           axi_wdata;
  logic [3:0]            axi_wstrb;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [15:0]           axi_araddr;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  scan_en;
  logic [TOP_SCAN_W-1:0] scan_in;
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

  // The bench samples every port shortly before a rising edge and drives shortly after it,
  // so its view never depends on the order in which the simulator runs processes of one
  // edge. Both clocks change in one statement sequence.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    half_high = $rtoi(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    skew_ns = period_ns / 10.0;
    cycle = 0;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #((half_low - skew_ns) * 1ns);
      -> pre_clk;
      if (!aclk) -> pre_aclk;
      #(skew_ns * 1ns);
      aclk = ~aclk;
      clk = 1'b1;
      #(skew_ns * 1ns);
      cycle++;
      -> post_clk;
      if (aclk) begin
        last_post_aclk = $realtime;
        -> post_aclk;
      end
      #((half_high - skew_ns) * 1ns);
      clk = 1'b0;
    end
  end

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

  // RANDOM NUMBERS
  // The states are public because Verilator 5.046 with --output-split-cfuncs otherwise turns
  // them into locals of each split process, which restart from zero on every call and leave
  // the feeder with all-zero traffic keys, no gaps and no result backpressure.
  logic [63:0] main_random /*verilator public_flat_rw*/;
  logic [63:0] feed_random /*verilator public_flat_rw*/;
  logic [63:0] ready_random /*verilator public_flat_rw*/;

  function automatic logic [31:0] draw(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    return int'(draw(state) % 32'(limit));
  endfunction

  function automatic logic [127:0] draw_key(inout logic [63:0] state);
    logic [127:0] key;
    for (int i = 0; i < 4; i++) key[32 * i +: 32] = draw(state);
    return key;
  endfunction

  // SHADOW TABLES
  // What the block holds after each performed commit, read by the walk below.
  logic [63:0]  shadow_node [1024];
  logic [767:0] shadow_row  [1024];
  logic [255:0] shadow_desc [64];
  logic [15:0]  shadow_best [64];
  logic [55:0]  shadow_root;
  logic [182:0] shadow_stash [8];          // final revision, entry 2b + e of bank b
  bit           node_written [1024];
  bit           row_written  [1024];
  bit           desc_written [64];

  // a commit in flight: keys in flight may see it or not
  bit           change_valid;
  int           change_kind;
  int           change_index;
  logic [767:0] change_data;

  function automatic logic [63:0] node_at(int address, bit with_change);
    if (with_change && change_valid && change_kind == KIND_NODE && change_index == address)
      return change_data[63:0];
    if (!node_written[address]) fail($sformatf("bench walk reads node %0d, never written", address));
    return shadow_node[address];
  endfunction

  function automatic logic [767:0] row_at(int address, bit with_change);
    if (with_change && change_valid && change_kind == KIND_ROW && change_index == address)
      return change_data;
    if (!row_written[address]) fail($sformatf("bench walk reads row %0d, never written", address));
    return shadow_row[address];
  endfunction

  function automatic logic [255:0] desc_at(int sub, bit with_change);
    if (with_change && change_valid && change_kind == KIND_DESC && change_index == sub)
      return change_data[255:0];
    if (!desc_written[sub]) fail($sformatf("bench walk reads descriptor %0d, never written", sub));
    return shadow_desc[sub];
  endfunction

  function automatic logic [15:0] best_at(int sub, bit with_change);
    if (with_change && change_valid && change_kind == KIND_DESC && change_index == sub)
      return change_data[157:142];
    return shadow_best[sub];
  endfunction

  function automatic logic [182:0] stash_at(int index, bit with_change);
    if (with_change && change_valid && change_kind == KIND_STASH && change_index == index)
      return change_data[182:0];
    return shadow_stash[index];
  endfunction

  function automatic logic [55:0] root_at(bit with_change);
    if (with_change && change_valid && change_kind == KIND_ROOT) return change_data[55:0];
    return shadow_root;
  endfunction

  function automatic void apply_item(int kind, int index, logic [767:0] data);
    case (kind)
      KIND_ROW: begin
        shadow_row[index] = data;
        row_written[index] = 1'b1;
      end
      KIND_NODE: begin
        shadow_node[index] = data[63:0];
        node_written[index] = 1'b1;
      end
      KIND_DESC: begin
        shadow_desc[index] = data[255:0];
        shadow_best[index] = data[157:142];
        desc_written[index] = 1'b1;
      end
      KIND_STASH: shadow_stash[index] = data[182:0];
      default: shadow_root = data[55:0];
    endcase
  endfunction

  // EXPECTED ERROR COUNTS
  int          expected_count [4][4];
  logic [31:0] expected_first [4];
  bit          first_open [4];       // several indexes failed, so the first is not fixed
  int          expected_depth;
  int          expected_errors;
  int          walked_keys;
  int          walked_accesses;
  int          walked_probes;

  function automatic void clear_expected_counts();
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) expected_count[b][k] = 0;
      expected_first[b] = 0;
      first_open[b] = 1'b0;
    end
    expected_depth = 0;
    expected_errors = 0;
  endfunction

  function automatic void count_event(int bank, int kind, int amount, bit node, int index);
    logic [31:0] word;
    expected_count[bank][kind] += amount;
    if (expected_count[bank][kind] > 16'hFFFF) expected_count[bank][kind] = 16'hFFFF;
    if (amount == 0) return;
    word = {1'b1, 22'b0, node, 8'(index)};
    if (expected_first[bank] == 0) expected_first[bank] = word;
    else if (expected_first[bank] != word) first_open[bank] = 1'b1;
  endfunction

  // THE WALK
  function automatic void walk(input logic [127:0] key, input bit with_change, input bit record,
                               output logic hit, output logic [15:0] rule);
    logic [55:0]  node;
    logic [55:0]  data;
    logic [9:0]   address;
    logic [255:0] desc;
    logic [767:0] row_word;
    logic [182:0] way;
    logic [182:0] entry;
    logic [127:0] masked;
    int           status;
    int           fetched;
    int           count;
    int           sub [4];
    int           corrected;
    int           uncorrectable;
    bit           found;
    logic [15:0]  best;
    bit           stop;

    hit = 1'b0;
    rule = 16'h0;
    node = root_at(with_change);
    fetched = 0;
    if (record) walked_keys++;

    while (!node[55]) begin
      if (fetched == MAX_DEPTH) begin
        rule = RULE_ERROR;
        if (record) expected_depth++;
        return;
      end
      address = child_address(node, key);
      status = node_decode(node_at(int'(address), with_change), data);
      if (record) begin
        walked_accesses++;
        count_event(int'(address[1:0]), NODE_CE, int'(status == 1), 1'b1, int'(address[9:2]));
        count_event(int'(address[1:0]), NODE_UE, int'(status == 2), 1'b1, int'(address[9:2]));
      end
      if (status == 2) begin
        rule = RULE_ERROR;
        return;
      end
      node = data;
      fetched++;
    end

    count = int'(node[2:0]);
    if (count > 4) count = 4;
    for (int i = 0; i < 4; i++) sub[i] = int'(node[3 + 6 * i +: 6]);
    found = 1'b0;
    best = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      desc = desc_at(sub[i], with_change);
      masked = key & desc[127:0];
      address = bucket_row(desc, key);
      row_word = row_at(int'(address), with_change);
      corrected = 0;
      uncorrectable = 0;
      for (int w = 0; w < 4; w++) begin
        status = way_decode(row_word[192 * w +: 192], way);
        if (status == 1) corrected++;
        if (status == 2) uncorrectable++;
        if (status != 2 && way[150] && int'(way[133:128]) == sub[i] && way[127:0] == masked) begin
          if (!found || way[149:134] < best) best = way[149:134];
          found = 1'b1;
        end
      end
      // The two stash entries of the row's bank are compared beside its ways.
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        entry = stash_at(2 * int'(address[1:0]) + e, with_change);
        if (entry[150] && int'(entry[133:128]) == sub[i] && entry[127:0] == masked) begin
          if (!found || entry[149:134] < best) best = entry[149:134];
          found = 1'b1;
        end
      end
      if (record) begin
        walked_accesses++;
        walked_probes++;
        count_event(int'(address[1:0]), ROW_CE, corrected, 1'b0, int'(address[9:2]));
        count_event(int'(address[1:0]), ROW_UE, uncorrectable, 1'b0, int'(address[9:2]));
      end
      if (uncorrectable != 0) begin
        rule = RULE_ERROR;
        return;
      end
      if (found) begin
        // Leaves list subtables by ascending best rule ID, so the next one alone decides.
        stop = (i + 1 >= count) || (best_at(sub[i + 1], with_change) >= best);
        if (stop) break;
      end
    end
    hit = found;
    rule = found ? best : 16'h0;
  endfunction

  // MERGE WINDOW
  logic [127:0] window_key [4];
  int           window_fill;

  function automatic bit in_window(logic [127:0] key);
    for (int i = 0; i < window_fill; i++) begin
      if (window_key[i] == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void window_push(logic [127:0] key);
    for (int i = 3; i > 0; i--) window_key[i] = window_key[i - 1];
    window_key[0] = key;
    if (window_fill < 4) window_fill++;
  endfunction

  // RESULTS OWED
  typedef struct {
    logic [127:0] key;
    logic [23:0]  tag;
    logic         hit;
    logic [15:0]  rule;
    bit           alt;
    logic         alt_hit;
    logic [15:0]  alt_rule;
    int           epoch;
    int           model_index;
  } owed_t;

  owed_t owed [$];
  int    epoch;
  int    slot_tail;                        // walker slot of the next key, counted from the last core reset
  int    results_taken;
  int    keys_accepted;
  int    hits_accepted;
  int    sequence_number;

  function automatic logic [23:0] tag_of(int number);
    return 24'(number * 32'h9E3779);
  endfunction

  // CASE VECTORS
  logic [783:0] case_config [MAX_ITEMS];
  logic [151:0] case_keys   [MAX_KEYS];
  logic [43:0]  case_expect [MAX_KEYS];
  logic [31:0]  case_counts [8 * COUNT_WORDS];
  logic [31:0]  case_sizes  [16];
  int           case_items;
  int           case_streams;
  int           stream_first [8];
  int           stream_length [8];
  longint       accept_cycle [MAX_KEYS];

  function automatic void accept_key(logic [127:0] key, logic [23:0] tag, int model_index);
    owed_t entry;
    bit    merged;
    logic [43:0] want;
    merged = in_window(key);
    walk(key, 1'b0, !merged, entry.hit, entry.rule);
    entry.alt = change_valid;
    entry.alt_hit = entry.hit;
    entry.alt_rule = entry.rule;
    if (change_valid) walk(key, 1'b1, 1'b0, entry.alt_hit, entry.alt_rule);
    window_push(key);
    if (!entry.hit && entry.rule == RULE_ERROR) expected_errors++;
    entry.key = key;
    entry.tag = tag;
    entry.epoch = epoch;
    entry.model_index = model_index;
    if (model_index >= 0) begin
      want = case_expect[model_index];
      accept_cycle[model_index] = cycle;
      if (want[40:17] != tag || want[16] != entry.hit || want[15:0] != entry.rule)
        fail($sformatf("bench: model and shadow disagree on key %0d (model %0b/%h, shadow %0b/%h)",
                       model_index, want[16], want[15:0], entry.hit, entry.rule));
    end
    owed.push_back(entry);
    keys_accepted++;
    slot_tail = (slot_tail + 1) % SLOTS;
    if (entry.hit) hits_accepted++;
  endfunction

  // KEY FEEDER
  typedef struct {
    logic [127:0] key;
    logic [23:0]  tag;
    int           model_index;
  } feed_t;

  feed_t        feed_queue [$];
  bit           presenting;
  feed_t        current;
  int           gap;
  int           gap_percent;         // chance of idle cycles before a key
  int           ready_percent;       // chance of res_ready in a cycle
  bit           hold_results;
  bit           traffic_on;
  int           traffic_mode;        // 0 pool with repeats, 1 flow A every fourth key, 2 random keys
  logic [127:0] traffic_a;
  int           traffic_count;
  logic [127:0] recent [4];

  // pool keys of the bench's own table
  logic [127:0] pool [64];
  int           pool_size;

  function automatic logic [127:0] traffic_key();
    logic [127:0] key;
    traffic_count++;
    case (traffic_mode)
      1: key = (traffic_count % 4 == 0) ? traffic_a : draw_key(feed_random);
      2: key = draw_key(feed_random);
      default: begin
        if (below(feed_random, 100) < 20) key = recent[below(feed_random, 4)];
        else key = pool[below(feed_random, pool_size)];
      end
    endcase
    for (int i = 3; i > 0; i--) recent[i] = recent[i - 1];
    recent[0] = key;
    return key;
  endfunction

  // CLK DOMAIN: FEEDER, CHECKER AND PORT RULES
  bit     judging;                          // outputs are judged once the first reset has ended
  int     core_age;                         // 1 at edge F
  int     release_age;                      // 1 at edge R
  int     axi_core_state;                   // 1 after F, 2 while the AXI port must be closed
  int     quiet_cycles;
  logic   last_res_stall;
  logic [40:0] last_res_word;
  logic   ready_next;

  always @(post_clk) begin
    key_valid = presenting;
    key_data = current.key;
    key_tag = current.tag;
    res_ready = ready_next;
  end

  always @(pre_clk) begin
    owed_t entry;
    bit    match;

    if (!rst_n) begin
      core_age++;
      release_age = 0;
    end else begin
      if (core_age != 0) begin
        release_age = 1;
        judging = 1'b1;
      end
      else if (release_age != 0 && release_age < 100) release_age++;
      core_age = 0;
    end

    // AXI port closed by the core reset
    if (core_age == 1 && judging) axi_core_state = 1;
    if (!aclk) begin
      if (axi_core_state == 2) begin
        if (axi_awready || axi_wready || axi_arready) fail("AXI port ready while the core reset is in effect");
        if (release_age >= 3) axi_core_state = 0;
      end else if (axi_core_state == 1) begin
        axi_core_state = 2;
      end
    end

    // results
    if (res_valid && res_ready && judging) begin
      if (!rst_n && core_age > RESULT_LAST + 1) begin
        fail("result delivered while the core is in reset");
      end else if (owed.size() == 0) begin
        fail($sformatf("result with no key owed (tag %h)", res_tag));
      end else begin
        entry = owed.pop_front();
        match = res_tag == entry.tag && res_hit == entry.hit && res_rule == entry.rule;
        if (entry.alt) match |= res_tag == entry.tag && res_hit == entry.alt_hit
                                && res_rule == entry.alt_rule;
        if (!match) begin
          if (entry.alt)
            fail($sformatf("result tag %h hit %0b rule %h, expected tag %h with %0b/%h or %0b/%h",
                           res_tag, res_hit, res_rule, entry.tag, entry.hit, entry.rule,
                           entry.alt_hit, entry.alt_rule));
          else
            fail($sformatf("result tag %h hit %0b rule %h, expected tag %h hit %0b rule %h (key %h)",
                           res_tag, res_hit, res_rule, entry.tag, entry.hit, entry.rule, entry.key));
        end
        results_taken++;
      end
    end

    // result port holds a stalled result
    if (judging && rst_n && core_age == 0 && last_res_stall) begin
      if (!res_valid) fail("res_valid fell before res_ready");
      else if ({res_tag, res_hit, res_rule} != last_res_word) fail("result changed while stalled");
    end
    last_res_stall = res_valid && !res_ready && rst_n;
    last_res_word = {res_tag, res_hit, res_rule};

    // keys
    if (key_valid && key_ready) begin
      if (!rst_n) begin
        if (core_age > KEY_CLOSED - 1) fail("key accepted while the core is in reset");
      end else if (release_age != 0 && release_age <= 3) begin
        fail("key accepted before edge R+3");
      end else begin
        accept_key(current.key, current.tag, current.model_index);
      end
      presenting = 1'b0;
      gap = (gap_percent > 0 && below(feed_random, 100) < gap_percent) ? 1 + below(feed_random, 6) : 0;
    end
    if (judging && ((!rst_n && core_age >= KEY_CLOSED) || (release_age != 0 && release_age <= 3)) && key_ready)
      fail("key_ready high while the core reset is in effect");

    // Results not delivered by edge F+2 are dropped.
    if (!rst_n && core_age == RESULT_LAST + 1) begin
      owed.delete();
      slot_tail = 0;
      shadow_root = EMPTY_ROOT;
      window_fill = 0;
      clear_expected_counts();
    end

    // next key
    if (!presenting) begin
      if (gap > 0) begin
        gap--;
      end else if (feed_queue.size() > 0) begin
        current = feed_queue.pop_front();
        presenting = 1'b1;
      end else if (traffic_on) begin
        current.key = traffic_key();
        current.tag = tag_of(sequence_number);
        current.model_index = -1;
        sequence_number++;
        presenting = 1'b1;
      end
    end

    // result backpressure
    if (hold_results) ready_next = 1'b0;
    else ready_next = ready_percent >= 100 || below(ready_random, 100) < ready_percent;

    // progress
    if (owed.size() != 0 && rst_n && res_ready && !(res_valid && res_ready)) quiet_cycles++;
    else if (owed.size() == 0 || (res_valid && res_ready)) quiet_cycles = 0;
    if (quiet_cycles > RESULT_TIMEOUT) begin
      fail($sformatf("no result for %0d cycles with %0d owed", RESULT_TIMEOUT, owed.size()));
      quiet_cycles = 0;
    end
  end

  // ACLK DOMAIN PORT RULES
  int axi_age;

  always @(pre_aclk) begin
    // The readies are registered, so the first edge with aresetn low still shows the old value; AXI masters hold their valids low in reset.
    if (judging && axi_age != 0 && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("AXI port ready (aw %0b w %0b ar %0b) at edge %s of the AXI reset", axi_awready, axi_wready, axi_arready, !aresetn ? $sformatf("G+%0d", axi_age) : "H"));
    if (!aresetn) axi_age++;
    else axi_age = 0;
  end

  // AXI4-LITE MASTER
  bit     axi_w_taken;            // the last write's W handshake, for reset placement
  longint axi_w_cycle;

  task automatic aclk_align();
    if ($realtime != last_post_aclk) @(post_aclk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp, output bit aborted);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int waited;
    aborted = 1'b0;
    resp = 2'b11;
    axi_w_taken = 1'b0;
    aclk_align();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(pre_aclk);
      aw_now = axi_awvalid && axi_awready && aresetn;
      w_now = axi_wvalid && axi_wready && aresetn;
      @(post_aclk);
      if (!aresetn) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (aw_now) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
        axi_w_taken = 1'b1;
        axi_w_cycle = cycle;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(pre_aclk);
      aw_now = axi_bvalid && axi_bready && aresetn;
      if (aw_now) resp = axi_bresp;
      @(post_aclk);
      if (!aresetn) begin
        axi_bready = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (aw_now) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", address));
        aborted = 1'b1;
        break;
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] resp, output bit aborted);
    int waited;
    bit now;
    aborted = 1'b0;
    resp = 2'b11;
    data = '0;
    aclk_align();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    forever begin
      @(pre_aclk);
      now = axi_arvalid && axi_arready && aresetn;
      @(post_aclk);
      if (!aresetn) begin
        axi_arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (now) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", address));
        axi_arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(pre_aclk);
      now = axi_rvalid && axi_rready && aresetn;
      if (now) begin
        data = axi_rdata;
        resp = axi_rresp;
      end
      @(post_aclk);
      if (!aresetn) begin
        axi_rready = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (now) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no data", address));
        aborted = 1'b1;
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] want = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit aborted;
    axi_write(address, data, strobe, resp, aborted);
    if (aborted) fail($sformatf("AXI write to %h aborted", address));
    else if (resp != want) fail($sformatf("AXI write to %h: response %0d, expected %0d", address, resp, want));
  endtask

  task automatic read_expect(input logic [15:0] address, output logic [31:0] data,
                             input logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    bit aborted;
    axi_read(address, data, resp, aborted);
    if (aborted) fail($sformatf("AXI read of %h aborted", address));
    else if (resp != want) fail($sformatf("AXI read of %h: response %0d, expected %0d", address, resp, want));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    read_expect(address, data);
    if (data != want) fail($sformatf("%s reads %h, expected %h", name, data, want));
  endtask

  // DRIVER
  function automatic logic [31:0] select_word(int kind, int index);
    return {13'b0, 3'(kind), 6'b0, 10'(index)};
  endfunction

  task automatic stage_words(int kind, logic [767:0] data, int first, int last,
                            logic [1:0] want = RESP_OKAY);
    for (int w = first; w <= last; w++) write_expect(REG_DATA + 16'(4 * w), data[32 * w +: 32], want);
  endtask

  // COMMIT ignores its write data, so each commit sends a word of its own, which must never reach a
  // staging word.
  function automatic logic [31:0] commit_data();
    return 32'h6D2B_79F5 ^ (32'(epoch + 1) * 32'h9E37_79B1);
  endfunction

  // A commit waits for every key accepted before the previous commit to retire, so each
  // key in flight has at most the old and the new content to choose from.
  task automatic settle();
    bit old;
    forever begin
      old = 1'b0;
      foreach (owed[i]) if (owed[i].epoch != epoch) old = 1'b1;
      if (!old) break;
      @(post_clk);
    end
  endtask

  task automatic commit(int kind, int index, logic [767:0] data, logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    bit aborted;
    settle();

    // A refused commit writes nothing, so keys in flight across it get no second result.
    change_valid = want == RESP_OKAY;
    change_kind = kind;
    change_index = index;
    change_data = data;
    if (change_valid) begin
      foreach (owed[i]) begin
        owed[i].alt = 1'b1;
        walk(owed[i].key, 1'b1, 1'b0, owed[i].alt_hit, owed[i].alt_rule);
      end
    end

    axi_write(REG_COMMIT, commit_data(), 4'hF, resp, aborted);
    if (aborted) fail("COMMIT aborted");
    else if (resp != want) fail($sformatf("COMMIT of kind %0d index %0d: response %0d, expected %0d",
                                          kind, index, resp, want));
    if (!aborted && resp == RESP_OKAY) apply_item(kind, index, data);
    change_valid = 1'b0;
    window_fill = 0;
    epoch++;
  endtask

  task automatic write_item(int kind, int index, logic [767:0] data);
    write_expect(REG_SELECT, select_word(kind, index));
    stage_words(kind, data, 0, words_of(kind) - 1);
    commit(kind, index, data);
  endtask

  // COUNTERS
  task automatic check_counters(int stream);
    logic [31:0] data;
    logic [31:0] want;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        read_expect(REG_ERR_COUNT + 16'(16 * b + 4 * k), data);
        if (stream >= 0 && case_counts[stream * COUNT_WORDS + 4 * b + k] != 32'(expected_count[b][k]))
          fail($sformatf("bench: model count %0d and shadow count %0d differ, bank %0d kind %0d",
                         case_counts[stream * COUNT_WORDS + 4 * b + k], expected_count[b][k], b, k));
        if (data != 32'(expected_count[b][k]))
          fail($sformatf("ERR_COUNT bank %0d kind %0d reads %0d, expected %0d", b, k, data,
                         expected_count[b][k]));
      end
      read_expect(REG_FIRST_FAIL + 16'(4 * b), data);
      want = first_open[b] ? 32'hFFFF_FFFF : expected_first[b];
      if (stream >= 0 && case_counts[stream * COUNT_WORDS + 16 + b] != want)
        fail($sformatf("bench: model and shadow first failure differ in bank %0d", b));
      if (first_open[b] ? !data[31] : data != want)
        fail($sformatf("FIRST_FAIL bank %0d reads %h, expected %h", b, data, want));
    end
    read_expect(REG_ERR_DEPTH, data);
    if (stream >= 0 && case_counts[stream * COUNT_WORDS + 20] != 32'(expected_depth))
      fail("bench: model and shadow depth counts differ");
    if (data != 32'(expected_depth)) fail($sformatf("ERR_DEPTH reads %0d, expected %0d", data, expected_depth));
    read_expect(REG_ERR_RESULTS, data);
    if (stream >= 0 && case_counts[stream * COUNT_WORDS + 21] != 32'(expected_errors))
      fail("bench: model and shadow error result counts differ");
    if (data != 32'(expected_errors))
      fail($sformatf("ERR_RESULTS reads %0d, expected %0d", data, expected_errors));
  endtask

  task automatic clear_counters();
    write_expect(REG_ERR_CLEAR, 32'h1);
    clear_expected_counts();
  endtask

  // TRAFFIC CONTROL
  task automatic drain();
    traffic_on = 1'b0;
    while (feed_queue.size() != 0 || presenting || owed.size() != 0) @(post_clk);
    repeat (4) @(post_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(post_clk);
  endtask

  // RESETS
  task automatic core_reset(int length, int phase = -1);
    @(post_clk);
    if (phase >= 0) while (int'(aclk) != phase) @(post_clk);
    rst_n = 1'b0;
    repeat (length) @(post_clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int length);
    aclk_align();
    aresetn = 1'b0;
    repeat (length) @(post_aclk);
    aresetn = 1'b1;
  endtask

  // both start on one aclk edge; each ends at its own length
  task automatic both_reset(int core_length, int axi_length);
    aclk_align();
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (core_length) @(post_clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_length) @(post_aclk);
        aresetn = 1'b1;
      end
    join
  endtask

  // After a core reset software clears the sticky bit and writes the root again.
  task automatic recover_core(bit check_select = 1'b1);
    logic [31:0] data;
    read_expect(REG_STATUS, data);
    if (!data[0]) fail("STATUS bit 0 is clear after a core reset");
    write_expect(REG_STATUS, 32'h1);
    read_expect(REG_STATUS, data);
    if (data[0]) fail("STATUS bit 0 does not clear on a write of 1");
    if (check_select) read_check(REG_SELECT, SELECT_RESET, "SELECT after a core reset");
    write_item(KIND_ROOT, 0, {712'b0, image_root});
  endtask

  // THE BENCH'S OWN TABLE
  // Root cuts key[1:0] to nodes 4 to 7. Nodes 4 to 6 cut two more bits to leaves 8 to 19,
  // and node 7 is a leaf that the root selects directly. Eight subtables of two rows each
  // use rows 0 to 15, and rows 16 and 17 hold subtable 3 again with every rule ID plus one.
  logic [55:0]  image_root;
  logic [55:0]  image_node [32];
  logic [127:0] image_mask [8];
  logic [15:0]  image_best [8];
  logic [182:0] image_way [18][4];
  int           image_ways [18];
  int           next_rule [8];
  logic [127:0] flow_a;
  logic [15:0]  flow_a_rule [2];
  logic [55:0]  leaf7_version [2];
  logic [55:0]  node6_version [2];
  logic [55:0]  root_version [2];
  int           hot_row;
  int           hot_way;

  function automatic logic [127:0] mask_of(int choice);
    case (choice % 8)
      0: return {32'h0, 32'hFFFF_FFFF, 16'h0, 16'hFFFF, 8'hFF, 24'h0};
      1: return {32'h0, 32'hFFFF_FF00, 32'h0, 8'hFF, 24'h0};
      2: return {32'hFFFF_FFFF, 32'hFFFF_FFFF, 64'h0};
      3: return {32'hFFFF_0000, 32'h0, 16'h0, 16'hFFFF, 32'h0};
      4: return {32'h0, 32'hFFFF_0000, 64'h0};
      5: return {32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 16'hFFFF, 8'hFF, 24'h0};
      6: return {64'h0, 16'h0, 16'hFFFF, 8'hFF, 24'h0};
      default: return {32'hFF00_0000, 32'hFF00_0000, 64'h0};
    endcase
  endfunction

  function automatic logic [255:0] image_desc(int sub, int version);
    int base;
    base = (sub == 3 && version == 1) ? 16 : 2 * sub;
    return descriptor(image_mask[sub], base, 1, int'(image_best[sub]));
  endfunction

  function automatic logic [767:0] image_row(int address, int changed_way = -1);
    logic [767:0] word;
    logic [182:0] data;
    word = '0;
    for (int w = 0; w < image_ways[address]; w++) begin
      data = image_way[address][w];
      if (w == changed_way) data[149:134] = data[149:134] + 16'd1000;
      word[192 * w +: 192] = way_word(data);
    end
    return word;
  endfunction

  function automatic logic [55:0] image_leaf_of(logic [127:0] key);
    logic [55:0] node;
    node = image_root;
    for (int depth = 0; depth < 4 && !node[55]; depth++) node = image_node[child_address(node, key)];
    return node;
  endfunction

  function automatic bit add_rule(int sub, logic [127:0] key, output int rule);
    logic [127:0] value;
    int address;
    value = key & image_mask[sub];
    address = int'(bucket_row(descriptor(image_mask[sub], 2 * sub, 1, 0), key));
    for (int w = 0; w < image_ways[address]; w++) begin
      if (image_way[address][w][127:0] == value) begin
        rule = int'(image_way[address][w][149:134]);
        return 1'b1;
      end
    end
    if (image_ways[address] == 4) return 1'b0;
    rule = next_rule[sub];
    next_rule[sub]++;
    image_way[address][image_ways[address]] = way_data(value, sub, rule);
    image_ways[address]++;
    return 1'b1;
  endfunction

  task automatic build_table();
    logic [55:0] leaf;
    int count;
    int rule;
    int sub;

    for (int s = 0; s < 8; s++) begin
      image_mask[s] = mask_of(s + below(main_random, 8));
      next_rule[s] = 1 + 100 * s;
    end
    for (int r = 0; r < 18; r++) image_ways[r] = 0;
    for (int n = 0; n < 32; n++) image_node[n] = EMPTY_ROOT;

    root_version[0] = node_internal(0, 2, 4);
    root_version[1] = node_internal(2, 2, 4);
    image_root = root_version[0];
    image_node[4] = node_internal(2, 2, 8);
    image_node[5] = node_internal(4, 2, 12);
    node6_version[0] = node_internal(2, 2, 16);
    node6_version[1] = node_internal(4, 2, 16);
    image_node[6] = node6_version[0];
    for (int n = 8; n < 20; n++) begin
      int picked [4];
      count = 1 + below(main_random, 4);
      for (int i = 0; i < 4; i++) picked[i] = 0;
      for (int i = 0; i < count; i++) picked[i] = (n + 3 * i + below(main_random, 2)) % 8;
      if (count > 1 && picked[1] == picked[0]) picked[1] = (picked[0] + 1) % 8;
      if (count > 2 && (picked[2] == picked[0] || picked[2] == picked[1])) count = 2;
      if (count > 3 && (picked[3] == picked[0] || picked[3] == picked[1] || picked[3] == picked[2])) count = 3;
      image_node[n] = node_leaf(count, picked[0], picked[1], picked[2], picked[3]);
    end

    // flow A hits subtable 2 under one leaf 7 and subtable 5 under the other
    flow_a = draw_key(main_random);
    flow_a[1:0] = 2'b11;
    void'(add_rule(2, flow_a, rule));
    flow_a_rule[0] = 16'(rule);
    void'(add_rule(5, flow_a, rule));
    flow_a_rule[1] = 16'(rule);
    leaf7_version[0] = node_leaf(1, 2, 0, 0, 0);
    leaf7_version[1] = node_leaf(2, 1, 5, 0, 0);
    image_node[7] = leaf7_version[0];

    // pool keys hit a listed subtable, or miss
    pool_size = 48;
    for (int p = 0; p < pool_size; p++) begin
      pool[p] = draw_key(main_random);
      leaf = image_leaf_of(pool[p]);
      count = int'(leaf[2:0]);
      if (count > 0 && below(main_random, 100) < 75) begin
        sub = int'(leaf[3 + 6 * below(main_random, count) +: 6]);
        void'(add_rule(sub, pool[p], rule));
      end
    end
    pool[0] = flow_a;

    for (int s = 0; s < 8; s++) begin
      image_best[s] = 16'hFFFF;
      for (int r = 2 * s; r < 2 * s + 2; r++)
        for (int w = 0; w < image_ways[r]; w++)
          if (image_way[r][w][149:134] < image_best[s]) image_best[s] = image_way[r][w][149:134];
    end
    for (int r = 16; r < 18; r++) begin
      image_ways[r] = image_ways[r - 10];
      for (int w = 0; w < image_ways[r]; w++) begin
        image_way[r][w] = image_way[r - 10][w];
        image_way[r][w][149:134] = image_way[r][w][149:134] + 16'd1;
      end
    end

    // the row commit changes a rule that pool keys hit
    hot_row = 0;
    hot_way = 0;
    for (int r = 0; r < 16; r++) if (image_ways[r] > image_ways[hot_row]) hot_row = r;
  endtask

  task automatic load_table();
    for (int s = 0; s < 8; s++) write_item(KIND_DESC, s, {512'b0, image_desc(s, 0)});
    for (int r = 0; r < 18; r++) write_item(KIND_ROW, r, image_row(r));
    for (int n = 4; n < 20; n++) write_item(KIND_NODE, n, {704'b0, node_word(image_node[n])});
    write_item(KIND_ROOT, 0, {712'b0, image_root});
  endtask

  // MODEL CASES
  task automatic load_case(string name);
    string folder;
    int total;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) case_sizes[i] = '0;
    $readmemh({folder, "sizes.hex"}, case_sizes);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "keys.hex"}, case_keys);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "counts.hex"}, case_counts);
    case_items = int'(case_sizes[0]);
    case_streams = int'(case_sizes[1]);
    if (case_items == 0 || case_streams == 0 || case_streams > 8) begin
      fail($sformatf("case %s has no items or streams", name));
      return;
    end
    total = 0;
    for (int s = 0; s < case_streams; s++) begin
      stream_first[s] = total;
      stream_length[s] = int'(case_sizes[2 + s]);
      total += stream_length[s];
    end
    $display("case %s: %0d items, %0d streams, %0d keys", name, case_items, case_streams, total);
    for (int i = 0; i < case_items; i++)
      write_item(int'(case_config[i][783:780]), int'(case_config[i][779:768]), case_config[i][767:0]);
  endtask

  task automatic run_stream(int stream, string figure);
    feed_t item;
    int first;
    int last;
    real rate;
    first = stream_first[stream];
    last = first + stream_length[stream] - 1;
    for (int i = first; i <= last; i++) begin
      item.key = case_keys[i][151:24];
      item.tag = case_keys[i][23:0];
      item.model_index = i;
      feed_queue.push_back(item);
    end
    drain();
    if (figure != "") begin
      if (stream_length[stream] > 2 * WARM_KEYS) first += WARM_KEYS;
      rate = 1200.0 * real'(last - first) / real'(accept_cycle[last] - accept_cycle[first]);
      $display("FIGURE %s %0.1f", figure, rate);
      if (figure == "mkeys_per_s") $display("FIGURE cycles %0d", accept_cycle[last] - accept_cycle[stream_first[stream]]);
    end
    check_counters(stream);
    clear_counters();
  endtask

  // RUNS
  task automatic run_workload();
    load_case("workload");
    ready_percent = 100;
    gap_percent = 0;
    $display("FIGURE traffic_start_ns %0d", $time / 1ns);
    run_stream(0, "mkeys_per_s");
    $display("FIGURE traffic_end_ns %0d", $time / 1ns);
  endtask

  task automatic run_flows();
    load_case("flows");
    ready_percent = 100;
    run_stream(0, "single_flow_mkeys_per_s");
    run_stream(1, "few_flow_mkeys_per_s");
    ready_percent = 60;
    gap_percent = 20;
    run_stream(2, "");
    issue_rates();
    probe_ages();
  endtask

  task automatic run_ecc();
    load_case("ecc");
    ready_percent = 100;
    run_stream(0, "");
    ready_percent = 70;
    gap_percent = 10;
    run_stream(1, "");
  endtask

  // A merged key must return its own flow's result although the slot of the earlier
  // key was reused by an unrelated key while the results were held.
  task automatic merge_across_stall(int distance, int lead);
    feed_t item;
    int taken;
    logic [127:0] filler;
    drain();
    item.model_index = -1;
    item.key = flow_a;
    item.tag = tag_of(sequence_number++);
    feed_queue.push_back(item);
    for (int i = 1; i < distance; i++) begin
      item.key = draw_key(main_random);
      item.tag = tag_of(sequence_number++);
      feed_queue.push_back(item);
    end
    item.key = flow_a;
    item.tag = tag_of(sequence_number++);
    feed_queue.push_back(item);
    taken = results_taken;
    while (results_taken < taken + lead) @(post_clk);
    hold_results = 1'b1;
    for (int i = 0; i < 80; i++) begin
      do filler = pool[below(main_random, pool_size)]; while (filler == flow_a);
      item.key = (i % 2) ? filler : draw_key(main_random);
      item.tag = tag_of(sequence_number++);
      feed_queue.push_back(item);
    end
    wait_cycles(400);
    hold_results = 1'b0;
    drain();
  endtask

  task automatic run_backpressure();
    build_table();
    load_table();
    ready_percent = 50;
    gap_percent = 15;
    traffic_mode = 0;
    traffic_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(300 + below(main_random, 300));
      hold_results = 1'b1;
      wait_cycles(50 + below(main_random, 300));
      hold_results = 1'b0;
    end
    drain();
    ready_percent = 100;
    gap_percent = 0;
    for (int distance = 1; distance <= 4; distance++)
      for (int lead = 1; lead <= 2; lead++) merge_across_stall(distance, lead);
    check_counters(-1);
  endtask

  task automatic run_commit();
    build_table();
    load_table();
    ready_percent = 90;
    gap_percent = 0;
    traffic_mode = 0;
    traffic_on = 1'b1;
    wait_cycles(200);
    for (int round = 0; round < 2; round++) begin
      commit_row_change(1);
      wait_cycles(below(main_random, 60));
      commit_row_change(0);
      write_item(KIND_NODE, 6, {704'b0, node_word(node6_version[1])});
      wait_cycles(below(main_random, 60));
      write_item(KIND_NODE, 6, {704'b0, node_word(node6_version[0])});
      write_item(KIND_DESC, 3, {512'b0, image_desc(3, 1)});
      wait_cycles(below(main_random, 60));
      write_item(KIND_DESC, 3, {512'b0, image_desc(3, 0)});
      write_item(KIND_ROOT, 0, {712'b0, root_version[1]});
      wait_cycles(below(main_random, 60));
      write_item(KIND_ROOT, 0, {712'b0, root_version[0]});
    end

    // flow A every fourth key across commits of the leaf that the root selects directly
    ready_percent = 100;
    traffic_a = flow_a;
    traffic_mode = 1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(40 + below(main_random, 80));
      write_item(KIND_NODE, 7, {704'b0, node_word(leaf7_version[(round + 1) % 2])});
    end
    traffic_mode = 2;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(40 + below(main_random, 80));
      write_item(KIND_NODE, 7, {704'b0, node_word(leaf7_version[(round + 1) % 2])});
    end
    if (REVISION == 1) begin
      stash_priority();
      stash_moves();
    end
    wait_cycles(200);
    drain();
    check_counters(-1);

    root_hold_sweep();
    check_counters(-1);
  endtask

  task automatic commit_row_change(bit changed);
    write_item(KIND_ROW, hot_row, image_row(hot_row, changed ? hot_way : -1));
  endtask

  // A core reset between staged words and the commit clears the staging, so the commit is
  // refused and writes nothing.
  task automatic run_staging();
    logic [767:0] row_new;
    logic [767:0] node_new;
    logic [767:0] desc_new;
    int           hits_before;
    int           lone_index;
    build_table();
    load_table();
    ready_percent = 100;
    traffic_mode = 0;
    traffic_on = 1'b1;
    row_new = image_row(hot_row, hot_way);
    node_new = {704'b0, node_word(node6_version[1])};
    desc_new = {512'b0, image_desc(3, 1)};

    // traffic that hits, so a lookup can show a changed table
    hits_before = hits_accepted;
    wait_cycles(200);
    if (hits_accepted == hits_before) fail("staging traffic never hits, so no lookup could show a changed table");

    for (int phase = 0; phase < 2; phase++) begin
      for (int reselect = 0; reselect < 2; reselect++) begin
        staged_reset(KIND_ROW, hot_row, row_new, 12, phase, reselect);
        staged_reset(KIND_NODE, 6, node_new, 0, phase, reselect);
        staged_reset(KIND_DESC, 3, desc_new, 3, phase, reselect);
        staged_reset(KIND_ROOT, 0, {712'b0, root_version[1]}, 0, phase, reselect);
        if (REVISION == 1) begin
          lone_index = stash_lone(1, 1, 16'h0ABC);
          staged_reset(KIND_STASH, lone_index, lone_entry, 2, phase, reselect);
        end
      end
    end

    // every commit clears the mask, so a second commit finds nothing staged
    write_item(KIND_ROW, hot_row, row_new);
    commit(KIND_ROW, hot_row, row_new, RESP_SLVERR);
    write_item(KIND_ROW, hot_row, image_row(hot_row));
    write_expect(REG_SELECT, select_word(KIND_NODE, 6));
    stage_words(KIND_NODE, node_new, 1, 1);
    commit(KIND_NODE, 6, node_new, RESP_SLVERR);
    refused_lookups(KIND_NODE, 6, node_new);
    wait_cycles(200);
    drain();
  endtask

  // Pool keys whose result would change, had the refused item been written, are looked up
  // before the item is written again. Other traffic is held off until they have retired.
  task automatic refused_lookups(int kind, int index, logic [767:0] data);
    logic        hit;
    logic [15:0] rule;
    logic        changed_hit;
    logic [15:0] changed_rule;
    int          witnesses;
    bit          traffic;

    witnesses = 0;
    change_valid = 1'b1;
    change_kind = kind;
    change_index = index;
    change_data = data;
    for (int p = 0; p < pool_size; p++) begin
      walk(pool[p], 1'b0, 1'b0, hit, rule);
      walk(pool[p], 1'b1, 1'b0, changed_hit, changed_rule);
      if (changed_hit != hit || changed_rule != rule) begin
        feed_key(pool[p]);
        witnesses++;
      end
    end
    change_valid = 1'b0;
    if (witnesses == 0) begin
      fail($sformatf("bench: no pool key tells the refused item of kind %0d index %0d from the stored one",
                     kind, index));
      return;
    end

    traffic = traffic_on;
    traffic_on = 1'b0;
    retire_within(4000, $sformatf("lookups after a refused commit of kind %0d index %0d", kind, index));
    traffic_on = traffic;
  endtask

  task automatic staged_reset(int kind, int index, logic [767:0] data, int last_before,
                              int phase, int reselect);
    wait_cycles(below(main_random, 100));
    write_expect(REG_SELECT, select_word(kind, index));
    stage_words(kind, data, 0, last_before);
    core_reset(CORE_RESET_MIN + below(main_random, 2), phase);
    read_check(REG_SELECT, SELECT_RESET, "SELECT after a core reset");
    // Without a new SELECT the item is invalid, so the words after the reset are refused too.
    if (reselect) write_expect(REG_SELECT, select_word(kind, index));
    stage_words(kind, data, last_before + 1, words_of(kind) - 1, reselect ? RESP_OKAY : RESP_SLVERR);
    commit(kind, index, data, RESP_SLVERR);

    // The root stays empty until it is written again, so only a root commit can be seen before.
    if (kind == KIND_ROOT) refused_lookups(kind, index, data);
    wait_cycles(100);
    recover_core(1'b0);
    if (kind != KIND_ROOT) refused_lookups(kind, index, data);
    wait_cycles(100);
  endtask

  // reset in mid-traffic, in each aclk phase, with a key and an AXI access waiting
  task automatic run_reset_core();
    int length;
    build_table();
    load_table();
    if (REVISION == 1) stash_kept();
    ready_percent = 80;
    gap_percent = 0;
    traffic_mode = 0;
    traffic_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(100 + below(main_random, 200));
      length = (i < 4) ? CORE_RESET_MIN : CORE_RESET_MIN + below(main_random, 20);
      core_reset(length, i % 2);
      recover_core();
    end
    transfer_sweep(0);
    drain();
    check_counters(-1);
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    build_table();
    load_table();
    if (REVISION == 1) stash_kept();
    ready_percent = 80;
    traffic_mode = 0;
    traffic_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(50 + below(main_random, 100));
      axi_reset(AXI_RESET_MIN + (i == 3 ? 3 : 0));
      select_check(KIND_NODE, 100 + i);
      status_after_axi_reset();
    end
    transfer_sweep(1);

    // a row commit waiting behind busy banks when the AXI reset comes
    traffic_mode = 2;
    for (int delay = 0; delay < 12; delay++) commit_under_axi_reset(delay);
    traffic_mode = 0;
    drain();
    check_counters(-1);
  endtask

  task automatic run_reset_both();
    build_table();
    load_table();
    if (REVISION == 1) stash_kept();
    ready_percent = 80;
    traffic_mode = 0;
    traffic_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100 + below(main_random, 200));
      both_reset(CORE_RESET_MIN + (i == 3 ? 5 : 0), AXI_RESET_MIN + 4 * (i % 2));
      recover_core();
      select_check(KIND_ROW, 7);
    end
    transfer_sweep(2);
    drain();
    check_counters(-1);
  endtask

  // After an AXI reset STATUS bit 0 is set, and software clears it.
  task automatic status_after_axi_reset();
    logic [31:0] data;
    read_expect(REG_STATUS, data);
    if (!data[0]) fail("STATUS bit 0 is clear after an AXI reset");
    write_expect(REG_STATUS, 32'h1);
  endtask

  // The next write after a reset must be performed, not answered by an old acknowledge.
  task automatic select_check(int kind, int index);
    write_expect(REG_SELECT, select_word(kind, index));
    read_check(REG_SELECT, select_word(kind, index), "SELECT after a reset");
  endtask

  task automatic commit_under_axi_reset(int delay);
    logic [1:0] resp;
    bit aborted;
    logic [767:0] data;
    data = image_row(hot_row);
    wait_cycles(below(main_random, 30));
    write_expect(REG_SELECT, select_word(KIND_ROW, hot_row));
    stage_words(KIND_ROW, data, 0, 23);
    settle();
    axi_w_taken = 1'b0;
    fork
      axi_write(REG_COMMIT, 32'h0, 4'hF, resp, aborted);
      begin
        wait (axi_w_taken);
        repeat (delay) @(post_aclk);
        axi_reset(AXI_RESET_MIN);
      end
    join
    window_fill = 0;
    epoch++;
    select_check(KIND_NODE, 200 + delay);
  endtask

  // A reset in each clk cycle of an AXI commit, from its W handshake until well after its
  // acknowledge. kind: 0 core reset, 1 AXI reset, 2 both.
  task automatic transfer_sweep(int kind);
    logic [1:0] resp;
    bit aborted;
    logic [767:0] data;
    longint span;
    data = {704'b0, node_word(image_node[5])};

    write_expect(REG_SELECT, select_word(KIND_NODE, 5));
    stage_words(KIND_NODE, data, 0, 1);
    settle();
    axi_write(REG_COMMIT, 32'h0, 4'hF, resp, aborted);
    span = cycle - axi_w_cycle + 8;
    window_fill = 0;
    epoch++;

    for (int delay = 0; delay < int'(span); delay++) begin
      write_expect(REG_SELECT, select_word(KIND_NODE, 5));
      stage_words(KIND_NODE, data, 0, 1);
      settle();
      axi_w_taken = 1'b0;
      fork
        axi_write(REG_COMMIT, 32'h0, 4'hF, resp, aborted);
        begin
          wait (axi_w_taken);
          repeat (delay) @(post_clk);
          case (kind)
            0: core_reset(CORE_RESET_MIN);
            1: axi_reset(AXI_RESET_MIN);
            default: both_reset(CORE_RESET_MIN, AXI_RESET_MIN);
          endcase
        end
      join
      if (kind == 0 && aborted) fail("COMMIT lost its response across a core reset");
      if (kind == 0 && resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("COMMIT across a core reset answered %0d", resp));
      window_fill = 0;
      epoch++;
      if (kind != 1) recover_core();
      select_check(KIND_NODE, 5);
    end
  endtask

  // IDENTITY, ERRORS AND LATENCY
  int latency_accepted;
  int latency_taken;

  task automatic key_latency(logic [127:0] key, output int cycles);
    feed_t item;
    longint start;
    int taken;
    int accepted;
    drain();
    wait_cycles(20);
    item.key = key;
    item.tag = tag_of(sequence_number++);
    item.model_index = -1;
    taken = results_taken;
    accepted = keys_accepted;
    feed_queue.push_back(item);
    while (keys_accepted == accepted) @(post_clk);
    start = cycle;
    while (results_taken == taken) @(post_clk);
    cycles = int'(cycle - start);
  endtask

  task automatic run_basic();
    logic [31:0] data;
    int latency [4];
    int fetch_cycles;
    int probe_cycles;

    read_check(REG_ID, 32'h434C_5300 + 32'(REVISION), "ID");
    read_check(REG_PARAMS, {16'b0, 5'(MAX_DEPTH), 7'(SLOTS), 4'(QUEUE_DEPTH)}, "PARAMS");
    read_expect(REG_STATUS, data);
    if (!data[0]) fail("STATUS bit 0 is clear after the first reset");
    write_expect(REG_STATUS, 32'h1);
    read_check(REG_STATUS, 32'h0, "STATUS after clearing");
    read_check(REG_SELECT, SELECT_RESET, "SELECT after reset");
    write_expect(REG_SELECT, select_word(KIND_DESC, 45));
    read_check(REG_SELECT, select_word(KIND_DESC, 45), "SELECT");
    write_expect(REG_SELECT, select_word(KIND_NODE, 3), RESP_SLVERR, 4'h3);
    read_check(REG_SELECT, select_word(KIND_DESC, 45), "SELECT after a partial write");
    write_expect(REG_ID, 32'h1, RESP_SLVERR);
    write_expect(16'h0020, 32'h1, RESP_SLVERR);
    read_expect(16'h0020, data, RESP_SLVERR);
    if (data != 0) fail("unmapped read returns data");
    read_check(REG_DATA + 16'd8, 32'h0, "DATA");
    // A stash entry needs words 0 to 5, and the base revision refuses it even then.
    write_expect(REG_SELECT, select_word(KIND_STASH, 0));
    commit(KIND_STASH, 0, '0, RESP_SLVERR);
    stage_words(KIND_STASH, '0, 0, 4);
    commit(KIND_STASH, 0, '0, RESP_SLVERR);
    stage_words(KIND_STASH, '0, 0, 5);
    commit(KIND_STASH, 0, '0, REVISION == 0 ? RESP_SLVERR : RESP_OKAY);
    stash_power_up();
    for (int kind = 5; kind < 8; kind++) begin
      write_expect(REG_SELECT, select_word(kind, 1));
      commit(kind, 1, '0, RESP_SLVERR);
    end

    // every key misses on the empty root, without a bank access
    ready_percent = 100;
    key_latency(draw_key(main_random), latency[0]);
    build_table();
    load_table();
    check_counters(-1);

    // walks of one, two and three accesses on an idle block
    write_item(KIND_ROOT, 0, {712'b0, node_leaf(1, 2, 0, 0, 0)});
    key_latency(flow_a, latency[1]);
    write_item(KIND_ROOT, 0, {712'b0, image_root});
    key_latency(flow_a, latency[2]);
    write_item(KIND_NODE, 7, {704'b0, node_word(node_leaf(2, 7, 2, 0, 0))});
    key_latency(flow_a, latency[3]);
    fetch_cycles = latency[2] - latency[1];
    probe_cycles = latency[3] - latency[2];
    $display("FIGURE empty_root_latency_cycles %0d", latency[0]);
    $display("FIGURE probe_latency_cycles %0d", latency[1]);
    $display("FIGURE fetch_cycles %0d", fetch_cycles);
    $display("FIGURE probe_cycles %0d", probe_cycles);
    if (fetch_cycles > ACCESS_CYCLES || probe_cycles > ACCESS_CYCLES || fetch_cycles < 10 || probe_cycles < 10)
      fail($sformatf("an access adds %0d and %0d cycles on an idle block, expected 10 to %0d",
                     fetch_cycles, probe_cycles, ACCESS_CYCLES));
    if (latency[1] > latency[0] + ACCESS_CYCLES)
      fail($sformatf("a one-probe key takes %0d cycles, the empty root %0d", latency[1], latency[0]));

    // commit of a refused stash entry leaves the tables as they were
    write_item(KIND_NODE, 7, {704'b0, node_word(image_node[7])});
    traffic_mode = 0;
    traffic_on = 1'b1;
    wait_cycles(500);
    drain();
    check_counters(-1);
  endtask

  `include "cls_tb_directed.svh"

  // MAIN
  string test;
  int    seed;

  initial begin
    init_codes();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    main_random = 64'h1234_5678_9ABC_DEF1 ^ 64'(seed);
    feed_random = 64'h0F1E_2D3C_4B5A_6978 ^ (64'(seed) << 17);
    ready_random = 64'h5555_3333_0F0F_00FF ^ (64'(seed) << 33);

    rst_n = 1'b0;
    aresetn = 1'b0;
    key_valid = 1'b0;
    key_data = '0;
    key_tag = '0;
    res_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    presenting = 1'b0;
    current.key = '0;
    current.tag = '0;
    current.model_index = -1;
    gap = 0;
    gap_percent = 0;
    ready_percent = 100;
    hold_results = 1'b0;
    traffic_on = 1'b0;
    traffic_mode = 0;
    traffic_count = 0;
    for (int i = 0; i < 4; i++) recent[i] = '0;
    change_valid = 1'b0;
    epoch = 0;
    slot_tail = 0;
    results_taken = 0;
    keys_accepted = 0;
    hits_accepted = 0;
    sequence_number = 0;
    judging = 1'b0;
    ready_next = 1'b0;
    core_age = 0;
    release_age = 0;
    axi_core_state = 0;
    axi_age = 0;
    quiet_cycles = 0;
    last_res_stall = 1'b0;
    axi_w_taken = 1'b0;
    window_fill = 0;
    walked_keys = 0;
    walked_accesses = 0;
    walked_probes = 0;
    shadow_root = EMPTY_ROOT;
    for (int i = 0; i < 1024; i++) begin
      node_written[i] = 1'b0;
      row_written[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++) desc_written[i] = 1'b0;
    for (int i = 0; i < 8; i++) shadow_stash[i] = '0;
    clear_expected_counts();

    // both resets at their minimum length from the first edge
    fork
      begin
        repeat (CORE_RESET_MIN) @(post_clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_MIN) @(post_aclk);
        aresetn = 1'b1;
      end
    join
    wait_cycles(2);

    $display("run %s, seed %0d, period %0.3f ns", test, seed, period_ns);
    if (test != "basic") stash_power_up();
    case (test)
      "workload":     run_workload();
      "flows":        run_flows();
      "ecc":          run_ecc();
      "backpressure": run_backpressure();
      "commit":       run_commit();
      "staging":      run_staging();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_both":   run_reset_both();
      "basic":        run_basic();
      "stop_merge":   run_stop_merge();
      "ecc_queues":   run_ecc_queues();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    drain();
    $display("%0d keys, %0d results, %0d cycles", keys_accepted, results_taken, cycle);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(3ms);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
