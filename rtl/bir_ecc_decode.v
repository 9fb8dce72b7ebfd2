// SEC-DED check and correction of a sharer-table entry.
module bir_ecc_decode (
  input  wire [63:0] word,
  output wire [56:0] data,
  output wire        single_error,
  output wire        double_error
);

  // CODE LAYOUT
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
    begin
      parity_mask = 57'd0;
      for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1)
        parity_mask[bit_index] = ((data_position(bit_index) >> check_index) & 1) == 1;
    end
  endfunction

  // SYNDROME
  // Bit 63 enters only the overall parity.
  wire [56:0] stored = word[56:0];
  wire [5:0]  check = word[62:57];
  wire [5:0]  syndrome;
  wire        parity = ^word;

  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_syndrome
      localparam [56:0] MASK = parity_mask(index);
      assign syndrome[index] = check[index] ^ (^(stored & MASK));
    end
  endgenerate

  // CORRECTION
  // A single error in a check bit leaves the data as read.
  generate
    for (index = 0; index < 57; index = index + 1) begin : g_correct
      localparam integer POSITION = data_position(index);
      assign data[index] = stored[index] ^ (parity & (syndrome == POSITION[5:0]));
    end
  endgenerate

  assign single_error = parity;
  assign double_error = ~parity & (syndrome != 6'd0);

endmodule
