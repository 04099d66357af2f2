// ECC and walk error counters with the first failing access of each bank.
module cls_top_errors
  import cls_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [BANKS-1:0]           rsp_valid,
  input  logic [BANKS*3-1:0]         evt_row_ce,
  input  logic [BANKS*3-1:0]         evt_row_ue,
  input  logic [BANKS-1:0]           evt_node_ce,
  input  logic [BANKS-1:0]           evt_node_ue,
  input  logic [BANKS*INDEX_W-1:0]   evt_index,
  input  logic                       evt_depth,
  input  logic                       evt_error,
  output logic [BANKS*4*16-1:0]      err_count,     // bank b, kind k at [(4b+k)*16 +: 16]
  output logic [BANKS*10-1:0]        first_fail,    // {valid, node, index} per bank
  output logic [15:0]                depth_count,
  output logic [15:0]                results_count
);

  logic [BANKS*3-1:0]       row_ce;
  logic [BANKS*3-1:0]       row_ue;
  logic [BANKS-1:0]         node_ce;
  logic [BANKS-1:0]         node_ue;
  logic [BANKS*INDEX_W-1:0] index;
  logic                     depth;
  logic                     error;

  // EVENT REGISTER
  // The return registers sit at the banks, so the events take one more register before the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ce  <= '0;
      row_ue  <= '0;
      node_ce <= '0;
      node_ue <= '0;
      depth   <= 1'b0;
      error   <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        row_ce[b*3 +: 3] <= rsp_valid[b] ? evt_row_ce[b*3 +: 3] : 3'd0;
        row_ue[b*3 +: 3] <= rsp_valid[b] ? evt_row_ue[b*3 +: 3] : 3'd0;
        node_ce[b]       <= rsp_valid[b] & evt_node_ce[b];
        node_ue[b]       <= rsp_valid[b] & evt_node_ue[b];
      end
      depth <= evt_depth;
      error <= evt_error;
    end
  end

  always_ff @(posedge clk) begin
    index <= evt_index;
  end

  // PER BANK COUNTERS AND FIRST FAIL
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [9:0] fail;
    logic       event_seen;

    cls_top_counter #(.INC_W(3)) u_row_ce (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (clear),
      .inc   (row_ce[b*3 +: 3]),
      .count (err_count[(4*b+0)*16 +: 16])
    );

    cls_top_counter #(.INC_W(3)) u_row_ue (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (clear),
      .inc   (row_ue[b*3 +: 3]),
      .count (err_count[(4*b+1)*16 +: 16])
    );

    cls_top_counter #(.INC_W(1)) u_node_ce (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (clear),
      .inc   (node_ce[b]),
      .count (err_count[(4*b+2)*16 +: 16])
    );

    cls_top_counter #(.INC_W(1)) u_node_ue (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (clear),
      .inc   (node_ue[b]),
      .count (err_count[(4*b+3)*16 +: 16])
    );

    assign event_seen = (|row_ce[b*3 +: 3]) | (|row_ue[b*3 +: 3]) | node_ce[b] | node_ue[b];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        fail <= '0;
      end else if (!fail[9] && event_seen) begin
        fail <= {1'b1, node_ce[b] | node_ue[b], index[b*INDEX_W +: INDEX_W]};
      end
    end

    assign first_fail[b*10 +: 10] = fail;
  end

  // WALKER COUNTERS
  cls_top_counter #(.INC_W(1)) u_depth (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .inc   (depth),
    .count (depth_count)
  );

  cls_top_counter #(.INC_W(1)) u_results (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .inc   (error),
    .count (results_count)
  );

endmodule
