// Two egress copies whose candidate fields differ only where cand_valid is low.
module egress_miter #(
  parameter BANKS = 4
) (
  input                  clk,
  input                  rst,
  input  [BANKS-1:0]     cand_valid,
  input  [85*BANKS-1:0]  fields,
  input  [85*BANKS-1:0]  other_fields,
  input                  own_hold,
  input  [33:0]          own_rd_data,
  input                  commit_active,
  input  [7:0]           commit_region,
  input  [47:0]          snp_credit
);

  // CANDIDATE FIELDS
  // Per bank: entry, gen, targets, group, timeout, kind, addr, requester and
  // tag, 85 bits. The second copy sees other values while cand_valid is low.
  wire [85*BANKS-1:0] seen;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_fields
      assign seen[85*bank+:85] = cand_valid[bank] ? fields[85*bank+:85] : other_fields[85*bank+:85];
    end
  endgenerate

  // BOTH COPIES
  wire [BANKS-1:0] cand_grant [0:1];
  wire [BANKS-1:0] launch_valid [0:1];
  wire [2:0]       launch_entry [0:1];
  wire             launch_done [0:1];
  wire [15:0]      launch_targets [0:1];
  wire [15:0]      launch_timeout [0:1];
  wire             own_rd_en [0:1];
  wire [7:0]       own_rd_addr [0:1];
  wire             payload_we [0:1];
  wire [5:0]       payload_waddr [0:1];
  wire [63:0]      payload_wdata [0:1];
  wire [7:0]       west_snp_valid [0:1];
  wire [63:0]      west_snp_data [0:1];
  wire [7:0]       east_snp_valid [0:1];
  wire [63:0]      east_snp_data [0:1];

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
      wire [85*BANKS-1:0] in = copy == 0 ? fields : seen;
      wire [3*BANKS-1:0]  entry;
      wire [2*BANKS-1:0]  gen;
      wire [16*BANKS-1:0] targets;
      wire [BANKS-1:0]    group;
      wire [BANKS-1:0]    timeout;
      wire [2*BANKS-1:0]  kind;
      wire [46*BANKS-1:0] addr;
      wire [4*BANKS-1:0]  requester;
      wire [10*BANKS-1:0] tag;

      for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_split
        assign {entry[3*bank+:3], gen[2*bank+:2], targets[16*bank+:16], group[bank], timeout[bank],
                kind[2*bank+:2], addr[46*bank+:46], requester[4*bank+:4], tag[10*bank+:10]} = in[85*bank+:85];
      end

      bir_egress #(
        .BANKS (BANKS)
      ) u_egress (
        .clk            (clk),
        .rst            (rst),
        .cand_valid     (cand_valid),
        .cand_entry     (entry),
        .cand_gen       (gen),
        .cand_targets   (targets),
        .cand_group     (group),
        .cand_timeout   (timeout),
        .cand_kind      (kind),
        .cand_addr      (addr),
        .cand_requester (requester),
        .cand_tag       (tag),
        .cand_grant     (cand_grant[copy]),
        .launch_valid   (launch_valid[copy]),
        .launch_entry   (launch_entry[copy]),
        .launch_done    (launch_done[copy]),
        .launch_targets (launch_targets[copy]),
        .launch_timeout (launch_timeout[copy]),
        .own_hold       (own_hold),
        .own_rd_en      (own_rd_en[copy]),
        .own_rd_addr    (own_rd_addr[copy]),
        .own_rd_data    (own_rd_data),
        .commit_active  (commit_active),
        .commit_region  (commit_region),
        .payload_we     (payload_we[copy]),
        .payload_waddr  (payload_waddr[copy]),
        .payload_wdata  (payload_wdata[copy]),
        .west_snp_valid (west_snp_valid[copy]),
        .west_snp_data  (west_snp_data[copy]),
        .east_snp_valid (east_snp_valid[copy]),
        .east_snp_data  (east_snp_data[copy]),
        .snp_credit     (snp_credit)
      );
    end
  endgenerate

  // EVERY OUTPUT EQUAL
  always @* begin
    assert (cand_grant[0] == cand_grant[1]);
    assert (launch_valid[0] == launch_valid[1]);
    assert (launch_entry[0] == launch_entry[1]);
    assert (launch_done[0] == launch_done[1]);
    assert (launch_targets[0] == launch_targets[1]);
    assert (launch_timeout[0] == launch_timeout[1]);
    assert (own_rd_en[0] == own_rd_en[1]);
    assert (own_rd_addr[0] == own_rd_addr[1]);
    assert (payload_we[0] == payload_we[1]);
    assert (payload_waddr[0] == payload_waddr[1]);
    assert (payload_wdata[0] == payload_wdata[1]);
    assert (west_snp_valid[0] == west_snp_valid[1]);
    assert (west_snp_data[0] == west_snp_data[1]);
    assert (east_snp_valid[0] == east_snp_valid[1]);
    assert (east_snp_data[0] == east_snp_data[1]);
  end

endmodule
