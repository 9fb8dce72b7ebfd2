// Request queue of one host port, with the bank hash and request check.
module bir_ingress #(
  parameter PORT = 0,
  parameter BANKS = 8
) (
  input             clk,
  input             rst,
  input             rst_early,
  input             init_done,
  input             req_valid,
  input      [63:0] req_data,
  output reg        req_ready,
  output            head_valid,
  output     [2:0]  head_bank,
  output     [64:0] head_data,
  input             head_pop,
  output            second_valid,
  output     [2:0]  second_bank,
  output     [64:0] second_data,
  input             second_pop
);

  localparam [3:0] PORT_ID = PORT[3:0];
  localparam [3:0] BANK_COUNT = BANKS[3:0];

  // REQUEST CHECK
  wire [3:0]  opcode = req_data[49:46];
  wire [3:0]  requester = req_data[53:50];
  wire        legal_opcode = (opcode == 4'd1) | (opcode == 4'd2) | (opcode == 4'd3);
  wire        bad = ~legal_opcode | (requester != PORT_ID);

  // BANK HASH
  wire [15:0] folded = req_data[25:10] ^ req_data[41:26] ^ {12'b0, req_data[45:42]};
  reg  [15:0] reversed;
  integer i;

  always @* begin
    for (i = 0; i < 16; i = i + 1)
      reversed[i] = folded[15-i];
  end

  // Only the integer part of the scaled hash is the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [18:0] scaled = {3'b0, reversed} * {15'b0, BANK_COUNT};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0]  bank = scaled[18:16];

  // The requester field is the port number from here on, so the queue
  // leaves it out and the head puts it back.
  wire [63:0] incoming = {bank, bad, req_data[63:54], req_data[49:0]};

  // TWO-ENTRY QUEUE
  // The head entry always sits in the first register, so the crossbar
  // arbitrates on flops and never through a read pointer. The crossbar may
  // take either entry or both. A push comes only while the second register
  // is empty, because req_ready follows its next state.
  reg        first_full;
  reg        second_full;
  reg [63:0] first_entry;
  reg [63:0] second_entry;

  wire push = req_valid & req_ready;
  wire pop = head_pop & first_full;
  wire pop_second = second_pop & second_full;

  wire first_kept = first_full & ~pop;
  wire second_kept = second_full & ~pop_second;
  wire first_from_second = ~first_kept & second_kept;
  wire first_full_next = first_kept | second_kept | push;
  wire second_full_next = (first_kept & second_kept) | ((first_kept | second_kept) & push);
  wire load_first = first_from_second | (~first_kept & push);
  wire load_second = push & (first_kept | second_kept);

  always @(posedge clk) begin
    if (rst) begin
      first_full <= 1'b0;
      second_full <= 1'b0;
    end else begin
      first_full <= first_full_next;
      second_full <= second_full_next;
    end
  end

  always @(posedge clk) begin
    if (load_first)
      first_entry <= first_from_second ? second_entry : incoming;
    if (load_second)
      second_entry <= incoming;
  end

  // READY
  always @(posedge clk) begin
    if (rst_early | rst)
      req_ready <= 1'b0;
    else
      req_ready <= init_done & ~second_full_next;
  end

  assign head_valid = first_full;
  assign head_bank = first_entry[63:61];
  assign head_data = {first_entry[60:50], PORT_ID, first_entry[49:0]};
  assign second_valid = second_full;
  assign second_bank = second_entry[63:61];
  assign second_data = {second_entry[60:50], PORT_ID, second_entry[49:0]};

endmodule
