// One crossbar side: eight ports' queue entries to the banks' side FIFOs.
module bir_xbar_side #(
  parameter BANKS = 8,
  parameter EAST = 0
) (
  input                  clk,
  input                  rst,
  input  [7:0]           head_valid,
  input  [23:0]          head_bank,
  // The requester's top bit tells the side, so the side's registers leave
  // it out and put back the constant.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [519:0]         head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]           head_pop,
  input  [7:0]           second_valid,
  input  [23:0]          second_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [519:0]         second_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]           second_pop,
  input  [BANKS-1:0]     bank_credit,
  output [BANKS-1:0]     bank_valid,
  output [65*BANKS-1:0]  bank_data
);

  localparam SIDE_BIT = (EAST != 0) ? 1'b1 : 1'b0;

  wire [8*BANKS-1:0] head_grant_all;
  wire [8*BANKS-1:0] second_grant_all;

  genvar bank;
  genvar port;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      localparam [2:0] BANK_ID = bank;

      reg  [1:0]  credit;        // free entries of the bank's side FIFO
      reg         credit_ok;
      wire [7:0]  head_match;
      wire [7:0]  second_match;
      wire [7:0]  request;
      wire [7:0]  grant;
      wire [64:0] offered [0:7];

      // REQUESTS
      // A port offers its second entry only when its head is for another
      // bank, so one port's requests to one line never change order.
      for (port = 0; port < 8; port = port + 1) begin : g_request
        assign head_match[port] = head_valid[port] & (head_bank[3*port+:3] == BANK_ID);
        assign second_match[port] = second_valid[port] & (second_bank[3*port+:3] == BANK_ID) & ~head_match[port];
        assign request[port] = (head_match[port] | second_match[port]) & credit_ok;
        assign offered[port] = head_match[port] ? head_data[65*port+:65] : second_data[65*port+:65];
      end

      bir_rr_arbiter #(
        .WIDTH (8)
      ) u_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (request),
        .advance (|request),
        .grant   (grant)
      );

      // WORD MUX
      reg [63:0] selected;
      integer i;

      always @* begin
        selected = 64'd0;
        for (i = 0; i < 8; i = i + 1)
          selected = selected | ({64{grant[i]}} & {offered[i][64:54], offered[i][52:0]});
      end

      // The granted word goes straight onto the wire to the bank, whose side
      // FIFO is the stage's register; a register here would cost the
      // latency bound a cycle.
      wire taken = |grant;

      // SIDE FIFO CREDITS
      wire [1:0] credit_next = credit - {1'b0, taken} + {1'b0, bank_credit[bank]};

      always @(posedge clk) begin
        if (rst) begin
          credit <= 2'd2;
          credit_ok <= 1'b1;
        end else begin
          credit <= credit_next;
          credit_ok <= |credit_next;
        end
      end

      assign bank_valid[bank] = taken;
      assign bank_data[65*bank+:65] = {selected[63:53], SIDE_BIT, selected[52:0]};
      assign head_grant_all[8*bank+:8] = grant & head_match;
      assign second_grant_all[8*bank+:8] = grant & ~head_match;
    end
  endgenerate

  // POPS
  // Two banks may take a port's two entries in one cycle.
  reg [7:0] pop;
  reg [7:0] pop_second;
  integer b;

  always @* begin
    pop = 8'd0;
    pop_second = 8'd0;
    for (b = 0; b < BANKS; b = b + 1) begin
      pop = pop | head_grant_all[8*b+:8];
      pop_second = pop_second | second_grant_all[8*b+:8];
    end
  end

  assign head_pop = pop;
  assign second_pop = pop_second;

endmodule
