module bank_view #(
  parameter integer BANK_ID = 2
) (
  input  wire clk,
  input  wire rst,
  input  wire scan_en,
  input  wire west_valid,
  input  wire [64:0] west_data,
  output wire west_credit,
  input  wire east_valid,
  input  wire [64:0] east_data,
  output wire east_credit,
  output wire init_done,
  output wire [7:0] mode_region,
  input  wire mode_broadcast,
  input  wire [15:0] ack_valid,
  input  wire [127:0] ack_data,
  output wire [15:0] ack_stray,
  input  wire [15:0] ack_flush,
  input  wire tick,
  input  wire [15:0] launch_limit,
  output wire cand_valid,
  output wire [2:0] cand_entry,
  output wire [1:0] cand_gen,
  output wire [15:0] cand_targets,
  output wire cand_group,
  output wire cand_timeout,
  output wire [1:0] cand_kind,
  output wire [45:0] cand_addr,
  output wire [3:0] cand_requester,
  output wire [9:0] cand_tag,
  input  wire cand_grant,
  input  wire launch_valid,
  input  wire [2:0] launch_entry,
  input  wire launch_done,
  input  wire [15:0] launch_targets,
  input  wire [15:0] launch_timeout,
  output wire done_valid,
  output wire [2:0] done_entry,
  output wire done_timeout,
  output wire [15:0] done_unacked,
  input  wire done_grant,
  input  wire clear_valid,
  input  wire [2:0] clear_entry,
  input  wire [63:0] clear_payload,
  output wire cplq_valid,
  output wire [3:0] cplq_port,
  output wire [13:0] cplq_data,
  input  wire cplq_pop,
  input  wire commit_active,
  input  wire [7:0] commit_region,
  output wire region_busy,
  input  wire maint_valid,
  input  wire [7:0] maint_set,
  input  wire [1:0] maint_way,
  output wire maint_busy,
  output wire ecc_event,
  output wire ecc_fatal,
  output wire [7:0] ecc_set,
  output wire [1:0] ecc_way,
  output wire timeout_event,
  output wire [2:0] timeout_entry,
  output wire timeout_evict,
  output wire [15:0] timeout_hosts
);

  wire [2:0] cand_entry_bank;
  wire [1:0] cand_gen_bank;
  wire [15:0] cand_targets_bank;
  wire cand_group_bank;
  wire cand_timeout_bank;
  wire [1:0] cand_kind_bank;
  wire [45:0] cand_addr_bank;
  wire [3:0] cand_requester_bank;
  wire [9:0] cand_tag_bank;

  bir_bank #(
    .BANK_ID (BANK_ID)
  ) u_bank (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .west_valid     (west_valid),
    .west_data      (west_data),
    .west_credit    (west_credit),
    .east_valid     (east_valid),
    .east_data      (east_data),
    .east_credit    (east_credit),
    .init_done      (init_done),
    .mode_region    (mode_region),
    .mode_broadcast (mode_broadcast),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_stray      (ack_stray),
    .ack_flush      (ack_flush),
    .tick           (tick),
    .launch_limit   (launch_limit),
    .cand_valid     (cand_valid),
    .cand_entry     (cand_entry_bank),
    .cand_gen       (cand_gen_bank),
    .cand_targets   (cand_targets_bank),
    .cand_group     (cand_group_bank),
    .cand_timeout   (cand_timeout_bank),
    .cand_kind      (cand_kind_bank),
    .cand_addr      (cand_addr_bank),
    .cand_requester (cand_requester_bank),
    .cand_tag       (cand_tag_bank),
    .cand_grant     (cand_grant),
    .launch_valid   (launch_valid),
    .launch_entry   (launch_entry),
    .launch_done    (launch_done),
    .launch_targets (launch_targets),
    .launch_timeout (launch_timeout),
    .done_valid     (done_valid),
    .done_entry     (done_entry),
    .done_timeout   (done_timeout),
    .done_unacked   (done_unacked),
    .done_grant     (done_grant),
    .clear_valid    (clear_valid),
    .clear_entry    (clear_entry),
    .clear_payload  (clear_payload),
    .cplq_valid     (cplq_valid),
    .cplq_port      (cplq_port),
    .cplq_data      (cplq_data),
    .cplq_pop       (cplq_pop),
    .commit_active  (commit_active),
    .commit_region  (commit_region),
    .region_busy    (region_busy),
    .maint_valid    (maint_valid),
    .maint_set      (maint_set),
    .maint_way      (maint_way),
    .maint_busy     (maint_busy),
    .ecc_event      (ecc_event),
    .ecc_fatal      (ecc_fatal),
    .ecc_set        (ecc_set),
    .ecc_way        (ecc_way),
    .timeout_event  (timeout_event),
    .timeout_entry  (timeout_entry),
    .timeout_evict  (timeout_evict),
    .timeout_hosts  (timeout_hosts)
  );

  // CANDIDATE FIELDS AS THE EGRESS READS THEM
  assign cand_entry = cand_valid ? cand_entry_bank : '0;
  assign cand_gen = cand_valid ? cand_gen_bank : '0;
  assign cand_targets = cand_valid ? cand_targets_bank : '0;
  assign cand_group = cand_valid ? cand_group_bank : '0;
  assign cand_timeout = cand_valid ? cand_timeout_bank : '0;
  assign cand_kind = cand_valid ? cand_kind_bank : '0;
  assign cand_addr = cand_valid ? cand_addr_bank : '0;
  assign cand_requester = cand_valid ? cand_requester_bank : '0;
  assign cand_tag = cand_valid ? cand_tag_bank : '0;

endmodule
