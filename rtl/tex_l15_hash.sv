// Filter hash

module tex_l15_hash
  import tex_l15_pkg::*;
(
  input  logic [GRANULE_W-1:0]   granule,
  // The seeds are register wide, and the hash uses their low 25 bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            seed0,
  input  logic [31:0]            seed1,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BLOCK_W-1:0]     block,
  output logic [FILTER_BITS-1:0] mask
);

  logic [GRANULE_W-1:0] block_key;
  logic [GRANULE_W-1:0] bit_key;
  logic [5:0]           fold0;
  logic [5:0]           fold1;
  logic [5:0]           fold2;
  logic [2:0]           position0;
  logic [2:0]           position1;
  logic [2:0]           position2;

  // Reduce a 6-bit value modulo 7 using 8 = 1 (mod 7)
  function automatic logic [2:0] modulo7(input logic [5:0] value);
    logic [3:0] sum;
    sum = {1'b0, value[5:3]} + {1'b0, value[2:0]};
    if (sum >= 4'd14) begin
      sum = sum - 4'd14;
    end else if (sum >= 4'd7) begin
      sum = sum - 4'd7;
    end
    return sum[2:0];
  endfunction

  // Fold the block key
  assign block_key = granule ^ seed0[GRANULE_W-1:0];
  assign block = block_key[5:0] ^ block_key[11:6] ^ block_key[17:12] ^ block_key[23:18]
               ^ {5'b0, block_key[24]};

  // Fold one key per group
  assign bit_key = granule ^ seed1[GRANULE_W-1:0];
  assign fold0 = bit_key[5:0] ^ bit_key[11:6];
  assign fold1 = bit_key[11:6] ^ bit_key[17:12] ^ {bit_key[24], 5'b0};
  assign fold2 = bit_key[17:12] ^ bit_key[23:18] ^ bit_key[5:0];

  // Pick one bit in each group
  assign position0 = modulo7(fold0);
  assign position1 = modulo7(fold1);
  assign position2 = modulo7(fold2);

  always_comb begin
    mask = '0;
    mask[5'(position0)] = 1'b1;
    mask[5'(GROUP_BITS) + 5'(position1)] = 1'b1;
    mask[5'(2 * GROUP_BITS) + 5'(position2)] = 1'b1;
  end

endmodule
