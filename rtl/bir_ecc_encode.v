// SEC-DED check bits of a sharer-table entry.
module bir_ecc_encode (
  input  wire [56:0] data,
  output wire [6:0]  check
);

  // CODE LAYOUT
  // Data bit k sits at the k-th codeword position that is not a power of two.
  function integer data_position;
    input integer bit_index;
    integer position;
    integer count;
    begin
      data_position = 0;
      count = 0;
      for (position = 3; position < 64; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          if (count == bit_index)
            data_position = position;
          count = count + 1;
        end
      end
    end
  endfunction

  function [56:0] parity_mask;
    input integer check_index;
    integer bit_index;
    integer position;
    integer ones;
    integer shift;
    begin
      parity_mask = 57'd0;
      for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin
        position = data_position(bit_index);
        if (check_index < 6) begin
          parity_mask[bit_index] = ((position >> check_index) & 1) == 1;
        end else begin
          ones = 0;
          for (shift = 0; shift < 6; shift = shift + 1)
            ones = ones + ((position >> shift) & 1);
          parity_mask[bit_index] = (ones & 1) == 0;
        end
      end
    end
  endfunction

  // CHECK BITS
  // Bit 6 covers the data and the six Hamming bits, folded into one mask.
  genvar check_index;
  generate
    for (check_index = 0; check_index < 7; check_index = check_index + 1) begin : g_check
      localparam [56:0] MASK = parity_mask(check_index);
      assign check[check_index] = ^(data & MASK);
    end
  endgenerate

endmodule
