// Steering hash
module fre_hash
  import fre_pkg::*;
(
  input  fre_key_t   key,
  output logic [9:0] hash
);

  localparam logic [9:0] POLYNOMIAL = 10'h233;

  // Build each hash bit as the parity of a fixed set of key bits. The CRC has
  // no initial value or final XOR, so it is linear in the key, and a key bit
  // with p bits after it contributes the polynomial advanced by p zero bits.
  function automatic logic [KEY_W-1:0] tap_mask(logic [3:0] hash_bit);
    logic [9:0]       contribution;
    logic [KEY_W-1:0] mask;
    contribution = POLYNOMIAL;
    for (int position = 0; position < KEY_W; position++) begin
      mask[position] = contribution[hash_bit];
      contribution = {contribution[8:0], 1'b0} ^ (contribution[9] ? POLYNOMIAL : 10'h000);
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 10; j++) begin : g_bit
    localparam logic [KEY_W-1:0] MASK = tap_mask(4'(j));
    assign hash[j] = ^(key & MASK);
  end

endmodule
