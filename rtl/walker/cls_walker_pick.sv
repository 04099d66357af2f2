// Oldest-first pick of one requesting slot, as a one-hot grant.
module cls_walker_pick #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] upper,          // positions at or after the retirement head
  output logic [WIDTH-1:0] grant
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] request_upper;
  logic [WIDTH-1:0] candidate;
  logic [WIDTH-1:0] below;

  assign request_upper = request & upper;
  assign candidate     = (|request_upper) ? request_upper : request;

  // PREFIX OR
  always_comb begin
    below = candidate;
    for (int level = 0; level < LEVELS; level++) begin
      below = below | (below << (1 << level));
    end
  end

  assign grant = candidate & ~(below << 1);

endmodule
