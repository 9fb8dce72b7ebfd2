// Invalidation trackers of a sharer-table bank, with launch order, acknowledgments, timeouts and completion.
module bir_bank_trackers #(
  parameter [2:0] BANK_ID = 3'd0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         tick,
  input  wire [15:0]  launch_limit,

  // allocation
  input  wire         alloc_valid,
  input  wire [2:0]   alloc_entry,
  input  wire [1:0]   alloc_gen,
  input  wire [15:0]  alloc_targets,
  input  wire         alloc_group,
  input  wire [1:0]   alloc_kind,
  input  wire [45:0]  alloc_address,
  input  wire [3:0]   alloc_requester,
  input  wire [9:0]   alloc_tag,
  input  wire [1:0]   alloc_way,
  input  wire         alloc_owned,         // eviction victim was owned
  output wire [7:0]   free,
  output wire [15:0]  generation,          // two bits per tracker

  // oldest tracker that waits to launch in the next cycle
  output wire         wait_valid,
  output reg  [2:0]   wait_entry,
  output wire [1:0]   wait_gen,
  output wire [15:0]  wait_targets,
  output wire         wait_group,
  output wire         wait_timeout,
  output wire [1:0]   wait_kind,
  output wire [45:0]  wait_address,
  output wire [3:0]   wait_requester,
  output wire [9:0]   wait_tag,

  // egress handshake
  input  wire         offer_valid,
  input  wire [2:0]   offer_entry,
  input  wire         offer_timeout,
  input  wire         cand_grant,
  input  wire         launch_valid,
  input  wire [2:0]   launch_entry,
  input  wire         launch_done,
  input  wire [15:0]  launch_targets,
  input  wire [15:0]  launch_timeout,

  // acknowledgments
  input  wire [15:0]  ack_valid,
  input  wire [127:0] ack_data,
  input  wire [15:0]  ack_flush,
  output reg  [15:0]  ack_stray,

  // completion
  output reg          done_valid,
  output reg  [2:0]   done_entry,
  output reg          done_timeout,
  output reg  [15:0]  done_unacked,
  input  wire         done_grant,
  input  wire         clear_valid,
  input  wire [2:0]   clear_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  clear_payload,       // bits 63:62 are zero by format
  /* verilator lint_on UNUSEDSIGNAL */

  // clear-busy writes waiting for the table
  output wire         write_valid,
  output wire [7:0]   write_set,
  output wire [1:0]   write_way,
  output wire [56:0]  write_entry,
  output wire [2:0]   write_tracker,
  output wire         write_evict,
  output wire         write_kept,          // eviction timed out, victim stays
  output wire [4:0]   write_count,         // sharers in the entry
  output wire [6:0]   write_check,         // check bits of the entry
  output wire [7:0]   write_set_next,      // set of the head in the next cycle
  input  wire         write_taken,

  // ownership change and logs
  input  wire         commit_active,
  input  wire [7:0]   commit_region,
  output reg          region_busy,
  output reg          timeout_event,
  output reg  [2:0]   timeout_entry,
  output reg          timeout_evict,
  output reg  [15:0]  timeout_hosts
);

  localparam [2:0] FREE       = 3'd0;
  localparam [2:0] WAIT       = 3'd1;   // waiting to launch
  localparam [2:0] EGRESS     = 3'd2;   // granted, launch result pending
  localparam [2:0] ACTIVE     = 3'd3;   // launched, acknowledgments pending
  localparam [2:0] READY      = 3'd4;   // ready to complete
  localparam [2:0] COMPLETING = 3'd5;   // completion taken, clear-busy return pending
  localparam [2:0] WITHHELD   = 3'd6;   // timed out, late acknowledgments pending

  localparam [1:0] KIND_WRITE = 2'd0;
  localparam [1:0] KIND_READ  = 2'd1;
  localparam [1:0] KIND_EVICT = 2'd2;

  // TRACKER STATE
  reg [2:0]  state_q [0:7];
  reg [7:0]  launched_q;
  reg [7:0]  timed_q;
  reg [7:0]  pass_q;                     // granted as a timed-out pass without snoops
  reg [15:0] pending_q [0:7];
  reg [15:0] deadline_q [0:7];
  reg [1:0]  gen_q [0:7];
  reg [1:0]  kind_q [0:7];
  reg [7:0]  group_q;
  reg [7:0]  owned_q;
  reg [1:0]  way_q [0:7];
  reg [45:0] address_q [0:7];
  reg [3:0]  requester_q [0:7];
  reg [9:0]  tag_q [0:7];
  reg [27:0] age_q;                      // pair (i, j), i < j: i is older

  reg        offer_valid_q;              // offer of the previous cycle
  reg [2:0]  offer_entry_q;
  reg        offer_timeout_q;
  reg        offered_q;                  // done offer of the previous cycle, held while it is taken
  reg        offered_timed_q;
  reg [1:0]  offered_way_q;
  reg        offered_owned_q;

  // AGE PAIRS
  function integer pair;
    input integer older;
    input integer younger;
    begin
      pair = older * 7 - (older * (older - 1)) / 2 + younger - older - 1;
    end
  endfunction

  genvar row;
  genvar column;

  // ACKNOWLEDGMENTS
  // An acknowledgment counts only against a launched tracker of the same generation that still awaits that
  // host. The generation is looked up once per port, then matched against every tracker.
  wire [15:0]  ack_mine;
  wire [127:0] ack_hit;                  // ack_hit[e*16+p]
  wire [7:0]   awaiting;
  wire [15:0]  pending_after [0:7];
  wire [15:0]  ack_taken [0:7];

  genvar port;
  genvar entry;
  generate
    for (port = 0; port < 16; port = port + 1) begin : g_ack_port
      wire [2:0] ack_entry = ack_data[port * 8 + 2 -: 3];
      wire [1:0] ack_gen = ack_data[port * 8 + 7 -: 2];
      assign ack_mine[port] = ack_valid[port] & (ack_data[port * 8 + 5 -: 3] == BANK_ID) & (gen_q[ack_entry] == ack_gen);
    end
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_ack_entry
      assign awaiting[entry] = launched_q[entry] & (state_q[entry] == ACTIVE || state_q[entry] == READY || state_q[entry] == COMPLETING || state_q[entry] == WITHHELD);
      for (port = 0; port < 16; port = port + 1) begin : g_ack_bit
        assign ack_hit[entry * 16 + port] = ack_mine[port] & (ack_data[port * 8 + 2 -: 3] == entry) & awaiting[entry] & pending_q[entry][port];
      end
      assign pending_after[entry] = pending_q[entry] & ~ack_hit[entry * 16 +: 16] & ~ack_flush;
    end
    for (port = 0; port < 16; port = port + 1) begin : g_ack_taken
      for (entry = 0; entry < 8; entry = entry + 1) begin : g_bit
        assign ack_taken[entry][port] = ack_hit[entry * 16 + port];
      end
    end
  endgenerate

  wire [15:0] ack_addressed;

  generate
    for (port = 0; port < 16; port = port + 1) begin : g_ack_addressed
      assign ack_addressed[port] = ack_valid[port] & (ack_data[port * 8 + 5 -: 3] == BANK_ID);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      ack_stray <= 16'd0;
    else
      ack_stray <= ack_addressed & ~(ack_taken[0] | ack_taken[1] | ack_taken[2] | ack_taken[3] | ack_taken[4] | ack_taken[5] | ack_taken[6] | ack_taken[7]);
  end

  // TIMEOUT DEADLINES
  // One tick count serves all trackers: a tracker keeps the count at which it times out, which is the count
  // after the tick of its load plus its limit (a limit of zero counts as one).
  reg  [15:0] ticks_q;
  wire [15:0] ticks_next = ticks_q + {15'd0, tick};
  wire [15:0] ticks_plus = ticks_q + 16'd1;
  wire [15:0] alloc_deadline = ticks_next + launch_limit + {15'd0, launch_limit == 16'd0};
  wire [15:0] launch_deadline = ticks_next + launch_timeout + {15'd0, launch_timeout == 16'd0};
  wire [7:0]  expire;

  always @(posedge clk) begin
    if (rst)
      ticks_q <= 16'd0;
    else
      ticks_q <= ticks_next;
  end

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_expire
      assign expire[entry] = tick & (deadline_q[entry] == ticks_plus);
    end
  endgenerate

  // LAUNCH ORDER
  // The oldest waiting tracker is chosen from the next state, so that the bank can register the candidate.
  wire [7:0] waiting;
  wire [7:0] waiting_next;
  wire [7:0] grant_hit;
  wire [7:0] launch_hit;
  wire [7:0] alloc_hit;
  wire [7:0] oldest_next;
  reg  [27:0] age_next;
  wire [63:0] older_next;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_wait
      assign waiting[entry] = state_q[entry] == WAIT;
      assign grant_hit[entry] = cand_grant & offer_valid_q & (offer_entry_q == entry) & waiting[entry];
      assign launch_hit[entry] = launch_valid & (launch_entry == entry) & (state_q[entry] == EGRESS);
      assign alloc_hit[entry] = (state_q[entry] == FREE) & alloc_valid & (alloc_entry == entry);
      assign waiting_next[entry] = (waiting[entry] & ~grant_hit[entry]) | (launch_hit[entry] & ~launch_done) | alloc_hit[entry];
    end
    for (row = 0; row < 8; row = row + 1) begin : g_row_next
      for (column = 0; column < 8; column = column + 1) begin : g_column_next
        if (row < column) begin : g_upper
          assign older_next[row * 8 + column] = age_next[pair(row, column)];
        end else if (row > column) begin : g_lower
          assign older_next[row * 8 + column] = ~age_next[pair(column, row)];
        end else begin : g_self
          assign older_next[row * 8 + column] = 1'b0;
        end
      end
    end
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_oldest
      wire [7:0] beaten;
      for (column = 0; column < 8; column = column + 1) begin : g_beaten
        assign beaten[column] = waiting_next[column] & older_next[column * 8 + entry];
      end
      assign oldest_next[entry] = waiting_next[entry] & (beaten == 8'd0);
    end
  endgenerate

  always @* begin
    wait_entry = {oldest_next[7] | oldest_next[6] | oldest_next[5] | oldest_next[4], oldest_next[7] | oldest_next[6] | oldest_next[3] | oldest_next[2], oldest_next[7] | oldest_next[5] | oldest_next[3] | oldest_next[1]};
  end

  // One-hot selects of the fields that the chosen tracker will hold. A tracker that has not launched
  // awaits no acknowledgment, so only a flush changes its targets.
  reg [1:0]  select_gen;
  reg [15:0] select_targets;
  reg        select_group;
  reg        select_timeout;
  reg [1:0]  select_kind;
  reg [45:0] select_address;
  reg [3:0]  select_requester;
  reg [9:0]  select_tag;
  reg [1:0]  kept_gen;
  reg [15:0] kept_targets;
  reg        kept_group;
  reg        kept_timeout;
  reg [1:0]  kept_kind;
  reg [45:0] kept_address;
  reg [3:0]  kept_requester;
  reg [9:0]  kept_tag;
  integer    pick;

  always @* begin
    kept_gen = 2'd0;
    kept_targets = 16'd0;
    kept_group = 1'b0;
    kept_timeout = 1'b0;
    kept_kind = 2'd0;
    kept_address = 46'd0;
    kept_requester = 4'd0;
    kept_tag = 10'd0;
    for (pick = 0; pick < 8; pick = pick + 1) begin
      kept_gen = kept_gen | ({2{oldest_next[pick]}} & gen_q[pick]);
      kept_targets = kept_targets | ({16{oldest_next[pick]}} & pending_q[pick]);
      kept_group = kept_group | (oldest_next[pick] & group_q[pick]);
      kept_timeout = kept_timeout | (oldest_next[pick] & (timed_q[pick] | expire[pick]));
      kept_kind = kept_kind | ({2{oldest_next[pick]}} & kind_q[pick]);
      kept_address = kept_address | ({46{oldest_next[pick]}} & address_q[pick]);
      kept_requester = kept_requester | ({4{oldest_next[pick]}} & requester_q[pick]);
      kept_tag = kept_tag | ({10{oldest_next[pick]}} & tag_q[pick]);
    end
  end

  // A tracker allocated in this cycle takes its fields from the allocation instead.
  wire chosen_new = (oldest_next & alloc_hit) != 8'd0;

  always @* begin
    select_gen = chosen_new ? alloc_gen : kept_gen;
    select_targets = chosen_new ? alloc_targets : (kept_targets & ~ack_flush);
    select_group = chosen_new ? alloc_group : kept_group;
    select_timeout = ~chosen_new & kept_timeout;
    select_kind = chosen_new ? alloc_kind : kept_kind;
    select_address = chosen_new ? alloc_address : kept_address;
    select_requester = chosen_new ? alloc_requester : kept_requester;
    select_tag = chosen_new ? alloc_tag : kept_tag;
  end

  assign wait_valid = waiting_next != 8'd0;
  assign wait_gen = select_gen;
  assign wait_targets = select_targets;
  assign wait_group = select_group;
  assign wait_timeout = select_timeout;
  assign wait_kind = select_kind;
  assign wait_address = select_address;
  assign wait_requester = select_requester;
  assign wait_tag = select_tag;

  always @(posedge clk) begin
    if (rst) begin
      offer_valid_q <= 1'b0;
      offer_entry_q <= 3'd0;
      offer_timeout_q <= 1'b0;
    end else begin
      offer_valid_q <= offer_valid;
      offer_entry_q <= offer_entry;
      offer_timeout_q <= offer_timeout;
    end
  end

  // Each offer that is not taken, and each bounced launch, goes to the back of the order, so that a
  // tracker blocked on one slow host does not hold the others.
  wire       rotate = offer_valid_q & ~cand_grant;
  wire       bounce = (launch_hit != 8'd0) & ~launch_done;
  integer    first;
  integer    second;

  always @* begin
    age_next = age_q;
    for (first = 0; first < 8; first = first + 1) begin
      for (second = first + 1; second < 8; second = second + 1) begin
        if (rotate && offer_entry_q == first[2:0])
          age_next[pair(first, second)] = 1'b0;
        if (rotate && offer_entry_q == second[2:0])
          age_next[pair(first, second)] = 1'b1;
        if (bounce && launch_entry == first[2:0])
          age_next[pair(first, second)] = 1'b0;
        if (bounce && launch_entry == second[2:0])
          age_next[pair(first, second)] = 1'b1;
        if (alloc_valid && alloc_entry == first[2:0])
          age_next[pair(first, second)] = 1'b0;
        if (alloc_valid && alloc_entry == second[2:0])
          age_next[pair(first, second)] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      age_q <= 28'd0;
    else
      age_q <= age_next;
  end

  // COMPLETION OFFER
  wire [7:0] ready;
  wire [7:0] taken;
  wire [7:0] completing;
  reg  [2:0] ready_entry;
  reg  [3:0] completing_count;
  reg  [1:0] buffer_count;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_ready
      assign taken[entry] = done_grant & offered_q & (timeout_entry == entry);
      assign ready[entry] = (state_q[entry] == READY) & ~taken[entry];
      assign completing[entry] = state_q[entry] == COMPLETING;
    end
  endgenerate

  integer index;

  always @* begin
    ready_entry = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (ready[index])
        ready_entry = index[2:0];
    end
    completing_count = 4'd0;
    for (index = 0; index < 8; index = index + 1)
      completing_count = completing_count + {3'd0, completing[index]};
  end

  // The clear-busy return of an offer lands two cycles after it, so the buffer must hold every return in flight.
  wire room = ({2'd0, buffer_count} + completing_count + {3'd0, done_grant}) < 4'd2;

  always @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_entry <= 3'd0;
      done_timeout <= 1'b0;
      done_unacked <= 16'd0;
    end else begin
      done_valid <= room & (ready != 8'd0);
      done_entry <= ready_entry;
      done_timeout <= timed_q[ready_entry];
      done_unacked <= pending_q[ready_entry];
    end
  end

  // OFFER RECORD AND TIMEOUT LOG
  // The record of the last offer doubles as the timeout log. It holds still in the cycle of the grant, so that
  // the log pulse and the clear-busy return of the next cycle both find it.
  always @(posedge clk) begin
    if (rst) begin
      offered_q <= 1'b0;
      offered_timed_q <= 1'b0;
      offered_way_q <= 2'd0;
      offered_owned_q <= 1'b0;
      timeout_event <= 1'b0;
      timeout_entry <= 3'd0;
      timeout_evict <= 1'b0;
      timeout_hosts <= 16'd0;
    end else begin
      timeout_event <= done_grant & offered_q & offered_timed_q;
      if (!done_grant) begin
        offered_q <= done_valid;
        offered_timed_q <= done_timeout;
        offered_way_q <= way_q[done_entry];
        offered_owned_q <= owned_q[done_entry];
        timeout_entry <= done_entry;
        timeout_evict <= kind_q[done_entry] == KIND_EVICT;
        timeout_hosts <= done_unacked;
      end
    end
  end

  // CLEAR-BUSY ENTRY
  wire [45:0] clear_address = clear_payload[45:0];
  wire [3:0]  clear_requester = clear_payload[49:46];
  wire [1:0]  clear_kind = clear_payload[61:60];
  wire [15:0] clear_unacked = timeout_hosts;
  wire [15:0] clear_requester_bit = 16'd1 << clear_requester;
  wire [37:0] clear_tag = {clear_address[45:10], clear_address[1:0]};
  reg  [56:0] clear_built;

  always @* begin
    case (clear_kind)
      KIND_WRITE: clear_built = {3'b101, clear_requester_bit | clear_unacked, clear_tag};
      KIND_READ:  clear_built = {3'b001, clear_requester_bit | clear_unacked, clear_tag};
      default:    clear_built = (clear_unacked == 16'd0) ? 57'd0 : {offered_owned_q, 2'b01, clear_unacked, clear_tag};
    endcase
  end

  function [4:0] ones;
    input [15:0] value;
    reg [1:0] pairs [0:7];
    reg [2:0] quads [0:3];
    reg [3:0] octets [0:1];
    integer position;
    begin
      for (position = 0; position < 8; position = position + 1)
        pairs[position] = {1'b0, value[2 * position]} + {1'b0, value[2 * position + 1]};
      for (position = 0; position < 4; position = position + 1)
        quads[position] = {1'b0, pairs[2 * position]} + {1'b0, pairs[2 * position + 1]};
      for (position = 0; position < 2; position = position + 1)
        octets[position] = {1'b0, quads[2 * position]} + {1'b0, quads[2 * position + 1]};
      ones = {1'b0, octets[0]} + {1'b0, octets[1]};
    end
  endfunction

  // CLEAR-BUSY BUFFER
  // Two entries, head in the first register. Check bits and sharer count ride along, so that neither is
  // built on the way to the table or the compare stage.
  wire [6:0] clear_check;

  bir_ecc_encode u_encode (
    .data  (clear_built),
    .check (clear_check)
  );

  reg [1:0]  buffer_valid_q;
  reg [83:0] buffer_q [0:1];
  wire [83:0] buffer_in = {clear_check, ones(clear_built[53:38]), clear_kind == KIND_EVICT && clear_unacked != 16'd0, clear_kind == KIND_EVICT, clear_entry, clear_address[9:2], offered_way_q, clear_built};
  wire [1:0]  buffer_kept = write_taken ? {1'b0, buffer_valid_q[1]} : buffer_valid_q;

  always @(posedge clk) begin
    if (rst)
      buffer_valid_q <= 2'd0;
    else if (clear_valid)
      buffer_valid_q <= {buffer_kept[0], 1'b1};
    else
      buffer_valid_q <= buffer_kept;
  end

  always @(posedge clk) begin
    if (write_taken || !buffer_valid_q[0])
      buffer_q[0] <= buffer_valid_q[1] ? buffer_q[1] : buffer_in;
    if (clear_valid && buffer_kept[0])
      buffer_q[1] <= buffer_in;
  end

  always @* begin
    buffer_count = {1'b0, buffer_valid_q[0]} + {1'b0, buffer_valid_q[1]};
  end

  assign write_valid = buffer_valid_q[0];
  assign write_entry = buffer_q[0][56:0];
  assign write_way = buffer_q[0][58:57];
  assign write_set = buffer_q[0][66:59];
  assign write_tracker = buffer_q[0][69:67];
  assign write_evict = buffer_q[0][70];
  assign write_kept = buffer_q[0][71];
  assign write_count = buffer_q[0][76:72];
  assign write_check = buffer_q[0][83:77];
  assign write_set_next = (write_taken || !buffer_valid_q[0]) ? (buffer_valid_q[1] ? buffer_q[1][66:59] : clear_address[9:2]) : buffer_q[0][66:59];

  // TRACKER UPDATE
  integer e;

  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (rst) begin
        state_q[e] <= FREE;
        launched_q[e] <= 1'b0;
        timed_q[e] <= 1'b0;
        pass_q[e] <= 1'b0;
        pending_q[e] <= 16'd0;
        gen_q[e] <= 2'd0;
      end else begin
        pending_q[e] <= pending_after[e];
        case (state_q[e])
          FREE: begin
            if (alloc_valid && alloc_entry == e[2:0]) begin
              state_q[e] <= WAIT;
              launched_q[e] <= 1'b0;
              timed_q[e] <= 1'b0;
              pending_q[e] <= alloc_targets;
              gen_q[e] <= alloc_gen;
            end
          end
          WAIT: begin
            if (grant_hit[e]) begin
              state_q[e] <= EGRESS;
              pass_q[e] <= offer_timeout_q;
            end
            if (expire[e])
              timed_q[e] <= 1'b1;
          end
          EGRESS: begin
            if (expire[e])
              timed_q[e] <= 1'b1;
            if (launch_hit[e]) begin
              if (!launch_done) begin
                state_q[e] <= WAIT;
              end else if (pass_q[e]) begin
                state_q[e] <= READY;
              end else begin
                launched_q[e] <= 1'b1;
                timed_q[e] <= 1'b0;
                pending_q[e] <= launch_targets;
                state_q[e] <= (launch_targets == 16'd0) ? READY : ACTIVE;
              end
            end
          end
          ACTIVE: begin
            if (pending_after[e] == 16'd0) begin
              state_q[e] <= READY;
            end else if (expire[e]) begin
              timed_q[e] <= 1'b1;
              state_q[e] <= READY;
            end
          end
          READY: begin
            if (taken[e])
              state_q[e] <= COMPLETING;
          end
          COMPLETING: begin
            if (clear_valid && clear_entry == e[2:0])
              state_q[e] <= (launched_q[e] && pending_after[e] != 16'd0) ? WITHHELD : FREE;
          end
          default: begin
            if (pending_after[e] == 16'd0)
              state_q[e] <= FREE;
          end
        endcase
      end
    end
  end

  // Deadlines and payload fields need no reset.
  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (alloc_valid && alloc_entry == e[2:0] && state_q[e] == FREE)
        deadline_q[e] <= alloc_deadline;
      else if (launch_hit[e] && launch_done && !pass_q[e])
        deadline_q[e] <= launch_deadline;
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (alloc_valid && alloc_entry == e[2:0] && state_q[e] == FREE) begin
        kind_q[e] <= alloc_kind;
        group_q[e] <= alloc_group;
        owned_q[e] <= alloc_owned;
        way_q[e] <= alloc_way;
        address_q[e] <= alloc_address;
        requester_q[e] <= alloc_requester;
        tag_q[e] <= alloc_tag;
      end
    end
  end

  // REGION DRAIN
  reg busy_any;

  always @* begin
    busy_any = 1'b0;
    for (index = 0; index < 8; index = index + 1) begin
      if (state_q[index] == ACTIVE && address_q[index][45:38] == commit_region)
        busy_any = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      region_busy <= 1'b0;
    else
      region_busy <= commit_active & busy_any;
  end

  // WRITE IN FLIGHT
  // A tracker stays allocated until its clear-busy write has left the buffer for the table. The replay
  // buffer's wake names the tracker alone, so a new use taken before that write would be woken by it.
  reg [7:0] writing_q;

  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (rst)
        writing_q[e] <= 1'b0;
      else if (clear_valid && clear_entry == e[2:0])
        writing_q[e] <= 1'b1;
      else if (write_taken && write_tracker == e[2:0])
        writing_q[e] <= 1'b0;
    end
  end

  // STATUS TO THE BANK
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_status
      assign free[entry] = (state_q[entry] == FREE) & ~writing_q[entry];
      assign generation[entry * 2 +: 2] = gen_q[entry];
    end
  endgenerate

endmodule
