// Key intake with slot allocation in arrival order and the repeat-key merge window.
module cls_walker_intake
  import cls_pkg::*;
#(
  parameter int PORT_W = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_now,        // local reset or the reset input itself
  input  logic               scan_en,

  input  logic               key_valid,
  output logic               key_ready,
  input  logic [KEY_W-1:0]   key_data,
  input  logic [TAG_W-1:0]   key_tag,

  input  logic               slot_free,
  input  logic               merge_clear,
  input  logic               hold,           // no new keys while the root changes
  output logic               busy,

  output logic               alloc_valid,
  output logic [SLOT_W-1:0]  alloc_slot,
  output logic [PORT_W-1:0]  alloc_port,
  output logic [KEY_W-1:0]   alloc_key,
  output logic [TAG_W-1:0]   alloc_tag,
  output logic               alloc_merged,
  output logic [1:0]         alloc_back,

  output logic               init_valid,
  output logic [SLOT_W-1:0]  init_slot,
  output logic               init_merged
);

  // PORT REGISTERS
  logic             in_valid;
  logic [KEY_W-1:0] in_key;
  logic [TAG_W-1:0] in_tag;
  logic             key_clk;

  cls_clock_gate u_gate_key (
    .clk     (clk),
    .en      (key_ready | rst),
    .test_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    in_key <= key_data;
    in_tag <= key_tag;
  end

  always_ff @(posedge clk) begin
    in_valid <= key_valid & key_ready & ~rst_now;
  end

  logic accept;

  assign accept = in_valid & ~rst;

  // OCCUPANCY
  // A transfer can still happen in the cycle that key_ready is being
  // recomputed, so that cycle's ready counts as a slot already taken.
  logic [SLOT_W:0] occupied;
  logic [SLOT_W:0] occupied_next;
  logic [SLOT_W:0] committed;

  assign occupied_next = occupied + (SLOT_W+1)'(accept) - (SLOT_W+1)'(slot_free);
  assign committed     = occupied_next + (SLOT_W+1)'(key_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
    key_ready <= ~rst_now & ~hold & (committed < (SLOT_W+1)'(SLOTS));
  end

  // ALLOCATION
  logic [SLOT_W-1:0] tail;
  logic [PORT_W-1:0] tail_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail      <= '0;
      tail_port <= '0;
    end else if (accept) begin
      tail <= tail + 1'b1;
      if ((tail == SLOT_W'(SLOTS - 1)) || (tail_port == PORT_W'(PORTS - 1))) begin
        tail_port <= '0;
      end else begin
        tail_port <= tail_port + 1'b1;
      end
    end
  end

  assign alloc_valid = accept;
  assign alloc_slot  = tail;
  assign alloc_port  = tail_port;
  assign alloc_key   = in_key;
  assign alloc_tag   = in_tag;

  // MERGE WINDOW
  logic [KEY_W-1:0]      window_key [MERGE_KEYS];
  logic [MERGE_KEYS-1:0] window_valid;
  logic [MERGE_KEYS-1:0] match;
  logic [1:0]            nearest;
  logic                  window_clk;

  always_comb begin
    for (int k = 0; k < MERGE_KEYS; k++) begin
      match[k] = window_valid[k] & (window_key[k] == in_key);
    end
  end

  always_comb begin
    nearest = '0;
    for (int k = MERGE_KEYS - 1; k >= 0; k--) begin
      if (match[k]) begin
        nearest = 2'(k);
      end
    end
  end

  cls_clock_gate u_gate_window (
    .clk     (clk),
    .en      (accept | rst),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_key[0] <= in_key;
    for (int k = 1; k < MERGE_KEYS; k++) begin
      window_key[k] <= window_key[k-1];
    end
  end

  // A clear in the same cycle as an intake drops that key as well, since it
  // was compared before the clear.
  always_ff @(posedge clk) begin
    if (rst || merge_clear) begin
      window_valid <= '0;
    end else if (accept) begin
      window_valid <= {window_valid[MERGE_KEYS-2:0], 1'b1};
    end
  end

  assign busy = key_ready | in_valid | init_valid;

  assign alloc_merged = |match;
  assign alloc_back   = nearest;

  // SLOT INIT REGISTER
  always_ff @(posedge clk) begin
    init_valid  <= accept;
    init_slot   <= tail;
    init_merged <= |match;
  end

endmodule
