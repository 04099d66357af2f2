// Configuration bus port: staging word writes, written-word mask and commits.
module cls_bank_config
  import cls_pkg::*;
#(
  parameter int WORDS = ROW_W / 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               cfg_valid,
  output logic               cfg_ready,
  input  logic [2:0]         cfg_op,
  input  logic [INDEX_W-1:0] cfg_addr,
  input  logic [31:0]        cfg_data,
  output logic               cfg_done,
  output logic               cfg_err,
  output logic [WORDS-1:0]   stage_write,
  output logic [31:0]        stage_data,
  output logic               commit_write,
  output logic               commit_node,
`ifdef CLS_FINAL
  output logic               commit_stash,
  input  logic               stash_done,               // stash entry written at the last edge
`endif
  output logic [INDEX_W-1:0] commit_index
);

  // INPUT REGISTER
  logic               transfer;
  logic               in_valid;
  logic [2:0]         in_op;
  logic [INDEX_W-1:0] in_addr;
  logic [31:0]        in_data;
  logic               in_gclk;

  assign transfer = cfg_valid & cfg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
      in_valid  <= transfer;
    end
  end

  cls_clock_gate u_in_gate (
    .clk     (clk),
    .en      (transfer | rst),
    .test_en (scan_en),
    .gclk    (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_op   <= cfg_op;
    in_addr <= cfg_addr;
    in_data <= cfg_data;
  end

  // DECODE
  logic stage_op;
  logic commit_op;
  logic mask_complete;

  assign stage_op  = in_valid & (in_op == CFG_STAGE);
  assign commit_op = in_valid & (in_op != CFG_STAGE);

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      stage_write[w] = stage_op & (in_addr[4:0] == 5'(w));
    end
  end

  assign stage_data = in_data;

  // WRITTEN-WORD MASK
  logic [WORDS-1:0] mask;

  always_ff @(posedge clk) begin
    if (rst | commit_op) begin
      mask <= '0;
    end else begin
      mask <= mask | stage_write;
    end
  end

  always_comb begin
    case (in_op)
      CFG_COMMIT_A: mask_complete = &mask;
      CFG_COMMIT_B: mask_complete = &mask[1:0];
`ifdef CLS_FINAL
      CFG_COMMIT_STASH: mask_complete = &mask[WAY_W/32-1:0];
`endif
      default:               mask_complete = 1'b0;
    endcase
  end

  // COMMIT QUEUE
  // A write is granted in its first cycle here, ahead of every lookup, so one
  // entry is enough even for back-to-back commits. Refused commits pass
  // through it too, which keeps the done pulses in commit order.
  logic pending;
  logic refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= commit_op;
    end
  end

  always_ff @(posedge clk) begin
    refused      <= ~mask_complete;
    commit_node  <= (in_op == CFG_COMMIT_B);
`ifdef CLS_FINAL
    commit_stash <= (in_op == CFG_COMMIT_STASH);
`endif
    commit_index <= in_addr;
  end

  assign commit_write = pending & ~refused;

  // DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
      cfg_err  <= 1'b0;
    end else begin
`ifdef CLS_FINAL
      // A stash write is done once its entry is written, four cycles after the grant.
      cfg_done <= (pending & ~(commit_write & commit_stash)) | stash_done;
`else
      cfg_done <= pending;
`endif
      cfg_err  <= pending & refused;
    end
  end

endmodule
