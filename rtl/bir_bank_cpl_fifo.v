// Four-entry completion FIFO of a sharer-table bank, head always in the first register.
module bir_bank_cpl_fifo (
  input  wire        clk,
  input  wire        rst,
  input  wire        push,
  input  wire [3:0]  push_port,
  input  wire [13:0] push_data,
  input  wire        pop,
  output wire        head_valid,
  output wire [3:0]  head_port,
  output wire [13:0] head_data,
  output reg  [2:0]  count
);

  // ENTRIES
  reg [3:0]  valid_q;
  reg [17:0] entry_q [0:3];

  // SHIFT AND FILL
  // The head leaves by shifting, so the outputs stay plain registers.
  wire [3:0] kept = pop ? {1'b0, valid_q[3:1]} : valid_q;
  wire [3:0] fill = push ? (kept ^ {kept[2:0], 1'b1}) : 4'd0;

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (fill[index])
        entry_q[index] <= {push_port, push_data};
      else if (pop && index < 3)
        entry_q[index] <= entry_q[(index + 1) % 4];
    end
  end

  always @(posedge clk) begin
    if (rst)
      valid_q <= 4'd0;
    else
      valid_q <= kept | fill;
  end

  always @* begin
    count = {2'd0, valid_q[0]} + {2'd0, valid_q[1]} + {2'd0, valid_q[2]} + {2'd0, valid_q[3]};
  end

  assign head_valid = valid_q[0];
  assign head_port = entry_q[0][17:14];
  assign head_data = entry_q[0][13:0];

endmodule
