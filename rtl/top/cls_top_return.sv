// Response, credit and event return register of one bank, placed in the channel segment facing it.
module cls_top_return
  import cls_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bank_rsp_valid,
  input  logic [RSP_W-1:0]   bank_rsp_data,
  input  logic [PORTS-1:0]   bank_crd_return,
  input  logic [2:0]         bank_evt_row_ce,
  input  logic [2:0]         bank_evt_row_ue,
  input  logic               bank_evt_node_ce,
  input  logic               bank_evt_node_ue,
  input  logic [INDEX_W-1:0] bank_evt_index,
  output logic               rsp_valid,
  output logic [RSP_W-1:0]   rsp_data,
  output logic [PORTS-1:0]   crd_return,
  output logic [2:0]         evt_row_ce,
  output logic [2:0]         evt_row_ue,
  output logic               evt_node_ce,
  output logic               evt_node_ue,
  output logic [INDEX_W-1:0] evt_index
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      crd_return <= '0;
    end else begin
      rsp_valid  <= bank_rsp_valid;
      crd_return <= bank_crd_return;
    end
  end

  // PAYLOAD
  // No reset and no enable: every field is read only with rsp_valid.
  always_ff @(posedge clk) begin
    rsp_data    <= bank_rsp_data;
    evt_row_ce  <= bank_evt_row_ce;
    evt_row_ue  <= bank_evt_row_ue;
    evt_node_ce <= bank_evt_node_ce;
    evt_node_ue <= bank_evt_node_ue;
    evt_index   <= bank_evt_index;
  end

endmodule
