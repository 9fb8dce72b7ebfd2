// Tracker completion through the payload RAM into the central completion queue.
module bir_cpl_path #(
  parameter BANKS = 8
) (
  input                      clk,
  input                      rst,

  // TRACKER COMPLETION
  input      [BANKS-1:0]     done_valid,
  input      [3*BANKS-1:0]   done_entry,
  input      [BANKS-1:0]     done_timeout,
  output reg [BANKS-1:0]     done_grant,

  // PAYLOAD READ
  output                     payload_re,
  output     [5:0]           payload_raddr,
  input      [63:0]          payload_rdata,

  // CLEAR-BUSY RETURN
  output reg [BANKS-1:0]     clear_valid,
  output reg [2:0]           clear_entry,
  output reg [63:0]          clear_payload,

  // CENTRAL COMPLETION TO THE SIDES
  output                     central_valid,
  output     [3:0]           central_port,
  output     [13:0]          central_word,
  input      [15:0]          credit_ok         // ports with a free completion queue entry
);

  localparam [3:0] STATUS_DONE = 4'd0;
  localparam [3:0] STATUS_TIMEOUT = 4'd2;
  localparam [1:0] KIND_EVICT = 2'd2;

  // CENTRAL COMPLETION QUEUE
  // Three entries with the head in the first. A grant is allowed while the
  // queue and the read in flight fill at most two of them, which needs no
  // look at this cycle's pop and still allows one grant a cycle.
  reg  [2:0]  central_full;
  reg  [14:0] central_entry [0:2];    // {port, timed out, tag}
  reg         read_valid;
  reg  [2:0]  read_bank;
  reg  [2:0]  read_entry;
  reg         read_timeout;

  wire        central_pop = central_full[0] & credit_ok[central_port];
  wire        room = ~central_full[2] & ~(central_full[1] & read_valid);

  // DONE ARBITER
  wire [BANKS-1:0] done_request = done_valid & ~done_grant & {BANKS{room}};
  wire [BANKS-1:0] done_pick;
  wire             done_taken = |done_pick;

  bir_rr_arbiter #(
    .WIDTH (BANKS)
  ) u_done_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (done_request),
    .advance (done_taken),
    .grant   (done_pick)
  );

  reg [2:0] pick_bank;
  reg [2:0] pick_entry;
  reg       pick_timeout;
  integer b;

  always @* begin
    pick_bank = 3'd0;
    pick_entry = 3'd0;
    pick_timeout = 1'b0;
    for (b = 0; b < BANKS; b = b + 1) begin
      pick_bank = pick_bank | ({3{done_pick[b]}} & b[2:0]);
      pick_entry = pick_entry | ({3{done_pick[b]}} & done_entry[3*b+:3]);
      pick_timeout = pick_timeout | (done_pick[b] & done_timeout[b]);
    end
  end

  assign payload_re = done_taken;
  assign payload_raddr = {pick_bank, pick_entry};

  always @(posedge clk) begin
    if (rst) begin
      done_grant <= {BANKS{1'b0}};
      read_valid <= 1'b0;
    end else begin
      done_grant <= done_pick;
      read_valid <= done_taken;
    end
  end

  always @(posedge clk) begin
    if (done_taken) begin
      read_bank <= pick_bank;
      read_entry <= pick_entry;
      read_timeout <= pick_timeout;
    end
  end

  // CLEAR-BUSY RETURN
  reg [BANKS-1:0] read_select;
  integer k;

  always @* begin
    for (k = 0; k < BANKS; k = k + 1)
      read_select[k] = (read_bank == k[2:0]);
  end

  always @(posedge clk) begin
    if (rst)
      clear_valid <= {BANKS{1'b0}};
    else
      clear_valid <= {BANKS{read_valid}} & read_select;
  end

  always @(posedge clk) begin
    if (read_valid) begin
      clear_entry <= read_entry;
      clear_payload <= payload_rdata;
    end
  end

  assign central_valid = central_full[0];
  assign central_port = central_entry[0][14:11];
  assign central_word = {central_entry[0][10] ? STATUS_TIMEOUT : STATUS_DONE, central_entry[0][9:0]};

  // COMPLETION FROM THE PAYLOAD
  wire        central_push = read_valid & (payload_rdata[61:60] != KIND_EVICT);
  wire [14:0] read_completion = {payload_rdata[49:46], read_timeout, payload_rdata[59:50]};

  wire [2:0] central_kept = central_pop ? {1'b0, central_full[2:1]} : central_full;
  wire [2:0] central_fill = central_push ? (central_kept ^ {central_kept[1:0], 1'b1}) : 3'd0;
  integer e;

  always @(posedge clk) begin
    if (rst)
      central_full <= 3'd0;
    else
      central_full <= central_kept | central_fill;
  end

  always @(posedge clk) begin
    for (e = 0; e < 3; e = e + 1) begin
      if (central_fill[e])
        central_entry[e] <= read_completion;
      else if (central_pop && e < 2)
        central_entry[e] <= central_entry[(e + 1) % 3];
    end
  end

endmodule
