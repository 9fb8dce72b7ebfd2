// Round-robin arbiter with a one-hot grant.
module bir_rr_arbiter #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] request,
  input              advance,
  output [WIDTH-1:0] grant
);

  reg [WIDTH-1:1] after_last;   // requesters behind the last grant

  // ROTATED PRIORITY
  wire [WIDTH-1:0] masked = request & {after_last, 1'b0};
  wire             use_masked = |masked;
  wire [WIDTH-1:0] pick = use_masked ? masked : request;

  // LOWEST SET BIT
  reg [WIDTH-1:0] pick_below;
  reg [WIDTH-1:0] grant_below;
  integer i;

  always @* begin
    pick_below[0] = 1'b0;
    for (i = 1; i < WIDTH; i = i + 1)
      pick_below[i] = pick_below[i-1] | pick[i-1];
  end

  assign grant = pick & ~pick_below;

  always @* begin
    grant_below[0] = 1'b0;
    for (i = 1; i < WIDTH; i = i + 1)
      grant_below[i] = grant_below[i-1] | grant[i-1];
  end

  // POINTER
  always @(posedge clk) begin
    if (rst)
      after_last <= {(WIDTH-1){1'b0}};
    else if (advance)
      after_last <= grant_below[WIDTH-1:1];
  end

endmodule
