// Acknowledgment input register and credit return of one host port.
module bir_ack_in (
  input            clk,
  input            rst,
  input            rst_early,
  input            init_done,
  input            ack_valid,
  input      [7:0] ack_data,
  output reg       ack_credit,
  output reg       ack_out_valid,
  output reg [7:0] ack_out_data
);

  // INPUT REGISTER
  always @(posedge clk) begin
    if (rst)
      ack_out_valid <= 1'b0;
    else
      ack_out_valid <= ack_valid;
  end

  always @(posedge clk) begin
    ack_out_data <= ack_data;
  end

  // CREDITS
  // Four credits are owed once initialization ends, then one per
  // acknowledgment taken. At most one is returned a cycle.
  reg       granted;
  reg [2:0] owed;

  wire [2:0] demand = owed + {2'b0, ack_out_valid};
  wire       give = |demand;

  always @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
      owed <= 3'd0;
    end else if (~granted) begin
      granted <= init_done;
      owed <= init_done ? 3'd4 : 3'd0;
    end else begin
      owed <= demand - {2'b0, give};
    end
  end

  always @(posedge clk) begin
    if (rst_early | rst)
      ack_credit <= 1'b0;
    else
      ack_credit <= granted & give;
  end

endmodule
