// Multicast egress: candidate arbiter, final targets, fanout and snoop credits.
module bir_egress #(
  parameter BANKS = 8
) (
  input                      clk,
  input                      rst,

  // CANDIDATES
  input      [BANKS-1:0]     cand_valid,
  input      [3*BANKS-1:0]   cand_entry,
  input      [2*BANKS-1:0]   cand_gen,
  input      [16*BANKS-1:0]  cand_targets,
  input      [BANKS-1:0]     cand_group,
  input      [BANKS-1:0]     cand_timeout,
  input      [2*BANKS-1:0]   cand_kind,
  input      [46*BANKS-1:0]  cand_addr,
  input      [4*BANKS-1:0]   cand_requester,
  input      [10*BANKS-1:0]  cand_tag,
  output reg [BANKS-1:0]     cand_grant,

  // LAUNCH RESULT
  output reg [BANKS-1:0]     launch_valid,
  output reg [2:0]           launch_entry,
  output reg                 launch_done,
  output reg [15:0]          launch_targets,
  output reg [15:0]          launch_timeout,

  // OWNERSHIP TABLE
  input                      own_hold,
  output                     own_rd_en,
  output     [7:0]           own_rd_addr,
  input      [33:0]          own_rd_data,
  input                      commit_active,
  input      [7:0]           commit_region,

  // PAYLOAD WRITE
  output reg                 payload_we,
  output reg [5:0]           payload_waddr,
  output     [63:0]          payload_wdata,

  // FANOUT
  output reg [7:0]           west_snp_valid,
  output     [63:0]          west_snp_data,
  output reg [7:0]           east_snp_valid,
  output     [63:0]          east_snp_data,
  input      [47:0]          snp_credit       // entries freed, three bits per port
);

  wire [15:0] credit_ok;        // ports with a free snoop queue entry

  // S6 CHECKS
  wire [BANKS-1:0] request;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_check
      wire [15:0] targets = cand_targets[16*bank+:16];
      wire [7:0]  region = cand_addr[46*bank+38+:8];
      wire        credits_held = ~|(targets & ~credit_ok);
      wire        region_free = ~(commit_active & (region == commit_region));
      wire        passes = cand_timeout[bank] | (credits_held & region_free);
      assign request[bank] = cand_valid[bank] & ~cand_grant[bank] & ~own_hold & passes;
    end
  endgenerate

  // S6 ARBITER
  wire [BANKS-1:0] grant;
  wire             granted = |grant;

  bir_rr_arbiter #(
    .WIDTH (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (granted),
    .grant   (grant)
  );

  always @(posedge clk) begin
    if (rst)
      cand_grant <= {BANKS{1'b0}};
    else
      cand_grant <= grant;
  end

  // S6 CANDIDATE MUX
  reg [2:0]  pick_bank;
  reg [2:0]  pick_entry;
  reg [1:0]  pick_gen;
  reg [15:0] pick_targets;
  reg        pick_group;
  reg        pick_timeout;
  reg [1:0]  pick_kind;
  reg [45:0] pick_addr;
  reg [3:0]  pick_requester;
  reg [9:0]  pick_tag;
  integer b;

  always @* begin
    pick_bank = 3'd0;
    pick_entry = 3'd0;
    pick_gen = 2'd0;
    pick_targets = 16'd0;
    pick_group = 1'b0;
    pick_timeout = 1'b0;
    pick_kind = 2'd0;
    pick_addr = 46'd0;
    pick_requester = 4'd0;
    pick_tag = 10'd0;
    for (b = 0; b < BANKS; b = b + 1) begin
      pick_bank = pick_bank | ({3{grant[b]}} & b[2:0]);
      pick_entry = pick_entry | ({3{grant[b]}} & cand_entry[3*b+:3]);
      pick_gen = pick_gen | ({2{grant[b]}} & cand_gen[2*b+:2]);
      pick_targets = pick_targets | ({16{grant[b]}} & cand_targets[16*b+:16]);
      pick_group = pick_group | (grant[b] & cand_group[b]);
      pick_timeout = pick_timeout | (grant[b] & cand_timeout[b]);
      pick_kind = pick_kind | ({2{grant[b]}} & cand_kind[2*b+:2]);
      pick_addr = pick_addr | ({46{grant[b]}} & cand_addr[46*b+:46]);
      pick_requester = pick_requester | ({4{grant[b]}} & cand_requester[4*b+:4]);
      pick_tag = pick_tag | ({10{grant[b]}} & cand_tag[10*b+:10]);
    end
  end

  assign own_rd_en = granted;
  assign own_rd_addr = pick_addr[45:38];

  // MULTICAST REGISTER
  reg        multicast_valid;
  reg [2:0]  multicast_bank;
  reg [2:0]  multicast_entry;
  reg [1:0]  multicast_gen;
  reg [15:0] multicast_targets;
  reg        multicast_group;
  reg        multicast_timeout;
  reg [1:0]  multicast_kind;
  reg [45:0] multicast_addr;
  reg [3:0]  multicast_requester;
  reg [9:0]  multicast_tag;

  always @(posedge clk) begin
    if (rst)
      multicast_valid <= 1'b0;
    else
      multicast_valid <= granted;
  end

  always @(posedge clk) begin
    if (granted) begin
      multicast_bank <= pick_bank;
      multicast_entry <= pick_entry;
      multicast_gen <= pick_gen;
      multicast_targets <= pick_targets;
      multicast_group <= pick_group;
      multicast_timeout <= pick_timeout;
      multicast_kind <= pick_kind;
      multicast_addr <= pick_addr;
      multicast_requester <= pick_requester;
      multicast_tag <= pick_tag;
    end
  end

  // S7 FINAL TARGETS
  wire [15:0] group = own_rd_data[15:0];
  wire [15:0] region_timeout = own_rd_data[31:16];
  wire        broadcast = (own_rd_data[33:32] == 2'b01);
  wire [15:0] requester_bit = 16'd1 << multicast_requester;
  wire        widen = multicast_group | broadcast;
  wire [15:0] widened = {16{widen}} & group & ~requester_bit;
  wire [15:0] final_targets = {16{~multicast_timeout}} & (multicast_targets | widened);
  wire        credits_held = ~|(final_targets & ~credit_ok);
  wire        launch = multicast_valid & credits_held;
  wire [15:0] sent = {16{launch}} & final_targets;

  // S8 RESULT TO THE BANK
  reg [BANKS-1:0] bank_select;
  integer k;

  always @* begin
    for (k = 0; k < BANKS; k = k + 1)
      bank_select[k] = (multicast_bank == k[2:0]);
  end

  always @(posedge clk) begin
    if (rst) begin
      launch_valid <= {BANKS{1'b0}};
      launch_done <= 1'b0;
    end else begin
      launch_valid <= {BANKS{multicast_valid}} & bank_select;
      launch_done <= launch;
    end
  end

  always @(posedge clk) begin
    if (multicast_valid) begin
      launch_entry <= multicast_entry;
      launch_targets <= final_targets;
      launch_timeout <= region_timeout;
    end
  end

  // PAYLOAD WRITE
  reg [61:0] payload_word;

  always @(posedge clk) begin
    if (rst)
      payload_we <= 1'b0;
    else
      payload_we <= launch;
  end

  always @(posedge clk) begin
    if (launch) begin
      payload_waddr <= {multicast_bank, multicast_entry};
      payload_word <= {multicast_kind, multicast_tag, multicast_requester, multicast_addr};
    end
  end

  assign payload_wdata = {2'b00, payload_word};

  // FANOUT REGISTERS
  // Only the variable 54 bits are registered, since the opcode and zero
  // field are the same in every snoop.
  reg  [53:0] west_snoop;
  reg  [53:0] east_snoop;
  wire [53:0] snoop = {multicast_gen, multicast_bank, multicast_entry, multicast_addr};

  always @(posedge clk) begin
    if (rst) begin
      west_snp_valid <= 8'd0;
      east_snp_valid <= 8'd0;
    end else begin
      west_snp_valid <= sent[7:0];
      east_snp_valid <= sent[15:8];
    end
  end

  always @(posedge clk) begin
    if (|sent[7:0])
      west_snoop <= snoop;
    if (|sent[15:8])
      east_snoop <= snoop;
  end

  assign west_snp_data = {6'd0, 4'd1, west_snoop};
  assign east_snp_data = {6'd0, 4'd1, east_snoop};

  // SNOOP CREDITS
  genvar port;
  generate
    for (port = 0; port < 16; port = port + 1) begin : g_credit
      reg  [2:0] credit;
      reg        available;
      wire [2:0] credit_next = credit - {2'b0, sent[port]} + snp_credit[3 * port +: 3];

      always @(posedge clk) begin
        if (rst) begin
          credit <= 3'd5;
          available <= 1'b1;
        end else begin
          credit <= credit_next;
          available <= |credit_next;
        end
      end

      assign credit_ok[port] = available;
    end
  endgenerate

endmodule
