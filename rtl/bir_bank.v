// Sharer-table bank: side FIFOs, table access, correction, compare, trackers and completion FIFO.
module bir_bank #(
  parameter integer BANK_ID = 0,
  /* verilator lint_off UNUSEDPARAM */
  parameter integer BANKS = 8            // sets no width here: bank numbers stay three bits
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // crossbar sides
  input  wire         west_valid,
  input  wire [64:0]  west_data,
  output reg          west_credit,
  input  wire         east_valid,
  input  wire [64:0]  east_data,
  output reg          east_credit,

  // initialization and region mode
  output reg          init_done,
  output reg  [7:0]   mode_region,
  input  wire         mode_broadcast,

  // acknowledgments and timeouts
  input  wire [15:0]  ack_valid,
  input  wire [127:0] ack_data,
  output wire [15:0]  ack_stray,
  input  wire [15:0]  ack_flush,
  input  wire         tick,
  input  wire [15:0]  launch_limit,

  // candidate to the egress
  output wire         cand_valid,
  output wire [2:0]   cand_entry,
  output wire [1:0]   cand_gen,
  output wire [15:0]  cand_targets,
  output wire         cand_group,
  output wire         cand_timeout,
  output wire [1:0]   cand_kind,
  output wire [45:0]  cand_addr,
  output wire [3:0]   cand_requester,
  output wire [9:0]   cand_tag,
  input  wire         cand_grant,
  input  wire         launch_valid,
  input  wire [2:0]   launch_entry,
  input  wire         launch_done,
  input  wire [15:0]  launch_targets,
  input  wire [15:0]  launch_timeout,

  // tracker completion
  output wire         done_valid,
  output wire [2:0]   done_entry,
  output wire         done_timeout,
  output wire [15:0]  done_unacked,
  input  wire         done_grant,
  input  wire         clear_valid,
  input  wire [2:0]   clear_entry,
  input  wire [63:0]  clear_payload,

  // completion FIFO
  output wire         cplq_valid,
  output wire [3:0]   cplq_port,
  output wire [13:0]  cplq_data,
  input  wire         cplq_pop,

  // ownership change, maintenance and logs
  input  wire         commit_active,
  input  wire [7:0]   commit_region,
  output wire         region_busy,
  input  wire         maint_valid,
  input  wire [7:0]   maint_set,
  input  wire [1:0]   maint_way,
  output reg          maint_busy,
  output reg          ecc_event,
  output reg          ecc_fatal,
  output reg  [7:0]   ecc_set,
  output reg  [1:0]   ecc_way,
  output wire         timeout_event,
  output wire [2:0]   timeout_entry,
  output wire         timeout_evict,
  output wire [15:0]  timeout_hosts
);

  // SIDE FIFOS
  // Two entries per side, head in the first register; the crossbar pushes only against a credit.
  reg  [1:0]  west_fifo_valid_q;
  reg  [64:0] west_fifo_head_q;
  reg  [64:0] west_fifo_tail_q;
  reg  [1:0]  east_fifo_valid_q;
  reg  [64:0] east_fifo_head_q;
  reg  [64:0] east_fifo_tail_q;
  wire        west_pop;
  wire        east_pop;

  wire [1:0]  west_fifo_kept = west_pop ? {1'b0, west_fifo_valid_q[1]} : west_fifo_valid_q;
  wire [1:0]  east_fifo_kept = east_pop ? {1'b0, east_fifo_valid_q[1]} : east_fifo_valid_q;

  always @(posedge clk) begin
    if (rst) begin
      west_fifo_valid_q <= 2'd0;
      east_fifo_valid_q <= 2'd0;
      west_credit <= 1'b0;
      east_credit <= 1'b0;
    end else begin
      west_fifo_valid_q <= west_valid ? {west_fifo_kept[0], 1'b1} : west_fifo_kept;
      east_fifo_valid_q <= east_valid ? {east_fifo_kept[0], 1'b1} : east_fifo_kept;
      west_credit <= west_pop;
      east_credit <= east_pop;
    end
  end

  always @(posedge clk) begin
    if (west_pop || !west_fifo_valid_q[0])
      west_fifo_head_q <= west_fifo_valid_q[1] ? west_fifo_tail_q : west_data;
    if (west_valid && west_fifo_kept[0])
      west_fifo_tail_q <= west_data;
    if (east_pop || !east_fifo_valid_q[0])
      east_fifo_head_q <= east_fifo_valid_q[1] ? east_fifo_tail_q : east_data;
    if (east_valid && east_fifo_kept[0])
      east_fifo_tail_q <= east_data;
  end

  // INITIALIZATION
  reg       init_active_q;
  reg [7:0] init_set_q;

  always @(posedge clk) begin
    if (rst) begin
      init_active_q <= 1'b1;
      init_set_q <= 8'd0;
      init_done <= 1'b0;
    end else if (init_active_q) begin
      init_set_q <= init_set_q + 8'd1;
      if (init_set_q == 8'd255) begin
        init_active_q <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // MAINTENANCE
  // A clear waits behind lookups, but only for fifteen cycles.
  reg       maint_pending_q;
  reg [7:0] maint_set_q;
  reg [1:0] maint_way_q;
  reg [3:0] maint_age_q;
  wire      write_maint;
  wire      maint_first = maint_pending_q & (maint_age_q == 4'd15);

  always @(posedge clk) begin
    if (rst) begin
      maint_pending_q <= 1'b0;
      maint_age_q <= 4'd0;
      maint_busy <= 1'b0;
    end else begin
      if (maint_valid) begin
        maint_pending_q <= 1'b1;
        maint_age_q <= 4'd0;
      end else if (write_maint) begin
        maint_pending_q <= 1'b0;
      end else if (maint_pending_q && !maint_first) begin
        maint_age_q <= maint_age_q + 4'd1;
      end
      maint_busy <= maint_valid | (maint_pending_q & ~write_maint);
    end
  end

  always @(posedge clk) begin
    if (maint_valid) begin
      maint_set_q <= maint_set;
      maint_way_q <= maint_way;
    end
  end

  // PIPELINE REGISTERS
  reg         s4_valid_q;
  reg         s4_new_q;
  reg         s4_read_q;
  reg         s4_bad_q;
  reg         s4_failed_q;
  reg  [1:0]  s4_slot_q;
  reg  [63:0] s4_request_q;

  reg         s5_valid_q;
  reg         s5_new_q;
  reg         s5_bad_q;
  reg         s5_failed_q;
  reg  [1:0]  s5_slot_q;
  reg  [63:0] s5_request_q;
  reg         s5_broadcast_q;
  reg  [227:0] s5_entry_q;
  reg  [3:0]  s5_corrected_q;
  reg  [3:0]  s5_fatal_q;

  reg         update_valid_q;
  reg  [7:0]  update_set_q;
  reg  [1:0]  update_way_q;
  reg  [56:0] update_entry_q;
  reg  [4:0]  update_count_q;
  reg         update_same_set_q;           // the update's set is that of the request now in S5
  reg         clear_same_set_q;            // the same for the clear-busy head

  reg         alloc_new_q;
  reg  [2:0]  alloc_entry_q;
  reg  [1:0]  alloc_gen_q;
  reg  [15:0] alloc_targets_q;
  reg         alloc_group_q;
  reg  [1:0]  alloc_kind_q;
  reg  [45:0] alloc_addr_q;
  reg  [3:0]  alloc_requester_q;
  reg  [9:0]  alloc_tag_q;
  reg  [1:0]  alloc_way_q;
  reg         alloc_owned_q;

  reg         cand_valid_q;
  reg  [2:0]  cand_entry_q;
  reg  [1:0]  cand_gen_q;
  reg  [15:0] cand_targets_q;
  reg         cand_group_q;
  reg         cand_timeout_q;
  reg  [1:0]  cand_kind_q;
  reg  [45:0] cand_addr_q;
  reg  [3:0]  cand_requester_q;
  reg  [9:0]  cand_tag_q;

  reg         cpl_push_q;
  reg  [3:0]  cpl_port_q;
  reg  [13:0] cpl_data_q;

  // TRACKER AND REPLAY STATUS
  wire [7:0]  tracker_free;
  wire [15:0] tracker_generation;
  wire        clear_write_valid;
  wire [7:0]  clear_write_set;
  wire [1:0]  clear_write_way;
  wire [56:0] clear_write_entry;
  wire [2:0]  clear_write_tracker;
  wire        clear_write_evict;
  wire        clear_write_kept;
  wire [4:0]  clear_write_count;
  wire [6:0]  clear_write_check;
  wire [7:0]  clear_write_set_next;

  wire        replay_pick_valid;
  wire [1:0]  replay_pick_slot;
  wire [63:0] replay_pick_request;
  wire        replay_pick_failed;
  wire [3:0]  replay_line_match;
  wire [1:0]  replay_free_slot;
  wire [2:0]  replay_free_count;
  wire [2:0]  cplq_count;

  // SCHEDULER
  // Priority: initialization, update from S6, clear-busy write, replay, new request, maintenance.
  wire        west_waiting = west_fifo_valid_q[0];
  wire        east_waiting = east_fifo_valid_q[0];
  reg         last_west_q;
  wire        take_east = east_waiting & (~west_waiting | last_west_q);
  wire [64:0] new_request = take_east ? east_fifo_head_q : west_fifo_head_q;

  // A lookup needs a completion slot, and a new one also a replay slot, counting every request from S4 to S6.
  wire [2:0]  cpl_claims = cplq_count + {2'd0, s4_valid_q} + {2'd0, s5_valid_q} + {2'd0, cpl_push_q};
  wire        cpl_room = cpl_claims < 3'd4;
  wire [2:0]  replay_claims = {2'd0, s4_new_q} + {2'd0, s5_new_q};
  wire        replay_room = replay_free_count > replay_claims;

  wire        write_update = ~init_active_q & update_valid_q;
  wire        write_clear = ~init_active_q & ~update_valid_q & clear_write_valid;
  wire        access_free = ~init_active_q & ~update_valid_q & ~clear_write_valid;
  wire        lookup_open = access_free & cpl_room & ~maint_first;
  wire        issue_replay = lookup_open & replay_pick_valid;
  wire        issue_new = lookup_open & ~replay_pick_valid & replay_room & (west_waiting | east_waiting);
  wire        issue_lookup = issue_replay | issue_new;

  // A clear is never forwarded: it issues only while S4 and S5 are empty.
  assign      write_maint = access_free & maint_pending_q & ~issue_lookup & ~s4_valid_q & ~s5_valid_q;

  assign west_pop = issue_new & ~take_east;
  assign east_pop = issue_new & take_east;

  always @(posedge clk) begin
    if (rst)
      last_west_q <= 1'b0;
    else if (issue_new)
      last_west_q <= ~take_east;
  end

  wire [63:0] lookup_request = issue_replay ? replay_pick_request : new_request[63:0];
  wire        lookup_bad = issue_new & new_request[64];
  wire        lookup_read = issue_lookup & ~lookup_bad;

  // TABLE WRITE
  wire        write_any = write_update | write_clear | write_maint;
  wire [7:0]  write_set = write_update ? update_set_q : (write_clear ? clear_write_set : maint_set_q);
  wire [1:0]  write_way = write_update ? update_way_q : (write_clear ? clear_write_way : maint_way_q);
  wire [56:0] write_entry = write_update ? update_entry_q : (write_clear ? clear_write_entry : 57'd0);
  wire [6:0]  update_check;
  wire [6:0]  write_check = write_update ? update_check : (write_clear ? clear_write_check : 7'd0);

  // Check bits of the update are built from its register, beside the source select.
  bir_ecc_encode u_encode (
    .data  (update_entry_q),
    .check (update_check)
  );

  // TABLE WAYS
  // A lookup reads all four ways; a write enables one, or all four during initialization.
  wire [7:0]  way_address = (init_active_q | write_any) ? (init_active_q ? init_set_q : write_set) : lookup_request[9:2];
  wire        way_write = init_active_q | write_any;
  wire [63:0] way_write_data = init_active_q ? 64'd0 : {write_check, write_entry};
  wire [56:0] way_data [0:3];
  wire [3:0]  way_single;
  wire [3:0]  way_double;
  wire [3:0]  way_forward;

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire        enable = lookup_read | init_active_q | (write_any & (write_way == way));
      wire [63:0] read_data;

      bir_sram_way u_way (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_write_data),
        .read_data  (read_data)
      );

      // S4 CORRECT
      bir_ecc_decode u_decode (
        .word         (read_data),
        .data         (way_data[way]),
        .single_error (way_single[way]),
        .double_error (way_double[way])
      );

      // The update or clear-busy write of this cycle is newer than the read.
      assign way_forward[way] = (write_update | write_clear) & (write_set == s4_request_q[9:2]) & (write_way == way);

      always @(posedge clk) begin
        s5_entry_q[way * 57 +: 57] <= way_forward[way] ? write_entry : way_data[way];
      end

      always @(posedge clk) begin
        if (rst) begin
          s5_corrected_q[way] <= 1'b0;
          s5_fatal_q[way] <= 1'b0;
        end else begin
          s5_corrected_q[way] <= s4_read_q & ~way_forward[way] & way_single[way];
          s5_fatal_q[way] <= s4_read_q & ~way_forward[way] & way_double[way];
        end
      end
    end
  endgenerate

  // S3 TO S4
  always @(posedge clk) begin
    if (rst) begin
      s4_valid_q <= 1'b0;
      s4_new_q <= 1'b0;
      s4_read_q <= 1'b0;
      s4_bad_q <= 1'b0;
      s4_failed_q <= 1'b0;
      s4_slot_q <= 2'd0;
      mode_region <= 8'd0;
    end else begin
      s4_valid_q <= issue_lookup;
      s4_new_q <= issue_new;
      s4_read_q <= lookup_read;
      s4_bad_q <= lookup_bad;
      s4_failed_q <= issue_replay & replay_pick_failed;
      s4_slot_q <= replay_pick_slot;
      if (issue_lookup)
        mode_region <= lookup_request[45:38];
    end
  end

  always @(posedge clk) begin
    if (issue_lookup)
      s4_request_q <= lookup_request;
  end

  // S4 TO S5
  always @(posedge clk) begin
    if (rst) begin
      s5_valid_q <= 1'b0;
      s5_new_q <= 1'b0;
      s5_bad_q <= 1'b0;
      s5_failed_q <= 1'b0;
      s5_slot_q <= 2'd0;
      s5_broadcast_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
      s5_new_q <= s4_new_q;
      s5_bad_q <= s4_bad_q;
      s5_failed_q <= s4_failed_q;
      s5_slot_q <= s4_slot_q;
      s5_broadcast_q <= mode_broadcast;
    end
  end

  always @(posedge clk) begin
    if (s4_valid_q)
      s5_request_q <= s4_request_q;
  end

  // S5 COMPARE
  wire [7:0]  cand_pending = alloc_new_q ? (8'd1 << alloc_entry_q) : 8'd0;
  wire [7:0]  tracker_available = tracker_free & ~cand_pending;

  wire        decide_update;
  wire [1:0]  decide_update_way;
  wire [56:0] decide_update_entry;
  wire [4:0]  decide_update_count;
  wire        decide_alloc;
  wire [2:0]  decide_alloc_entry;
  wire [1:0]  decide_alloc_gen;
  wire [1:0]  decide_alloc_kind;
  wire [15:0] decide_alloc_targets;
  wire        decide_alloc_group;
  wire [45:0] decide_alloc_address;
  wire [1:0]  decide_alloc_way;
  wire        decide_alloc_owned;
  wire        decide_complete;
  wire [3:0]  decide_status;
  wire        decide_replay;
  wire [1:0]  decide_wait;
  wire        decide_fix;
  wire        decide_fix_fatal;
  wire [1:0]  decide_fix_way;

  bir_bank_compare u_compare (
    .valid             (s5_valid_q),
    .is_new            (s5_new_q),
    .bad               (s5_bad_q),
    .evict_failed      (s5_failed_q),
    .request           (s5_request_q[53:0]),
    .broadcast         (s5_broadcast_q),
    .way_entry         (s5_entry_q),
    .way_corrected     (s5_corrected_q),
    .way_fatal         (s5_fatal_q),
    .now_update          (write_update),
    .now_update_same_set (update_same_set_q),
    .now_update_way      (update_way_q),
    .now_update_entry    (update_entry_q),
    .now_update_count    (update_count_q),
    .now_clear           (write_clear),
    .now_clear_same_set  (clear_same_set_q),
    .now_clear_way       (clear_write_way),
    .now_clear_entry     (clear_write_entry),
    .now_clear_count     (clear_write_count),
    .line_match        (replay_line_match),
    .tracker_available (tracker_available),
    .generation        (tracker_generation),
    .update_valid      (decide_update),
    .update_way        (decide_update_way),
    .update_entry      (decide_update_entry),
    .update_count      (decide_update_count),
    .alloc_valid       (decide_alloc),
    .alloc_entry       (decide_alloc_entry),
    .alloc_gen         (decide_alloc_gen),
    .alloc_kind        (decide_alloc_kind),
    .alloc_targets     (decide_alloc_targets),
    .alloc_group       (decide_alloc_group),
    .alloc_address     (decide_alloc_address),
    .alloc_way         (decide_alloc_way),
    .alloc_owned       (decide_alloc_owned),
    .complete_valid    (decide_complete),
    .complete_status   (decide_status),
    .replay_valid      (decide_replay),
    .replay_wait       (decide_wait),
    .fix_valid         (decide_fix),
    .fix_fatal         (decide_fix_fatal),
    .fix_way           (decide_fix_way)
  );

  // S5 TO S6
  always @(posedge clk) begin
    if (rst) begin
      update_valid_q <= 1'b0;
      alloc_new_q <= 1'b0;
      cpl_push_q <= 1'b0;
      ecc_event <= 1'b0;
    end else begin
      update_valid_q <= decide_update;
      alloc_new_q <= decide_alloc;
      cpl_push_q <= decide_complete;
      ecc_event <= decide_fix;
    end
  end

  always @(posedge clk) begin
    update_set_q <= s5_request_q[9:2];
    update_way_q <= decide_update_way;
    update_entry_q <= decide_update_entry;
    update_count_q <= decide_update_count;
    update_same_set_q <= s4_request_q[9:2] == s5_request_q[9:2];
    clear_same_set_q <= clear_write_set_next == s4_request_q[9:2];
    alloc_entry_q <= decide_alloc_entry;
    alloc_gen_q <= decide_alloc_gen;
    alloc_targets_q <= decide_alloc_targets;
    alloc_group_q <= decide_alloc_group;
    alloc_kind_q <= decide_alloc_kind;
    alloc_addr_q <= decide_alloc_address;
    alloc_requester_q <= s5_request_q[53:50];
    alloc_tag_q <= s5_request_q[63:54];
    alloc_way_q <= decide_alloc_way;
    alloc_owned_q <= decide_alloc_owned;
    cpl_port_q <= s5_request_q[53:50];
    cpl_data_q <= {decide_status, s5_request_q[63:54]};
  end

  // The place of an error is taken every cycle and counts only beside the event pulse.
  always @(posedge clk) begin
    if (rst) begin
      ecc_fatal <= 1'b0;
      ecc_set <= 8'd0;
      ecc_way <= 2'd0;
    end else begin
      ecc_fatal <= decide_fix_fatal;
      ecc_set <= s5_request_q[9:2];
      ecc_way <= decide_fix_way;
    end
  end

  // REPLAY BUFFER
  bir_bank_replay u_replay (
    .clk                 (clk),
    .rst                 (rst),
    .target_valid        (s5_valid_q),
    .target_new          (s5_new_q),
    .target_slot         (s5_new_q ? replay_free_slot : s5_slot_q),
    .target_request      (s5_request_q),
    .insert              (decide_replay),
    .insert_wait         (decide_wait),
    .insert_tracker      (decide_alloc_entry),
    .insert_evict_failed (s5_failed_q),
    .insert_depend       (s5_new_q ? replay_line_match : 4'd0),
    .wake_set_valid      (write_clear | write_maint),
    .wake_set            (write_set),
    .wake_tracker_valid  (write_clear & clear_write_evict),
    .wake_tracker        (clear_write_tracker),
    .wake_failed         (clear_write_kept),
    .tracker_free        (tracker_free != 8'd0),
    .pick_valid          (replay_pick_valid),
    .pick_slot           (replay_pick_slot),
    .pick_request        (replay_pick_request),
    .pick_evict_failed   (replay_pick_failed),
    .pick_accept         (issue_replay),
    .compare_address     (s5_request_q[25:0]),
    .line_match          (replay_line_match),
    .free_slot           (replay_free_slot),
    .free_count          (replay_free_count)
  );

  // S6 LAUNCH
  // The candidate leaves the bank from its own registers. They take the oldest tracker that will wait to
  // launch in the next cycle, else the tracker that S5 allocates now, so a new tracker is offered in S6.
  wire        wait_valid;
  wire [2:0]  wait_entry;
  wire [1:0]  wait_gen;
  wire [15:0] wait_targets;
  wire        wait_group;
  wire        wait_timeout;
  wire [1:0]  wait_kind;
  wire [45:0] wait_address;
  wire [3:0]  wait_requester;
  wire [9:0]  wait_tag;

  always @(posedge clk) begin
    if (rst) begin
      cand_valid_q <= 1'b0;
      cand_timeout_q <= 1'b0;
    end else begin
      cand_valid_q <= wait_valid | decide_alloc;
      cand_timeout_q <= wait_valid & wait_timeout;
    end
  end

  always @(posedge clk) begin
    cand_entry_q <= wait_valid ? wait_entry : decide_alloc_entry;
    cand_gen_q <= wait_valid ? wait_gen : decide_alloc_gen;
    cand_targets_q <= wait_valid ? wait_targets : decide_alloc_targets;
    cand_group_q <= wait_valid ? wait_group : decide_alloc_group;
    cand_kind_q <= wait_valid ? wait_kind : decide_alloc_kind;
    cand_addr_q <= wait_valid ? wait_address : decide_alloc_address;
    cand_requester_q <= wait_valid ? wait_requester : s5_request_q[53:50];
    cand_tag_q <= wait_valid ? wait_tag : s5_request_q[63:54];
  end

  assign cand_valid = cand_valid_q;
  assign cand_entry = cand_entry_q;
  assign cand_gen = cand_gen_q;
  assign cand_targets = cand_targets_q;
  assign cand_group = cand_group_q;
  assign cand_timeout = cand_timeout_q;
  assign cand_kind = cand_kind_q;
  assign cand_addr = cand_addr_q;
  assign cand_requester = cand_requester_q;
  assign cand_tag = cand_tag_q;

  // ACKNOWLEDGMENT INPUT
  // Acknowledgments and flushes are registered here before any matching, because they come from the port
  // registers at both edges of the block.
  reg  [15:0]  ack_valid_q;
  reg  [127:0] ack_data_q;
  reg  [15:0]  ack_flush_q;

  always @(posedge clk) begin
    if (rst) begin
      ack_valid_q <= 16'd0;
      ack_flush_q <= 16'd0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_flush_q <= ack_flush;
    end
  end

  always @(posedge clk) begin
    ack_data_q <= ack_data;
  end

  // TRACKERS
  bir_bank_trackers #(
    .BANK_ID (BANK_ID[2:0])
  ) u_trackers (
    .clk             (clk),
    .rst             (rst),
    .tick            (tick),
    .launch_limit    (launch_limit),
    .alloc_valid     (alloc_new_q),
    .alloc_entry     (alloc_entry_q),
    .alloc_gen       (alloc_gen_q),
    .alloc_targets   (alloc_targets_q),
    .alloc_group     (alloc_group_q),
    .alloc_kind      (alloc_kind_q),
    .alloc_address   (alloc_addr_q),
    .alloc_requester (alloc_requester_q),
    .alloc_tag       (alloc_tag_q),
    .alloc_way       (alloc_way_q),
    .alloc_owned     (alloc_owned_q),
    .free            (tracker_free),
    .generation      (tracker_generation),
    .wait_valid      (wait_valid),
    .wait_entry      (wait_entry),
    .wait_gen        (wait_gen),
    .wait_targets    (wait_targets),
    .wait_group      (wait_group),
    .wait_timeout    (wait_timeout),
    .wait_kind       (wait_kind),
    .wait_address    (wait_address),
    .wait_requester  (wait_requester),
    .wait_tag        (wait_tag),
    .offer_valid     (cand_valid),
    .offer_entry     (cand_entry),
    .offer_timeout   (cand_timeout),
    .cand_grant      (cand_grant),
    .launch_valid    (launch_valid),
    .launch_entry    (launch_entry),
    .launch_done     (launch_done),
    .launch_targets  (launch_targets),
    .launch_timeout  (launch_timeout),
    .ack_valid       (ack_valid_q),
    .ack_data        (ack_data_q),
    .ack_flush       (ack_flush_q),
    .ack_stray       (ack_stray),
    .done_valid      (done_valid),
    .done_entry      (done_entry),
    .done_timeout    (done_timeout),
    .done_unacked    (done_unacked),
    .done_grant      (done_grant),
    .clear_valid     (clear_valid),
    .clear_entry     (clear_entry),
    .clear_payload   (clear_payload),
    .write_valid     (clear_write_valid),
    .write_set       (clear_write_set),
    .write_way       (clear_write_way),
    .write_entry     (clear_write_entry),
    .write_tracker   (clear_write_tracker),
    .write_evict     (clear_write_evict),
    .write_kept      (clear_write_kept),
    .write_count     (clear_write_count),
    .write_check     (clear_write_check),
    .write_set_next  (clear_write_set_next),
    .write_taken     (write_clear),
    .commit_active   (commit_active),
    .commit_region   (commit_region),
    .region_busy     (region_busy),
    .timeout_event   (timeout_event),
    .timeout_entry   (timeout_entry),
    .timeout_evict   (timeout_evict),
    .timeout_hosts   (timeout_hosts)
  );

  // COMPLETION FIFO
  bir_bank_cpl_fifo u_cpl_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (cpl_push_q),
    .push_port  (cpl_port_q),
    .push_data  (cpl_data_q),
    .pop        (cplq_pop),
    .head_valid (cplq_valid),
    .head_port  (cplq_port),
    .head_data  (cplq_data),
    .count      (cplq_count)
  );

endmodule
