// Grant of the SRAM port among the configuration write and the three queue heads.
module cls_bank_arbiter #(
  parameter int PORTS   = cls_pkg::PORTS,
  parameter int INDEX_W = cls_pkg::INDEX_W
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [PORTS-1:0]         head_valid,
  input  logic [PORTS-1:0]         head_probe,
  input  logic [PORTS*INDEX_W-1:0] head_index,
  input  logic                     commit_write,
  input  logic                     commit_node,
`ifdef CLS_FINAL
  input  logic                     commit_stash,
`endif
  input  logic [INDEX_W-1:0]       commit_index,
  output logic [PORTS-1:0]         grant,
  output logic [PORTS-1:0]         crd_return,
  output logic                     row_ce,
  output logic                     row_we,
  output logic                     node_ce,
  output logic                     node_we,
  output logic [INDEX_W-1:0]       sram_addr
);

  localparam int               AGE_W   = 4;
  localparam logic [AGE_W-1:0] AGE_OLD = AGE_W'(8);   // cycles a head waits before it wins

  // HEAD AGES
  logic [AGE_W-1:0] age [PORTS];
  logic [PORTS-1:0] old;

  for (genvar p = 0; p < PORTS; p++) begin : g_age
    always_ff @(posedge clk) begin
      if (rst | grant[p] | ~head_valid[p]) begin
        age[p] <= '0;
      end else if (age[p] != AGE_OLD) begin
        age[p] <= age[p] + 1'b1;
      end
    end

    // The count stops at 8, so its top bit alone marks an old head.
    assign old[p] = head_valid[p] & age[p][AGE_W-1];
  end

  // CLASSES
  // Old heads come first, then node fetches, then probes.
  logic [PORTS-1:0] fetch;
  logic [PORTS-1:0] probe;

  assign fetch = head_valid & ~old & ~head_probe;
  assign probe = head_valid & ~old & head_probe;

  // ROUND ROBIN ORDER
  // Within a class the order starts after the last granted port. It is held
  // as a one-hot register of that port and expanded to a precedence matrix.
  logic [PORTS-1:0]       last;
  logic [PORTS*PORTS-1:0] precedes;

  function automatic int turn(int port, int last_port);
    return (port - last_port - 1 + PORTS) % PORTS;
  endfunction

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        precedes[q*PORTS + p] = 1'b0;
        for (int l = 0; l < PORTS; l++) begin
          if (turn(q, l) < turn(p, l)) begin
            precedes[q*PORTS + p] = precedes[q*PORTS + p] | last[l];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= PORTS'(1) << (PORTS - 1);
    end else if (|grant) begin
      last <= grant;
    end
  end

  // GRANT
  // A head is granted when no other head is ahead of it, which keeps the
  // grant a flat function of flops in front of the SRAM address.
  logic [PORTS-1:0] beaten;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      beaten[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          beaten[p] = beaten[p]
                    | (old[q] & ~old[p])
                    | (fetch[q] & ~old[p] & ~fetch[p])
                    | (old[q] & old[p] & precedes[q*PORTS + p])
                    | (fetch[q] & fetch[p] & precedes[q*PORTS + p])
                    | (probe[q] & probe[p] & precedes[q*PORTS + p]);
        end
      end
    end
  end

  assign grant = head_valid & ~beaten & {PORTS{~commit_write}};

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      crd_return <= '0;
    end else begin
      crd_return <= grant;
    end
  end

  // SRAM CONTROL
  logic [INDEX_W-1:0] lookup_index;

  always_comb begin
    lookup_index = '0;
    for (int p = 0; p < PORTS; p++) begin
      lookup_index = lookup_index | ({INDEX_W{grant[p]}} & head_index[p*INDEX_W +: INDEX_W]);
    end
  end

  assign sram_addr = commit_write ? commit_index : lookup_index;
`ifdef CLS_FINAL
  assign row_we    = commit_write & ~commit_node & ~commit_stash;
`else
  assign row_we    = commit_write & ~commit_node;
`endif
  assign node_we   = commit_write & commit_node;
  assign row_ce    = row_we | (|(grant & head_probe));
  assign node_ce   = node_we | (|(grant & ~head_probe));

endmodule
