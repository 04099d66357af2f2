// Hsiao SEC-DED syndrome and error decode, as two independent combinational halves.
module cls_bank_secded #(
  parameter int DATA_W  = cls_pkg::WAY_DATA_W,
  parameter int CHECK_W = cls_pkg::WAY_CHECK_W,
  parameter int GROUPS  = (CHECK_W + 2) / 3
) (
  input  logic [DATA_W-1:0]   data,
  input  logic [CHECK_W-1:0]  check,
  output logic [CHECK_W-1:0]  syndrome,
  output logic [GROUPS*8-1:0] syndrome_lines,
  input  logic [CHECK_W-1:0]  syndrome_in,
  input  logic [GROUPS*8-1:0] syndrome_lines_in,
  output logic [DATA_W-1:0]   flip,
  output logic                corrected,
  output logic                uncorrectable
);

  // COLUMNS
  // Data columns are the CHECK_W-bit values of weight 3 in increasing order,
  // then those of weight 5. Check bit j has the column 1 << j.
  function automatic logic [DATA_W*CHECK_W-1:0] data_columns();
    logic [DATA_W*CHECK_W-1:0] columns;
    int                        index;
    columns = '0;
    index   = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < (1 << CHECK_W); value++) begin
        if ($countones(value) == weight && index < DATA_W) begin
          columns[index*CHECK_W +: CHECK_W] = CHECK_W'(value);
          index++;
        end
      end
    end
    return columns;
  endfunction

  function automatic logic [DATA_W-1:0] check_row(int row);
    logic [DATA_W*CHECK_W-1:0] columns;
    logic [DATA_W-1:0]         members;
    columns = data_columns();
    for (int i = 0; i < DATA_W; i++) begin
      members[i] = columns[i*CHECK_W + row];
    end
    return members;
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] COLUMNS = data_columns();
  localparam int SPAN_W = GROUPS * 3;

  // SYNDROME
  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MEMBERS = check_row(j);
    assign syndrome[j] = check[j] ^ (^(data & MEMBERS));
  end

  // SYNDROME LINES
  // Each group of three syndrome bits is decoded to eight one-hot lines before
  // the register, so a flip in the next stage is a single AND of one line per
  // group instead of a wide compare on heavily loaded syndrome bits.
  logic [SPAN_W-1:0] syndrome_span;

  assign syndrome_span = SPAN_W'(syndrome);

  for (genvar g = 0; g < GROUPS; g++) begin : g_lines
    for (genvar v = 0; v < 8; v++) begin : g_line
      assign syndrome_lines[g*8 + v] = (syndrome_span[g*3 +: 3] == 3'(v));
    end
  end

  // DECODE

  for (genvar i = 0; i < DATA_W; i++) begin : g_flip
    localparam logic [SPAN_W-1:0] COLUMN = SPAN_W'(COLUMNS[i*CHECK_W +: CHECK_W]);
    logic [GROUPS-1:0] group_match;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_match[g] = syndrome_lines_in[g*8 + int'(COLUMN[g*3 +: 3])];
    end

    assign flip[i] = &group_match;
  end

  // Status is decoded again from the syndrome bits themselves, which keeps it
  // off the heavily loaded lines.
  logic [DATA_W-1:0] column_match;
  logic              check_match;

  for (genvar i = 0; i < DATA_W; i++) begin : g_column
    assign column_match[i] = (syndrome_in == COLUMNS[i*CHECK_W +: CHECK_W]);
  end

  assign check_match   = (syndrome_in != '0) & ((syndrome_in & (syndrome_in - 1'b1)) == '0);
  assign corrected     = (|column_match) | check_match;
  assign uncorrectable = (syndrome_in != '0) & ~corrected;

endmodule
