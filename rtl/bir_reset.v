// Two-stage synchronous reset from the rst_n pin.
module bir_reset (
  input      clk,
  input      rst_n,
  output reg rst_early,
  output reg rst
);

  // STAGE ONE AND TWO
  always @(posedge clk) begin
    rst_early <= ~rst_n;
    rst <= rst_early;
  end

endmodule
