package cls_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_PARAMS      = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_SELECT      = 16'h0010;
  localparam logic [31:0] SELECT_RESET    = 32'h0007_0000;   // kind 7, invalid until software selects an item
  localparam logic [15:0] REG_COMMIT      = 16'h0014;
  localparam logic [15:0] REG_ERR_CLEAR   = 16'h0018;
  localparam logic [15:0] REG_DATA        = 16'h0100;
  localparam logic [15:0] REG_ERR_COUNT   = 16'h0200;
  localparam logic [15:0] REG_FIRST_FAIL  = 16'h0240;
  localparam logic [15:0] REG_ERR_DEPTH   = 16'h0250;
  localparam logic [15:0] REG_ERR_RESULTS = 16'h0254;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ITEM KINDS, AS WRITTEN TO SELECT
  localparam int KIND_ROW   = 0;
  localparam int KIND_NODE  = 1;
  localparam int KIND_DESC  = 2;
  localparam int KIND_ROOT  = 3;
  localparam int KIND_STASH = 4;

  // ERROR COUNTER KINDS
  localparam int ROW_CE  = 0;
  localparam int ROW_UE  = 1;
  localparam int NODE_CE = 2;
  localparam int NODE_UE = 3;

  localparam logic [31:0] CRC_POLY = 32'h1EDC_6F41;
  localparam logic [55:0] EMPTY_ROOT = 56'h80_0000_0000_0000;
  localparam logic [15:0] RULE_ERROR = 16'hFFFF;

  function automatic int words_of(int kind);
    case (kind)
      KIND_ROW:   return 24;
      KIND_DESC:  return 8;
      KIND_STASH: return 6;
      default:   return 2;
    endcase
  endfunction

  // CRC-32C, KEY MSB FIRST
  function automatic logic [31:0] crc32c(logic [127:0] masked);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[31] ^ masked[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  // SEC-DED COLUMNS
  function automatic int ones(int value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) count += (value >> i) & 1;
    return count;
  endfunction

  function automatic logic [8:0] way_column(int index);
    int found;
    found = 0;
    for (int v = 0; v < 512; v++) begin
      if (ones(v) == 3) begin
        if (found == index) return 9'(v);
        found++;
      end
    end
    for (int v = 0; v < 512; v++) begin
      if (ones(v) == 5) begin
        if (found == index) return 9'(v);
        found++;
      end
    end
    return 9'h0;
  endfunction

  function automatic logic [7:0] node_column(int index);
    int found;
    found = 0;
    for (int v = 0; v < 256; v++) begin
      if (ones(v) == 3) begin
        if (found == index) return 8'(v);
        found++;
      end
    end
    return 8'h0;
  endfunction

  // Column tables are filled once by init_codes, because recomputing them per bit is slow.
  logic [8:0]   way_columns  [183];
  logic [7:0]   node_columns [56];
  logic [182:0] way_masks    [9];
  logic [55:0]  node_masks   [8];

  function automatic void init_codes();
    for (int i = 0; i < 183; i++) way_columns[i] = way_column(i);
    for (int i = 0; i < 56; i++) node_columns[i] = node_column(i);
    for (int j = 0; j < 9; j++) begin
      way_masks[j] = '0;
      for (int i = 0; i < 183; i++) way_masks[j][i] = way_columns[i][j];
    end
    for (int j = 0; j < 8; j++) begin
      node_masks[j] = '0;
      for (int i = 0; i < 56; i++) node_masks[j][i] = node_columns[i][j];
    end
  endfunction

  function automatic logic [8:0] way_check(logic [182:0] data);
    logic [8:0] check;
    for (int j = 0; j < 9; j++) check[j] = ^(data & way_masks[j]);
    return check;
  endfunction

  function automatic logic [7:0] node_check(logic [55:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & node_masks[j]);
    return check;
  endfunction

  function automatic logic [191:0] way_word(logic [182:0] data);
    return {way_check(data), data};
  endfunction

  function automatic logic [63:0] node_word(logic [55:0] data);
    return {node_check(data), data};
  endfunction

  // status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int way_decode(logic [191:0] stored, output logic [182:0] data);
    logic [8:0] syndrome;
    data = stored[182:0];
    syndrome = stored[191:183] ^ way_check(stored[182:0]);
    if (syndrome == 0) return 0;
    if (ones(int'(syndrome)) == 1) return 1;
    for (int i = 0; i < 183; i++) begin
      if (way_columns[i] == syndrome) begin
        data[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  function automatic int node_decode(logic [63:0] stored, output logic [55:0] data);
    logic [7:0] syndrome;
    data = stored[55:0];
    syndrome = stored[63:56] ^ node_check(stored[55:0]);
    if (syndrome == 0) return 0;
    if (ones(int'(syndrome)) == 1) return 1;
    for (int i = 0; i < 56; i++) begin
      if (node_columns[i] == syndrome) begin
        data[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  // NODES, DESCRIPTORS AND WAYS
  function automatic logic [55:0] node_internal(int offset, int width, int child_base);
    logic [55:0] data;
    data = '0;
    data[6:0] = 7'(offset);
    data[9:7] = 3'(width - 1);
    data[19:10] = 10'(child_base);
    return data;
  endfunction

  function automatic logic [55:0] node_leaf(int count, int sub0, int sub1, int sub2, int sub3);
    logic [55:0] data;
    data = '0;
    data[55] = 1'b1;
    data[2:0] = 3'(count);
    data[8:3] = 6'(sub0);
    data[14:9] = 6'(sub1);
    data[20:15] = 6'(sub2);
    data[26:21] = 6'(sub3);
    return data;
  endfunction

  function automatic logic [255:0] descriptor(logic [127:0] mask, int base, int size_log2, int best);
    logic [255:0] desc;
    desc = '0;
    desc[127:0] = mask;
    desc[137:128] = 10'(base);
    desc[141:138] = 4'(size_log2);
    desc[157:142] = 16'(best);
    return desc;
  endfunction

  function automatic logic [182:0] way_data(logic [127:0] value, int sub, int rule);
    logic [182:0] data;
    data = '0;
    data[127:0] = value;
    data[133:128] = 6'(sub);
    data[149:134] = 16'(rule);
    data[150] = 1'b1;
    return data;
  endfunction

  function automatic logic [9:0] child_address(logic [55:0] node, logic [127:0] key);
    int offset;
    int width;
    logic [127:0] shifted;
    offset = int'(node[6:0]);
    width = int'(node[9:7]) + 1;
    shifted = key >> offset;
    return node[19:10] + 10'(shifted & ((128'd1 << width) - 1));
  endfunction

  function automatic logic [9:0] bucket_row(logic [255:0] desc, logic [127:0] key);
    int size_log2;
    logic [31:0] crc;
    size_log2 = int'(desc[141:138]);
    if (size_log2 > 10) size_log2 = 10;
    crc = crc32c(key & desc[127:0]);
    return desc[137:128] + 10'(crc & ((32'd1 << size_log2) - 1));
  endfunction

endpackage
