// One completion side: the arbiters, push registers and credits of eight ports.
module bir_cpl_side #(
  parameter BANKS = 8,
  parameter EAST = 0
) (
  input                      clk,
  input                      rst,

  // CENTRAL COMPLETION QUEUE HEAD
  input                      central_valid,
  input      [3:0]           central_port,
  input      [13:0]          central_word,
  output     [7:0]           credit_ok,

  // BANK COMPLETION FIFO HEADS
  input      [BANKS-1:0]     cplq_valid,
  input      [4*BANKS-1:0]   cplq_port,
  input      [14*BANKS-1:0]  cplq_data,
  output     [BANKS-1:0]     cplq_pop,

  // PORT COMPLETION QUEUES
  output     [7:0]           push_valid,
  output     [14*8-1:0]      push_data,
  input      [7:0]           queue_credit
);

  // Blocks keep the top's port numbers, so a side's registers carry the
  // names of their queues' ports.
  localparam FIRST = (EAST != 0) ? 8 : 0;
  localparam SIDE_BIT = (EAST != 0) ? 1'b1 : 1'b0;

  // BANK HEADS BY PORT
  reg [8*BANKS-1:0] head_for_port;    // one-hot port of each bank's head
  integer k;
  integer q;

  always @* begin
    for (k = 0; k < BANKS; k = k + 1)
      for (q = 0; q < 8; q = q + 1)
        head_for_port[8*k+q] = cplq_valid[k] & (cplq_port[4*k+:4] == {SIDE_BIT, q[2:0]});
  end

  // PORT ARBITERS
  // The central completion goes first, and the bank FIFO heads share the
  // rest in round robin.
  wire [8*BANKS-1:0] bank_grant_all;

  genvar port;
  genvar bank;
  generate
    for (port = FIRST; port < FIRST + 8; port = port + 1) begin : g_port
      localparam [3:0] PORT_ID = port;
      localparam       LOCAL = port - FIRST;

      wire             central_here = central_valid & (central_port == PORT_ID);
      wire             take_central = central_here & credit_ok[LOCAL];
      wire [BANKS-1:0] bank_request;
      wire [BANKS-1:0] bank_grant;
      wire             bank_taken = |bank_grant;
      wire             push = take_central | bank_taken;

      for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_request
        assign bank_request[bank] = head_for_port[8*bank+LOCAL] & credit_ok[LOCAL] & ~central_here;
        assign bank_grant_all[8*bank+LOCAL] = bank_grant[bank];
      end

      bir_rr_arbiter #(
        .WIDTH (BANKS)
      ) u_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (bank_request),
        .advance (bank_taken),
        .grant   (bank_grant)
      );

      // WORD MUX
      reg [13:0] bank_word;
      integer j;

      always @* begin
        bank_word = 14'd0;
        for (j = 0; j < BANKS; j = j + 1)
          bank_word = bank_word | ({14{bank_grant[j]}} & cplq_data[14*j+:14]);
      end

      // PUSH REGISTER
      reg        out_valid;
      reg [13:0] out_data;

      always @(posedge clk) begin
        if (rst)
          out_valid <= 1'b0;
        else
          out_valid <= push;
      end

      always @(posedge clk) begin
        if (push)
          out_data <= take_central ? central_word : bank_word;
      end

      // QUEUE CREDITS
      // Both outcomes of push are prepared ahead, since push settles late.
      reg        available;
      reg  [2:0] credit;
      wire [2:0] credit_kept = credit + {2'b0, queue_credit[LOCAL]};
      wire [2:0] credit_spent = credit_kept - 3'd1;

      always @(posedge clk) begin
        if (rst) begin
          credit <= 3'd4;
          available <= 1'b1;
        end else if (push) begin
          credit <= credit_spent;
          available <= |credit_spent;
        end else begin
          credit <= credit_kept;
          available <= |credit_kept;
        end
      end

      assign credit_ok[LOCAL] = available;
      assign push_valid[LOCAL] = out_valid;
      assign push_data[14*LOCAL+:14] = out_data;
    end
  endgenerate

  // BANK FIFO POPS
  // The other side's grants join these at the top.
  reg [BANKS-1:0] pop;

  always @* begin
    for (k = 0; k < BANKS; k = k + 1)
      pop[k] = |bank_grant_all[8*k+:8];
  end

  assign cplq_pop = pop;

endmodule
