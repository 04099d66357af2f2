// Input register and request queue of one walker issue port.
module cls_bank_queue
  import cls_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               req_valid,
  input  logic [REQ_W-1:0]   req_data,
  input  logic               pop,
  output logic               head_valid,
  output logic               head_probe,
  output logic [INDEX_W-1:0] head_index,
  output logic [REQ_W-1:0]   popped
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // INPUT REGISTER
  logic             in_valid;
  logic [REQ_W-1:0] in_data;
  logic             in_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  cls_clock_gate u_in_gate (
    .clk     (clk),
    .en      (req_valid | rst),
    .test_en (scan_en),
    .gclk    (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_data <= req_data;
  end

  // POINTERS
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               occupied_next;
  logic               full;
  logic               push;

  assign full = (count == COUNT_W'(DEPTH));

  // The walker holds one credit per entry, so a push never meets a full queue.
  // Should it happen, the request is dropped to keep the pointers consistent.
  assign push = in_valid & ~full;

  // The pop arrives late from the grant, so it only selects between counts
  // prepared from flops.
  always_comb begin
    case ({push, pop})
      2'b10:   count_next = count + 1'b1;
      2'b01:   count_next = count - 1'b1;
      default: count_next = count;
    endcase
  end

  assign occupied_next = push | (count > COUNT_W'(1)) | ((count == COUNT_W'(1)) & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count      <= count_next;
      head_valid <= occupied_next;
    end
  end

  // ENTRIES
  logic [REQ_W-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_gclk;
    logic [REQ_W-1:0] entry;

    cls_clock_gate u_gate (
      .clk     (clk),
      .en      ((push & (write_ptr == PTR_W'(i))) | rst),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= in_data;
    end

    assign entries[i] = entry;
  end

  // POPPED ENTRY
  // The granted entry is read in the cycle after its grant, through a one-hot
  // select that is all zero when nothing was popped. Nothing overwrites the
  // entry earlier: a full queue refuses a push in the grant cycle, and a push
  // in the next cycle lands on the same edge that samples the entry.
  logic [DEPTH-1:0] popped_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      popped_select[i] <= pop & (read_ptr == PTR_W'(i));
    end
  end

  always_comb begin
    popped = '0;
    for (int i = 0; i < DEPTH; i++) begin
      popped = popped | ({REQ_W{popped_select[i]}} & entries[i]);
    end
  end

  // HEAD CONTROL COPY
  // Kind and index of the head have their own flops, loaded with the next
  // head, so the grant and the SRAM address never wait for the entry mux.
  localparam int CONTROL_W = INDEX_W + 1;

  logic [PTR_W-1:0]     second_ptr;
  logic                 refill;
  logic [CONTROL_W-1:0] in_control;
  logic [CONTROL_W-1:0] second_control;
  logic [CONTROL_W-1:0] head_control;

  assign second_ptr = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
  assign refill     = (count == '0) | ((count == COUNT_W'(1)) & pop);

  assign in_control     = {in_data[REQ_KIND], in_data[REQ_IDX_LSB +: INDEX_W]};
  assign second_control = {entries[second_ptr][REQ_KIND], entries[second_ptr][REQ_IDX_LSB +: INDEX_W]};

  always_ff @(posedge clk) begin
    if (refill) begin
      head_control <= in_control;
    end else if (pop) begin
      head_control <= second_control;
    end
  end

  assign head_probe = head_control[CONTROL_W-1];
  assign head_index = head_control[CONTROL_W-2:0];

endmodule
