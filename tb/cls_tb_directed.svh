  // DIRECTED RUNS
  localparam int STOP_FRONT   = 1;      // subtable probed first in every stop-test leaf
  localparam int STOP_SECOND  = 3;      // front of the leaf whose second subtable is STOP_FRONT
  localparam int STOP_LEAF    = 512;    // node of stop-test leaf 0
  localparam int CRC_SUB      = 30;
  localparam int ECC_SUB      = 32;
  localparam int ECC_ROWS     = 64;
  localparam int UE_SUB       = 10;
  localparam int ECC_BASE     = 704;    // bank rows 176 to 191, whose commits name row staging words 16 to 23
  localparam int BURST_NODE   = 280;    // plus the bank
  localparam int BURST_ROW    = 480;    // plus the bank
  localparam int BURST_SUB    = 40;

  logic [767:0] built_row  [int];
  int           built_ways [int];

  // flip and flip_second name stored bits (0 to 191) to invert, -1 for none
  function automatic void row_add(int row, logic [182:0] data, int flip = -1, int flip_second = -1);
    logic [191:0] word;
    logic [767:0] whole;
    if (!built_ways.exists(row)) begin
      built_row[row] = '0;
      built_ways[row] = 0;
    end
    if (built_ways[row] == 4) begin
      fail($sformatf("bench: row %0d has no free way", row));
      return;
    end
    word = way_word(data);
    if (flip >= 0) word[flip] = ~word[flip];
    if (flip_second >= 0) word[flip_second] = ~word[flip_second];
    whole = built_row[row];
    whole[192 * built_ways[row] +: 192] = word;
    built_row[row] = whole;
    built_ways[row]++;
  endfunction

  task automatic rows_load();
    foreach (built_row[r]) write_item(KIND_ROW, r, built_row[r]);
  endtask

  task automatic feed_key(logic [127:0] key);
    feed_t item;
    item.key = key;
    item.tag = tag_of(sequence_number++);
    item.model_index = -1;
    feed_queue.push_back(item);
  endtask

  // A stranded request would keep the bench waiting for the watchdog, so a batch that does not
  // retire in time ends the run here.
  task automatic retire_within(int limit, string what);
    int waited;
    waited = 0;
    while (feed_queue.size() != 0 || presenting || owed.size() != 0) begin
      @(post_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d keys owed after %0d cycles", what, owed.size(), limit));
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (4) @(post_clk);
  endtask

  // keys a cycle over a run of one to four flows, results always taken
  task automatic flow_rate(logic [127:0] flows [4], int flow_count, int keys, output real rate);
    int     first;
    int     waited;
    longint start;
    first = keys_accepted;
    for (int i = 0; i < keys; i++) feed_key(flows[i % flow_count]);
    waited = 0;
    while (keys_accepted < first + 1 && waited < 10 * keys) begin
      @(post_clk);
      waited++;
    end
    start = cycle;
    while (keys_accepted < first + keys && waited < 10 * keys) begin
      @(post_clk);
      waited++;
    end
    rate = real'(keys - 1) / real'(cycle - start);
    retire_within(20 * keys, "flow");
  endtask

  // STOP TEST TABLE
  // Best rule IDs share bits 15 to 8, and a subtable and its neighbour by bit 0 each own a bit
  // that the other lacks, so a best ID read for the wrong neighbour or with a lost bit moves the
  // stop decision. Every key hits its front subtable. Key 0 of a leaf stops there because the
  // listed subtable's best ID equals the hit, and key 1 must go on to a lower rule.
  logic [15:0]  stop_best [64];
  logic [127:0] stop_key  [64][2];

  function automatic int stop_front_of(int sub);
    return (sub == STOP_FRONT) ? STOP_SECOND : STOP_FRONT;
  endfunction

  function automatic int front_row(logic [127:0] key);
    return int'(bucket_row(descriptor('1, 0, 6, 0), key));
  endfunction

  task automatic build_stop_table();
    int          fill [64];
    int          row;
    int          flip;
    logic [127:0] key;
    bit          placed;

    for (int s = 0; s < 64; s++) begin
      stop_best[s] = 16'hFF00 | ((s % 2) ? 16'h0040 : 16'h0080) | 16'(s);
      fill[s] = 1;
    end
    stop_best[STOP_SECOND] = stop_best[STOP_FRONT];
    fill[STOP_SECOND] += 2;

    // draw keys until their front row has room
    for (int b = 0; b < 64; b++) begin
      for (int c = 0; c < 2; c++) begin
        placed = 1'b0;
        while (!placed) begin
          key = draw_key(main_random);
          key[6:1] = 6'(b);
          row = front_row(key);
          if (b != STOP_FRONT) begin
            if (fill[row] < 4) begin
              fill[row]++;
              placed = 1'b1;
            end
          end else if (c == 1) begin
            if (fill[row] < 4) begin
              fill[row]++;
              placed = 1'b1;
            end
          end else begin
            placed = row != STOP_FRONT;
          end
        end
        stop_key[b][c] = key;
      end
    end

    built_row.delete();
    built_ways.delete();
    flip = 0;
    for (int b = 0; b < 64; b++) begin
      for (int c = 0; c < 2; c++) begin
        key = stop_key[b][c];
        row = (b == STOP_FRONT) ? STOP_SECOND : front_row(key);
        row_add(row, way_data(key, stop_front_of(b), int'(stop_best[b]) + c), flip);
        flip = (flip + 37) % 192;
      end
      key = stop_key[b][1];
      row = (b == STOP_FRONT) ? front_row(key) : b;
      row_add(row, way_data(key, b, int'(stop_best[b])), flip);
      flip = (flip + 37) % 192;
    end

    // Row STOP_FRONT has no subtable of its own, so a rule that no key hits keeps it in use.
    row_add(STOP_FRONT, way_data(draw_key(main_random), STOP_FRONT, 16'hFFF0), flip);
  endtask

  task automatic load_stop_table();
    image_root = node_internal(1, 6, STOP_LEAF);
    write_item(KIND_ROOT, 0, {712'b0, image_root});
    for (int s = 0; s < 64; s++) begin
      if (s == STOP_FRONT) write_item(KIND_DESC, s, {512'b0, descriptor('1, 0, 6, int'(stop_best[s]))});
      else write_item(KIND_DESC, s, {512'b0, descriptor('1, s, 0, int'(stop_best[s]))});
    end
    for (int b = 0; b < 64; b++)
      write_item(KIND_NODE, STOP_LEAF + b, {704'b0, node_word(node_leaf(2, stop_front_of(b), b, 0, 0))});
    rows_load();
  endtask

  task automatic stop_passes(int passes);
    for (int p = 0; p < passes; p++) begin
      if (p == passes - 1) begin
        ready_percent = 60;
        gap_percent = 20;
      end
      for (int b = 0; b < 64; b++) begin
        feed_key(stop_key[b][0]);
        feed_key(stop_key[b][1]);
      end
      // one more key moves every key of the next pass to the next port
      feed_key(draw_key(main_random));
    end
    retire_within(40000, "stop-test passes");
    ready_percent = 100;
    gap_percent = 0;
  endtask

  // MERGE AT LINE RATE
  // A flow whose three accesses all fall on one bank walks at 400 Mkeys/s at best, so only
  // merging can keep it at one key every two cycles.
  task automatic merged_flows();
    logic [127:0] flows [4];
    logic [127:0] crowded [4][4];
    int           crowded_count [4];
    int           busiest;
    int           bank;
    real          rate;
    real          needed;

    for (int x = 0; x < 4; x++) crowded_count[x] = 0;
    for (int b = 0; b < 64; b++) begin
      if (b == STOP_FRONT) continue;
      bank = b % 4;
      if (front_row(stop_key[b][1]) % 4 == bank && crowded_count[bank] < 4) begin
        crowded[bank][crowded_count[bank]] = stop_key[b][1];
        crowded_count[bank]++;
      end
    end
    busiest = 0;
    for (int x = 1; x < 4; x++) if (crowded_count[x] > crowded_count[busiest]) busiest = x;
    if (crowded_count[busiest] < 2) begin
      fail("bench: no two flows share one bank for all their accesses");
      return;
    end

    needed = 0.5;
    write_item(KIND_ROW, 0, built_row[0]);
    flows[0] = crowded[busiest][0];
    flow_rate(flows, 1, 400, rate);
    $display("single flow: %0.3f keys a cycle, %0.1f Mkeys/s", rate, rate * 1000.0 / period_ns);
    if (rate < needed)
      fail($sformatf("a single flow runs at %0.3f keys a cycle, the specification needs %0.1f", rate, needed));

    for (int i = 0; i < 4; i++) flows[i] = crowded[busiest][i % crowded_count[busiest]];
    flow_rate(flows, crowded_count[busiest], 400, rate);
    $display("%0d flows: %0.3f keys a cycle, %0.1f Mkeys/s", crowded_count[busiest], rate,
             rate * 1000.0 / period_ns);
    if (rate < needed)
      fail($sformatf("%0d flows in rotation run at %0.3f keys a cycle, the specification needs %0.1f",
                     crowded_count[busiest], rate, needed));
  endtask

  // ROOT CHANGES UNDER LOAD
  // The root swaps between an internal node and a leaf, so a key that read one root's kind and
  // the other's payload matches neither result.
  task automatic root_swaps(int rounds);
    logic [55:0] internal_root;
    logic [55:0] leaf_root;
    internal_root = node_internal(1, 6, STOP_LEAF);
    leaf_root = node_leaf(2, STOP_FRONT, 5, 0, 0);
    pool_size = 64;
    for (int i = 0; i < 64; i++) pool[i] = stop_key[i / 2][i % 2];
    for (int i = 0; i < 4; i++) recent[i] = stop_key[i][0];
    traffic_mode = 0;
    traffic_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      wait_cycles(10 + below(main_random, 60));
      image_root = (round % 2) ? internal_root : leaf_root;
      write_item(KIND_ROOT, 0, {712'b0, image_root});
    end
    wait_cycles(100);
    traffic_on = 1'b0;
    retire_within(20000, "root swaps");
  endtask

  task automatic run_stop_merge();
    ready_percent = 100;
    gap_percent = 0;
    build_stop_table();
    load_stop_table();
    clear_counters();
    stop_passes(4);
    check_counters(-1);
    clear_counters();
    merged_flows();
    check_counters(-1);
    root_swaps(40);

    // Keys in flight across a root commit may walk either root, so the swaps leave no exact
    // count. The counts are checked again over traffic with the root held.
    clear_counters();
    for (int i = 0; i < 256; i++) feed_key(pool[below(main_random, pool_size)]);
    retire_within(20000, "settled traffic");
    check_counters(-1);
  endtask

  // BANK STAGING
  // A commit must leave the word mask empty, whatever its index, so a later commit that misses
  // exactly the word named by that index is refused. The refused row and node already hold
  // other content, and lookups read them before they are written again.
  task automatic staging_refusals();
    logic [767:0] first_row;
    logic [767:0] second_row;
    logic [767:0] old_row;
    logic [55:0]  leaf;
    logic [127:0] key;
    int           bank_row;
    int           row;
    int           word;
    int           node;

    image_root = node_leaf(1, 31, 0, 0, 0);
    write_item(KIND_ROOT, 0, {712'b0, image_root});
    for (int b = 0; b < 4; b++) begin
      bank_row = 5 + 6 * b;
      row = 4 * bank_row + b;
      word = bank_row % 32;
      first_row = '0;
      second_row = '0;
      for (int w = 0; w < 4; w++) begin
        first_row[192 * w +: 192] = way_word(way_data(w == 0 ? '0 : draw_key(main_random), 31, 810 + w));
        second_row[192 * w +: 192] = way_word(way_data(w == 0 ? '0 : draw_key(main_random), 31, 800 + w));
      end
      old_row = {576'b0, way_word(way_data('0, 31, 820))};
      write_item(KIND_ROW, row + 4, old_row);
      write_item(KIND_ROW, row, first_row);
      write_expect(REG_SELECT, select_word(KIND_ROW, row + 4));
      stage_words(KIND_ROW, second_row, 0, word - 1);
      stage_words(KIND_ROW, second_row, word + 1, 23);
      commit(KIND_ROW, row + 4, second_row, RESP_SLVERR);

      // the refused row still reads rule 820
      write_item(KIND_DESC, 31, {512'b0, descriptor('0, row + 4, 0, 820)});
      for (int i = 0; i < 6; i++) feed_key(draw_key(feed_random));
      retire_within(4000, "refused row lookups");
      write_item(KIND_ROW, row + 4, second_row);

      // The old node is a leaf without subtables, on which keys miss, and the refused one
      // lists subtable 31 (rule 800 on row + 4).
      node = 4 * (32 + b % 2) + b;
      leaf = node_leaf(1, 31, 0, 0, 0);
      write_item(KIND_NODE, node + 8, {704'b0, node_word(node_leaf(0, 0, 0, 0, 0))});
      write_item(KIND_NODE, node, {704'b0, node_word(leaf)});
      write_expect(REG_SELECT, select_word(KIND_NODE, node + 8));
      stage_words(KIND_NODE, {704'b0, node_word(leaf)}, 1 - b % 2, 1 - b % 2);
      commit(KIND_NODE, node + 8, {704'b0, node_word(leaf)}, RESP_SLVERR);

      // the refused node read through a root that cuts key[127]
      write_item(KIND_ROOT, 0, {712'b0, node_internal(127, 1, node + 8)});
      for (int i = 0; i < 6; i++) begin
        key = draw_key(feed_random);
        key[127] = 1'b0;
        feed_key(key);
      end
      retire_within(4000, "refused node lookups");
      write_item(KIND_ROOT, 0, {712'b0, image_root});

      // both rows read back through lookups
      write_item(KIND_DESC, 31, {512'b0, descriptor('0, row + 4, 0, 800)});
      for (int i = 0; i < 6; i++) feed_key(draw_key(main_random));
      retire_within(4000, "staged row lookups");
      write_item(KIND_DESC, 31, {512'b0, descriptor('0, row, 0, 810)});
      for (int i = 0; i < 6; i++) feed_key(draw_key(main_random));
      retire_within(4000, "staged row lookups");
    end
  endtask

  // ECC TABLE
  // The root cuts key[7:0] to nodes 0 to 255, each a leaf stored with one flipped bit, so
  // every bank sees all 64 node positions. A leaf lists one of: a row with three or four
  // uncorrectable ways, a sparse-mask subtable spread over all ten bucket bits, or 64 rows
  // whose ways carry single flips, sixteen rows to a bank.
  logic [127:0] ecc_key [ECC_ROWS][4];
  logic [127:0] crc_mask;
  int           crc_base;
  logic [127:0] ecc_mask;

  function automatic int ecc_leaf_sub(int node);
    case ((node / 4) % 4)
      0:       return UE_SUB + (node / 16) % 8;
      1:       return CRC_SUB;
      default: return ECC_SUB;
    endcase
  endfunction

  // uncorrectable row k is in bank (k + 1) % 4 and holds 3 + k / 4 such ways
  function automatic int ue_row(int k);
    return 4 * (100 + k) + (k + 1) % 4;
  endfunction

  // Each bank's first three rows cover the nine check bits on every way, and the rest spread
  // over the data bits.
  function automatic int ecc_flip(int row, int way);
    int slot;
    slot = 4 * (row / 4) + way;
    if (row / 4 == 15) return (way == 0) ? 162 : (way == 1) ? 9 : (way == 2) ? 150 : 134;
    if (row / 4 == 14 && way == 1) return 140;
    if (row / 4 < 3) return 183 + slot % 9;
    return ((slot - 12) * 4 + row % 4) % 183;
  endfunction

  function automatic logic [127:0] crc_value(int v);
    logic [127:0] key;
    key = '0;
    key[97] = v[0];
    key[109] = v[1];
    key[13] = v[2];
    key[58] = v[3];
    return key;
  endfunction

  task automatic build_ecc_table();
    logic [127:0] key;
    logic [255:0] desc;
    int           row;
    int           filled;
    int           node;
    int           fill [ECC_ROWS];
    bit           clear;

    built_row.delete();
    built_ways.delete();

    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < 4; w++) begin
        if (w < 3 + k / 4) row_add(ue_row(k), way_data(128'(w + 1), UE_SUB + k, 500 + w), 3 + 40 * w, 90 + w);
        else row_add(ue_row(k), way_data('0, UE_SUB + k, 500 + w));
      end
    end

    crc_mask = '0;
    crc_mask[97] = 1'b1;
    crc_mask[109] = 1'b1;
    crc_mask[13] = 1'b1;
    crc_mask[58] = 1'b1;
    // the sixteen buckets stay clear of the other rows of this table
    crc_base = -1;
    do begin
      crc_base++;
      clear = 1'b1;
      for (int v = 0; v < 16; v++) begin
        row = int'(bucket_row(descriptor(crc_mask, crc_base, 10, 0), crc_value(v)));
        if (row >= 400 && row < 432 || row >= BURST_ROW && row < BURST_ROW + 4
            || row >= ECC_BASE && row < ECC_BASE + ECC_ROWS) clear = 1'b0;
      end
    end while (!clear);
    for (int v = 0; v < 16; v++) begin
      key = crc_value(v);
      row = int'(bucket_row(descriptor(crc_mask, crc_base, 10, 0), key));
      if (v % 2) row_add(row, way_data(key, CRC_SUB, 700 + v), 183 + v % 9);
      else row_add(row, way_data(key, CRC_SUB, 700 + v));
    end

    ecc_mask = mask_of(5);
    desc = descriptor(ecc_mask, ECC_BASE, 6, 1000);
    for (int r = 0; r < ECC_ROWS; r++) fill[r] = 0;
    filled = 0;
    while (filled < 4 * ECC_ROWS) begin
      key = draw_key(main_random);
      do node = below(main_random, 256); while (ecc_leaf_sub(node) != ECC_SUB);
      key[7:0] = 8'(node);
      row = int'(bucket_row(desc, key)) - ECC_BASE;
      if (fill[row] < 4) begin
        ecc_key[row][fill[row]] = key;
        fill[row]++;
        filled++;
      end
    end
    for (int r = 0; r < ECC_ROWS; r++)
      for (int w = 0; w < 4; w++)
        row_add(ECC_BASE + r, way_data(ecc_key[r][w] & ecc_mask, ECC_SUB, 1000 + 4 * r + w), ecc_flip(r, w));

    for (int x = 0; x < 4; x++) begin
      for (int i = 0; i < 4; i++) begin
        if (i < 3) row_add(BURST_ROW + x, way_data(draw_key(main_random) | 128'd1, BURST_SUB + 4 * x + i, 900 + i));
        else row_add(BURST_ROW + x, way_data('0, BURST_SUB + 4 * x + i, 900 + i));
      end
    end
  endtask

  task automatic load_ecc_table();
    logic [63:0] word;
    logic [55:0] leaf;
    for (int k = 0; k < 8; k++) write_item(KIND_DESC, UE_SUB + k, {512'b0, descriptor('0, ue_row(k), 0, 500)});
    write_item(KIND_DESC, CRC_SUB, {512'b0, descriptor(crc_mask, crc_base, 10, 700)});
    write_item(KIND_DESC, ECC_SUB, {512'b0, descriptor(ecc_mask, ECC_BASE, 6, 1000)});
    for (int x = 0; x < 4; x++) begin
      for (int i = 0; i < 4; i++)
        write_item(KIND_DESC, BURST_SUB + 4 * x + i, {512'b0, descriptor('0, BURST_ROW + x, 0, 900 + i)});
      leaf = node_leaf(4, BURST_SUB + 4 * x, BURST_SUB + 4 * x + 1, BURST_SUB + 4 * x + 2, BURST_SUB + 4 * x + 3);
      write_item(KIND_NODE, BURST_NODE + x, {704'b0, node_word(leaf)});
    end
    for (int node = 0; node < 256; node++) begin
      word = node_word(node_leaf(1, ecc_leaf_sub(node), 0, 0, 0));
      word[node / 4] = ~word[node / 4];
      write_item(KIND_NODE, node, {704'b0, word});
    end
    image_root = node_internal(0, 8, 0);
    write_item(KIND_ROOT, 0, {712'b0, image_root});
    rows_load();
  endtask

  // ECC EVENTS AND COUNTERS
  // Every node read is corrected, so each bank's node count passes 1024.
  task automatic ecc_traffic(int keys);
    logic [127:0] last [4];
    for (int p = 0; p < 3; p++) begin
      for (int r = 0; r < ECC_ROWS; r++)
        for (int w = 0; w < 4; w++) feed_key(ecc_key[r][w]);
      feed_key(draw_key(main_random));
    end
    retire_within(20000, "ECC rows");
    for (int i = 0; i < 4; i++) last[i] = draw_key(main_random);
    for (int i = 0; i < keys; i++) begin
      if (i % 6 == 5) begin
        feed_key(last[below(main_random, 3)]);
      end else begin
        for (int j = 3; j > 0; j--) last[j] = last[j - 1];
        last[0] = draw_key(main_random);
        feed_key(last[0]);
      end
      if (i % 512 == 511) retire_within(20000, "ECC traffic");
    end
    retire_within(20000, "ECC traffic");
    wait_cycles(40);
  endtask

  // one key alone, with its node and its row in two banks, so each first failure is fixed
  task automatic first_failures();
    logic [127:0] key;
    int           node;
    for (int b = 0; b < 4; b++) begin
      clear_counters();
      node = b;
      while ((node / 4) % 4 != 0 || ((node / 16) % 8 + 1) % 4 == b) node += 4;
      key = draw_key(main_random);
      key[7:0] = 8'(node);
      feed_key(key);
      retire_within(2000, "first failure");
      wait_cycles(20);
      check_counters(-1);
    end
  endtask

  // CHECK BITS ALONE
  // A subtable of four buckets, one row in each bank, is rewritten ten times. In rewrite k below 9,
  // way w of every row carries check bit (k + w) mod 9 flipped alone, so every check bit of every
  // way of every bank is seen once. Rewrite 9 flips value bit CHECK_VALUE_BIT in every way, which the
  // ECC table holds in way 0 of bank 0 alone. Each key hits its own way, and each probe counts
  // four corrected ways.
  localparam int CHECK_SUB       = 62;
  localparam int CHECK_BASE      = 960;   // rewrite k at CHECK_BASE + 4k, bank rows 240 to 249
  localparam int CHECK_VALUE_BIT = 64;

  task automatic check_bit_rows();
    logic [127:0] keys [4][4];
    logic [127:0] key;
    logic [767:0] word;
    logic [191:0] stored;
    logic [255:0] desc;
    int           fill [4];
    int           bank;
    int           best;
    int           flip;

    image_root = node_leaf(1, CHECK_SUB, 0, 0, 0);
    write_item(KIND_ROOT, 0, {712'b0, image_root});
    for (int k = 0; k < 10; k++) begin
      desc = descriptor('1, CHECK_BASE + 4 * k, 2, 0);
      for (int b = 0; b < 4; b++) fill[b] = 0;
      while (fill[0] + fill[1] + fill[2] + fill[3] < 16) begin
        key = draw_key(main_random);
        bank = int'(bucket_row(desc, key)) % 4;
        if (fill[bank] < 4) begin
          keys[bank][fill[bank]] = key;
          fill[bank]++;
        end
      end

      best = 1600 + 16 * k;
      for (int b = 0; b < 4; b++) begin
        word = '0;
        for (int w = 0; w < 4; w++) begin
          stored = way_word(way_data(keys[b][w], CHECK_SUB, best + 4 * b + w));
          flip = (k < 9) ? 183 + (k + w) % 9 : CHECK_VALUE_BIT;
          stored[flip] = ~stored[flip];
          word[192 * w +: 192] = stored;
        end
        write_item(KIND_ROW, CHECK_BASE + 4 * k + b, word);
      end
      write_item(KIND_DESC, CHECK_SUB, {512'b0, descriptor('1, CHECK_BASE + 4 * k, 2, best)});
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 4; w++) feed_key(keys[b][w]);
      retire_within(4000, "check-bit rows");
    end
  endtask

  // REQUEST QUEUES AND ARBITER
  // Every access of a key lands on one bank, a node fetch and four probes, so the bank is asked
  // for five times what it grants and queues drain one entry at a time after each burst.
  task automatic bursts(int bank, bit with_reset);
    int sizes [11] = '{1, 2, 3, 4, 5, 6, 8, 11, 16, 24, 40};
    logic [127:0] key;
    image_root = node_internal(127, 1, BURST_NODE + bank);
    write_item(KIND_ROOT, 0, {712'b0, image_root});
    foreach (sizes[i]) begin
      for (int k = 0; k < sizes[i]; k++) begin
        key = draw_key(main_random);
        key[127] = 1'b0;
        feed_key(key);
      end
      if (with_reset && sizes[i] == 24) begin
        wait_cycles(30);
        core_reset(CORE_RESET_MIN);
        feed_queue.delete();
        recover_core();
      end
      retire_within(40 * sizes[i] + 600, $sformatf("burst of %0d keys on bank %0d", sizes[i], bank));
    end
  endtask

  // REGISTER READ ACROSS A CORE RESET
  // The read is performed again after the reset, so it returns SELECT as written or as reset.
  task automatic read_across_reset();
    logic [31:0] written;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    for (int length = CORE_RESET_MIN; length < CORE_RESET_MIN + 2; length++) begin
      for (int delay = 0; delay < 20; delay++) begin
        written = select_word(KIND_NODE, 10'h2A5 ^ delay);
        write_expect(REG_SELECT, written);
        fork
          axi_read(REG_SELECT, data, resp, aborted);
          begin
            repeat (delay) @(post_clk);
            core_reset(length);
          end
        join
        if (aborted) fail("SELECT read lost across a core reset");
        else if (resp != RESP_OKAY || (data != written && data != SELECT_RESET))
          fail($sformatf("SELECT read across a core reset returns %h (%0d), expected %h or %h",
                         data, resp, written, SELECT_RESET));
        recover_core();
      end
    end
  endtask

  task automatic run_ecc_queues();
    ready_percent = 100;
    gap_percent = 0;
    staging_refusals();
    check_counters(-1);
    build_ecc_table();
    load_ecc_table();
    if (REVISION == 1) stash_ecc();
    clear_counters();
    ecc_traffic(5200);
    check_counters(-1);
    clear_counters();
    check_counters(-1);
    first_failures();
    clear_counters();
    check_bit_rows();
    check_counters(-1);
    clear_counters();
    for (int x = 0; x < 4; x++) bursts(x, x == 0);
    check_counters(-1);
    if (REVISION == 1) stash_sweep();
    read_across_reset();
  endtask

  // ISSUE RATE OF EACH PORT
  // Every key loops on a node for its eight fetches, and the node's bank follows the port that
  // serves the key's slot, so each port sends one stream of fetches to a bank that no other port
  // uses. At a depth of six such a port issues six requests in eight cycles, so a batch takes no
  // longer than its busiest port's fetches at that rate plus the fill and drain around them.
  // Four batches give every port each bank.
  localparam int RATE_NODE  = 800;      // looping node of bank b at RATE_NODE + b
  localparam int RATE_KEYS  = 63;
  localparam int RATE_SLACK = 96;       // cycles of fill and drain around a batch (about 65 in the design)

  task automatic issue_rates();
    logic [127:0] key;
    int           fetches [PORTS];
    int           port;
    int           busiest;
    int           limit;
    int           accepted;
    int           waited;
    longint       start;

    ready_percent = 100;
    gap_percent = 0;
    for (int b = 0; b < 4; b++)
      write_item(KIND_NODE, RATE_NODE + b, {704'b0, node_word(node_internal(100, 1, RATE_NODE + b))});
    write_item(KIND_ROOT, 0, {712'b0, node_internal(120, 2, RATE_NODE)});

    for (int shift = 0; shift < 4; shift++) begin
      retire_within(4000, "keys before an issue-rate batch");
      for (int p = 0; p < PORTS; p++) fetches[p] = 0;
      accepted = keys_accepted;
      for (int i = 0; i < RATE_KEYS; i++) begin
        port = ((slot_tail + i) % SLOTS) % PORTS;
        key = draw_key(main_random);
        key[121:120] = 2'((port + shift) % 4);
        key[100] = 1'b0;
        feed_key(key);
        fetches[port] += MAX_DEPTH;
      end

      while (keys_accepted == accepted) @(post_clk);
      start = cycle;
      waited = 0;
      while (owed.size() != 0 || feed_queue.size() != 0 || presenting) begin
        @(post_clk);
        if (++waited > 4000) break;
      end
      busiest = 0;
      for (int p = 0; p < PORTS; p++) if (fetches[p] > busiest) busiest = fetches[p];
      limit = busiest * 8 / (QUEUE_DEPTH < 8 ? QUEUE_DEPTH : 8) + RATE_SLACK;
      $display("issue-rate batch %0d: %0d cycles for %0d fetches on the busiest port, limit %0d",
               shift, cycle - start, busiest, limit);
      if (cycle - start > limit)
        fail($sformatf("issue-rate batch %0d took %0d cycles, limit %0d", shift, cycle - start, limit));
    end
  endtask

  // ROOT COMMIT BEHIND A STALLED PORT
  // A key whose slot waits for its first pick still reads the root registers, so a new root must
  // wait for it. The target is the last key accepted before the COMMIT, on a port kept stalled by
  // older keys of the batch, which probe a row of bank 0 under a stream of node fetches that keys
  // of the other two ports loop on in bank 0, and which the arbiter grants first. The rest of
  // the batch is merged, so the target alone can still be at the root when the COMMIT arrives.
  // Keys accepted at the block before the COMMIT's handshake have reached the walker before the
  // root can load, so the target must walk the old root, whose leaf misses where the new one hits
  // and the other way round. A batch moves the target 37 slots on, so 64 batches target every slot.
  localparam int HOLD_NODE   = 808;     // root version v: HOLD_NODE + 4v + 0 loop, 1 long leaf, 2 target leaf
  localparam int HOLD_SUB    = 56;      // long leaf subtables 56 to 59, target subtable 60
  localparam int HOLD_EMPTY  = 920;     // bank 0
  localparam int HOLD_HIT    = 926;     // bank 2
  localparam int HOLD_ROUNDS = 12;      // rounds of three slots ahead of the target
  localparam int HOLD_LOOPS  = 5;       // looping keys on each other port, below its credits
  localparam int HOLD_GAP    = 40;      // cycles for the batch to leave the root
  localparam logic [15:0] HOLD_RULE = 16'h0777;

  function automatic logic [55:0] hold_root(int version);
    return node_internal(120, 2, HOLD_NODE + 4 * version);
  endfunction

  task automatic hold_table();
    logic [55:0] target_leaf;
    write_item(KIND_ROW, HOLD_EMPTY, '0);
    write_item(KIND_ROW, HOLD_HIT, {576'b0, way_word(way_data('0, HOLD_SUB + 4, int'(HOLD_RULE)))});
    for (int s = 0; s < 4; s++) write_item(KIND_DESC, HOLD_SUB + s, {512'b0, descriptor('0, HOLD_EMPTY, 0, 16'hFFF0)});
    write_item(KIND_DESC, HOLD_SUB + 4, {512'b0, descriptor('0, HOLD_HIT, 0, int'(HOLD_RULE))});
    for (int v = 0; v < 2; v++) begin
      target_leaf = (v == 0) ? node_leaf(0, 0, 0, 0, 0) : node_leaf(1, HOLD_SUB + 4, 0, 0, 0);
      write_item(KIND_NODE, HOLD_NODE + 4 * v, {704'b0, node_word(node_internal(100, 1, HOLD_NODE + 4 * v))});
      write_item(KIND_NODE, HOLD_NODE + 4 * v + 1,
                 {704'b0, node_word(node_leaf(4, HOLD_SUB, HOLD_SUB + 1, HOLD_SUB + 2, HOLD_SUB + 3))});
      write_item(KIND_NODE, HOLD_NODE + 4 * v + 2, {704'b0, node_word(target_leaf)});
    end
    write_item(KIND_ROOT, 0, {712'b0, hold_root(0)});
  endtask

  task automatic root_hold_batch(int version);
    logic [127:0] key;
    logic [127:0] last;
    logic [767:0] data;
    logic [1:0]   resp;
    int           loops [PORTS];
    int           target_port;
    int           port;
    int           accepted;
    bit           aborted;

    retire_within(8000, "keys before a root commit batch");
    data = {712'b0, hold_root(1 - version)};
    write_expect(REG_SELECT, select_word(KIND_ROOT, 0));
    stage_words(KIND_ROOT, data, 0, 1);

    target_port = ((slot_tail + 3 * HOLD_ROUNDS) % SLOTS) % PORTS;
    for (int p = 0; p < PORTS; p++) loops[p] = 0;
    last = '0;
    accepted = keys_accepted;
    for (int i = 0; i < 3 * HOLD_ROUNDS; i++) begin
      port = ((slot_tail + i) % SLOTS) % PORTS;
      key = draw_key(main_random);
      if (port == target_port) begin
        key[121:120] = 2'd1;
      end else if (loops[port] < HOLD_LOOPS) begin
        key[121:120] = 2'd0;
        key[100] = 1'b0;
        loops[port]++;
      end else begin
        key = last;
      end
      feed_key(key);
      last = key;
    end
    while (keys_accepted < accepted + 3 * HOLD_ROUNDS) @(post_clk);
    wait_cycles(HOLD_GAP);

    key = draw_key(main_random);
    key[121:120] = 2'd2;
    feed_key(key);
    while (keys_accepted < accepted + 3 * HOLD_ROUNDS + 1) @(post_clk);
    wait_cycles(2);

    axi_write(REG_COMMIT, commit_data(), 4'hF, resp, aborted);
    if (aborted || resp != RESP_OKAY) fail($sformatf("root COMMIT behind a stalled port answered %0d", resp));
    apply_item(KIND_ROOT, 0, data);
    window_fill = 0;
    epoch++;
  endtask

  task automatic root_hold_sweep();
    ready_percent = 100;
    gap_percent = 0;
    hold_table();
    for (int batch = 0; batch < SLOTS; batch++) root_hold_batch(batch % 2);
    retire_within(8000, "root commit batches");
  endtask

  // PROBES UNDER FETCH STREAMS
  // Node fetches are granted ahead of probes, so a probe behind the fetch streams of the other two
  // ports wins only by the age rule, at most 11 cycles after it reaches the head of its queue. Keys
  // of two ports loop on node HOLD_NODE of bank 0, while two keys of the third port read the long
  // leaf and probe row HOLD_EMPTY of bank 0 four times each. The first may take at most 11 cycles a
  // probe longer than on an idle block, and the second, whose probes can queue behind the first
  // key's, twice that. The two keys that follow the first are merged with it, so both retire ahead
  // of the looping keys. Each port takes the probing role in turn.
  localparam int AGE_GRANT = 11;        // cycles from the head of a queue to the grant, at most
  localparam int AGE_KEYS  = 62;        // keys of a batch, which moves the next batch to another port

  task automatic probe_ages();
    logic [127:0] key;
    logic [127:0] last;
    int           idle;
    int           idle_worst;
    int           probe_port;
    int           accepted;
    int           taken;
    int           latency [2];
    longint       start [2];
    bit           probed [PORTS];

    ready_percent = 100;
    gap_percent = 0;
    hold_table();

    // the same walk on an idle block, once on each port
    idle_worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      key = draw_key(main_random);
      key[121:120] = 2'd1;
      key_latency(key, idle);
      if (idle > idle_worst) idle_worst = idle;
    end

    for (int p = 0; p < PORTS; p++) probed[p] = 1'b0;
    for (int round = 0; round < 2 * PORTS && !(probed[0] && probed[1] && probed[2]); round++) begin
      retire_within(4000, "keys before a probe-age batch");
      probe_port = slot_tail % PORTS;
      probed[probe_port] = 1'b1;
      accepted = keys_accepted;
      taken = results_taken;
      last = '0;
      for (int i = 0; i < AGE_KEYS; i++) begin
        if (i == 0 || i == 3) begin
          key = draw_key(main_random);
          key[121:120] = 2'd1;
          last = key;
        end else if (i < 3 || ((slot_tail + i) % SLOTS) % PORTS == probe_port) begin
          key = last;
        end else begin
          key = draw_key(main_random);
          key[121:120] = 2'd0;
          key[100] = 1'b0;
          last = key;
        end
        feed_key(key);
      end

      while (keys_accepted < accepted + 1) @(post_clk);
      start[0] = cycle;
      while (keys_accepted < accepted + 4) @(post_clk);
      start[1] = cycle;
      while (results_taken < taken + 1) @(post_clk);
      latency[0] = int'(cycle - start[0]);
      while (results_taken < taken + 4) @(post_clk);
      latency[1] = int'(cycle - start[1]);
      for (int k = 0; k < 2; k++) begin
        $display("probe-age batch %0d: key %0d of port %0d probes in %0d cycles under fetch streams, limit %0d",
                 round, k, probe_port, latency[k], idle_worst + 4 * (k + 1) * AGE_GRANT);
        if (latency[k] > idle_worst + 4 * (k + 1) * AGE_GRANT)
          fail($sformatf("key %0d of port %0d took %0d cycles for four probes under fetch streams, limit %0d",
                         k, probe_port, latency[k], idle_worst + 4 * (k + 1) * AGE_GRANT));
      end
      retire_within(40 * AGE_KEYS + 1000, "probe-age batch");
    end
    if (!(probed[0] && probed[1] && probed[2])) fail("bench: a port never took the probing role");
    check_counters(-1);
  endtask

  // STASH
  // Final revision. Software writes all eight entries after power-up, empty where unused.
  logic [767:0] lone_entry;

  task automatic stash_power_up();
    if (REVISION == 1) begin
      for (int i = 0; i < 8; i++) write_item(KIND_STASH, i, {576'b0, way_word('0)});
    end
  endtask

  function automatic logic [767:0] stash_item(logic [182:0] data);
    return {576'b0, way_word(data)};
  endfunction

  function automatic int image_bank(int sub, logic [127:0] key);
    return int'(bucket_row(image_desc(sub, 0), key)) % 4;
  endfunction

  // A new key that no row holds replaces pool key p, and lone_entry becomes an entry of the
  // bank of its first probe that hits it. The function returns the entry's index.
  function automatic int stash_lone(int entry, int p, logic [15:0] rule);
    logic [127:0] key;
    logic [55:0]  leaf;
    int           sub;
    do begin
      key = draw_key(main_random);
      leaf = image_leaf_of(key);
    end while (leaf[2:0] == 3'd0);
    sub = int'(leaf[8:3]);
    pool[p] = key;
    lone_entry = stash_item(way_data(key & image_mask[sub], sub, int'(rule)));
    return 2 * image_bank(sub, key) + entry;
  endfunction

  // Flow A hits subtable 2 under leaf 7. Each entry of its bank in turn holds flow A's rule
  // with a rule ID below, equal to and above the way's, and then a key that no row holds is
  // hit in the stash alone, in one entry and in both.
  task automatic stash_priority();
    logic [127:0] masked;
    logic [127:0] lone;
    int           bank;
    int           index;
    write_item(KIND_NODE, 7, {704'b0, node_word(leaf7_version[0])});
    masked = flow_a & image_mask[2];
    bank = image_bank(2, flow_a);
    ready_percent = 100;
    traffic_a = flow_a;
    traffic_mode = 1;
    for (int e = 0; e < 2; e++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        write_item(KIND_STASH, 2 * bank + e, stash_item(way_data(masked, 2, int'(flow_a_rule[0]) + offset)));
        wait_cycles(60 + below(main_random, 60));
      end
      write_item(KIND_STASH, 2 * bank + e, stash_item('0));
    end

    do lone = draw_key(main_random); while (lone == flow_a);
    lone[1:0] = 2'b11;
    masked = lone & image_mask[2];
    bank = image_bank(2, lone);
    traffic_a = lone;
    write_item(KIND_STASH, 2 * bank, stash_item(way_data(masked, 2, 16'h0A60)));
    wait_cycles(60 + below(main_random, 60));
    write_item(KIND_STASH, 2 * bank + 1, stash_item(way_data(masked, 2, 16'h0A55)));
    wait_cycles(60 + below(main_random, 60));
    write_item(KIND_STASH, 2 * bank, stash_item(way_data(masked, 2, 16'h0A50)));
    wait_cycles(60 + below(main_random, 60));
    for (int e = 0; e < 2; e++) write_item(KIND_STASH, 2 * bank + e, stash_item('0));
    traffic_a = flow_a;
    traffic_mode = 0;
  endtask

  // A rule of the hot row moves to the stash and back under pool traffic that hits it, in the
  // driver's order: the new place is written before the old one is cleared. Keys in flight
  // across a commit may see the content before or after it, and both hold the rule, so a key
  // that misses it fails.
  task automatic stash_moves();
    logic [767:0] without_rule;
    int           bank;
    bank = hot_row % 4;
    without_rule = image_row(hot_row);
    without_rule[192 * hot_way +: 192] = '0;
    traffic_mode = 0;
    ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      write_item(KIND_STASH, 2 * bank + round % 2, stash_item(image_way[hot_row][hot_way]));
      write_item(KIND_ROW, hot_row, without_rule);
      wait_cycles(below(main_random, 40));
      write_item(KIND_ROW, hot_row, image_row(hot_row));
      write_item(KIND_STASH, 2 * bank + round % 2, stash_item('0));
      wait_cycles(below(main_random, 40));
    end
  endtask

  // Before the resets of a reset run, pool key 1 is replaced by a key that hits only a stash
  // entry, so every result of it after a reset shows that the entry was kept.
  task automatic stash_kept();
    int index;
    index = stash_lone(1, 1, 16'h0ABD);
    write_item(KIND_STASH, index, lone_entry);
  endtask

  // Entry 0 of each bank holds the key of way 0 of an ECC row of that bank, whose stored way
  // carries a single flip, with a lower rule ID. Entry 1 holds the key of the rows with
  // uncorrectable ways in that bank, so those keys still end with the error result.
  task automatic stash_ecc();
    int k;
    for (int b = 0; b < 4; b++) begin
      write_item(KIND_STASH, 2 * b, stash_item(way_data(ecc_key[b][0] & ecc_mask, ECC_SUB, 100 + b)));
      k = (b + 3) % 4;
      write_item(KIND_STASH, 2 * b + 1, stash_item(way_data('0, UE_SUB + k, 5 + k)));
    end
  endtask

  // STASH SWEEP
  // A subtable with a full mask has one bucket in each bank. Way w of the bucket in bank b holds key
  // K[b][w] with a rule ID of alternating bits, and each entry of that bank in turn holds the same key
  // one below and one above it, so the pick's compare of every way with every entry sees both orders
  // by one. Both entries then hold K[b][0] ^ FLIP alone, and the two entries are compared by one.
  // The CRC is affine, so ~K always hashes one bank away, and FLIP is the complement less one key
  // bit whose own CRC term keeps the bank. K[b][1] differs from K[b][0] in that bit, so every value
  // bit of every entry matches once as 1 and once as 0. Last, each entry holds a key of the row with
  // its valid bit clear.
  localparam int SWEEP_BASE = 1000;     // bank rows 250

  task automatic stash_sweep();
    logic [127:0] keys [4][4];
    logic [767:0] word;
    logic [255:0] desc;
    logic [127:0] key;
    logic [127:0] flip;
    logic [182:0] data;
    logic [15:0]  rule;
    int           fill [4];
    int           bank;
    int           kept;

    kept = 0;
    while (kept < 127 && ((crc32c(128'd1 << kept) ^ crc32c('0)) & 32'h3) != 32'h1) kept++;
    flip = ~(128'd1 << kept);
    desc = descriptor('1, SWEEP_BASE, 2, 0);
    for (int b = 0; b < 4; b++) fill[b] = 0;
    while (fill[0] + fill[1] + fill[2] + fill[3] < 16) begin
      key = draw_key(main_random);
      bank = int'(bucket_row(desc, key)) % 4;
      if (fill[bank] == 1 && key[kept] == keys[bank][0][kept]) continue;
      if (fill[bank] < 4) begin
        keys[bank][fill[bank]] = key;
        fill[bank]++;
      end
    end
    for (int b = 0; b < 4; b++)
      if (int'(bucket_row(desc, keys[b][0] ^ flip)) % 4 != b) fail("bench: the sweep's flipped key leaves its bank");
    image_root = node_leaf(1, CHECK_SUB, 0, 0, 0);
    write_item(KIND_ROOT, 0, {712'b0, image_root});
    write_item(KIND_DESC, CHECK_SUB, {512'b0, desc});
    for (int b = 0; b < 4; b++) begin
      word = '0;
      for (int w = 0; w < 4; w++)
        word[192 * w +: 192] = way_word(way_data(keys[b][w], CHECK_SUB, (w % 2) ? 16'h5555 : 16'h2AAA));
      write_item(KIND_ROW, SWEEP_BASE + b, word);
    end

    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) begin
        rule = (w % 2) ? 16'h5555 : 16'h2AAA;
        for (int e = 0; e < 2; e++) begin
          for (int offset = -1; offset <= 1; offset += 2) begin
            write_item(KIND_STASH, 2 * b + e, stash_item(way_data(keys[b][w], CHECK_SUB, int'(rule) + offset)));
            feed_key(keys[b][w]);
            retire_within(2000, "stash sweep");
          end
        end
      end

      // K[b][0] ^ FLIP in both entries, in both orders of their rule IDs, then the valid bits clear
      key = keys[b][0] ^ flip;
      write_item(KIND_STASH, 2 * b, stash_item(way_data(key, CHECK_SUB, 16'h0F0F)));
      write_item(KIND_STASH, 2 * b + 1, stash_item(way_data(key, CHECK_SUB, 16'h0F0E)));
      feed_key(key);
      retire_within(2000, "stash sweep");
      write_item(KIND_STASH, 2 * b + 1, stash_item(way_data(key, CHECK_SUB, 16'h0F10)));
      feed_key(key);
      retire_within(2000, "stash sweep");
      for (int e = 0; e < 2; e++) begin
        data = way_data(keys[b][e], CHECK_SUB, 16'h0001);
        data[150] = 1'b0;
        write_item(KIND_STASH, 2 * b + e, stash_item(data));
        feed_key(keys[b][e]);
        feed_key(key);
        retire_within(2000, "stash sweep");
      end
    end
  endtask
