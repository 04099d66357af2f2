// Low bits of the CRC-32C of a masked key, as group partial sums and the initial-value term.
module cls_walker_crc
  import cls_pkg::*;
#(
  parameter int BITS   = ADDR_W,
  parameter int GROUPS = 4
) (
  input  logic [KEY_W-1:0]        masked_key,
  output logic [BITS*GROUPS-1:0]  partial,        // bit k of group g at [g*BITS+k]
  output logic [BITS-1:0]         seed
);

  localparam int GROUP_W = KEY_W / GROUPS;

  // The CRC is affine in the key: the register after all 128 steps is the
  // run from the initial value on a zero key, XOR the runs from zero on each
  // set key bit. Both are unrolled here into one tap mask per output bit.
  function automatic logic [31:0] crc_of_bit(input int position);
    logic [31:0] value;
    value = '0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ (CRC_POLY & {32{value[31] ^ (i == position)}});
    end
    return value;
  endfunction

  function automatic logic [KEY_W-1:0] crc_taps(input logic [4:0] output_bit);
    logic [KEY_W-1:0] taps;
    logic [31:0]      value;
    for (int i = 0; i < KEY_W; i++) begin
      value   = crc_of_bit(i);
      taps[i] = value[output_bit];
    end
    return taps;
  endfunction

  function automatic logic [31:0] crc_constant();
    logic [31:0] value;
    value = CRC_INIT;
    for (int i = 0; i < KEY_W; i++) begin
      value = {value[30:0], 1'b0} ^ (CRC_POLY & {32{value[31]}});
    end
    return value;
  endfunction

  localparam logic [31:0] CONSTANT = crc_constant();

  for (genvar k = 0; k < BITS; k++) begin : g_bit
    localparam logic [KEY_W-1:0] TAPS = crc_taps(5'(k));

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign partial[g*BITS + k] = ^(masked_key[g*GROUP_W +: GROUP_W] & TAPS[g*GROUP_W +: GROUP_W]);
    end
  end

  assign seed = CONSTANT[BITS-1:0];

endmodule
