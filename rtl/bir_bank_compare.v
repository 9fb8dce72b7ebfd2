// Decision stage of a sharer-table bank: forwarding, tag compare, way choice and the outcome of one request.
module bir_bank_compare (
  // request in S5
  input  wire         valid,
  input  wire         is_new,
  input  wire         bad,
  input  wire         evict_failed,
  input  wire [53:0]  request,           // without the transaction tag
  input  wire         broadcast,

  // ways as read and corrected in S4
  input  wire [227:0] way_entry,         // 57 bits per way
  input  wire [3:0]   way_corrected,
  input  wire [3:0]   way_fatal,

  // table writes that may issue in this cycle
  input  wire         now_update,
  input  wire         now_update_same_set,   // prepared a cycle ahead
  input  wire [1:0]   now_update_way,
  input  wire [56:0]  now_update_entry,
  input  wire [4:0]   now_update_count,
  input  wire         now_clear,
  input  wire         now_clear_same_set,
  input  wire [1:0]   now_clear_way,
  input  wire [56:0]  now_clear_entry,
  input  wire [4:0]   now_clear_count,

  // replay buffer and trackers
  input  wire [3:0]   line_match,
  input  wire [7:0]   tracker_available,
  input  wire [15:0]  generation,

  // outcome
  output reg          update_valid,
  output reg  [1:0]   update_way,
  output reg  [56:0]  update_entry,
  output reg  [4:0]   update_count,
  output reg          alloc_valid,
  output reg  [2:0]   alloc_entry,
  output wire [1:0]   alloc_gen,
  output reg  [1:0]   alloc_kind,
  output reg  [15:0]  alloc_targets,
  output reg          alloc_group,
  output reg  [45:0]  alloc_address,
  output reg  [1:0]   alloc_way,
  output wire         alloc_owned,
  output reg          complete_valid,
  output reg  [3:0]   complete_status,
  output reg          replay_valid,
  output reg  [1:0]   replay_wait,
  output reg          fix_valid,
  output reg          fix_fatal,
  output reg  [1:0]   fix_way
);

  localparam [3:0] OP_READ  = 4'd1;
  localparam [3:0] OP_WRITE = 4'd2;
  localparam [3:0] OP_EVICT = 4'd3;

  localparam [3:0] STATUS_DONE        = 4'd0;
  localparam [3:0] STATUS_NOT_TRACKED = 4'd1;
  localparam [3:0] STATUS_ERROR       = 4'd3;

  localparam [1:0] WAIT_NONE    = 2'd0;
  localparam [1:0] WAIT_SET     = 2'd1;
  localparam [1:0] WAIT_ANY     = 2'd2;
  localparam [1:0] WAIT_TRACKER = 2'd3;

  localparam [1:0] KIND_WRITE = 2'd0;
  localparam [1:0] KIND_READ  = 2'd1;
  localparam [1:0] KIND_EVICT = 2'd2;

  // REQUEST FIELDS
  wire [45:0] address = request[45:0];
  wire [3:0]  opcode = request[49:46];
  wire [3:0]  requester = request[53:50];
  wire [7:0]  set = address[9:2];
  wire [37:0] tag = {address[45:10], address[1:0]};
  wire [15:0] requester_bit = 16'd1 << requester;
  wire        illegal = opcode != OP_READ && opcode != OP_WRITE && opcode != OP_EVICT;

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

  // FORWARDING
  // The update or clear-busy write issued in this cycle replaces the way it targets; S4 already merged the
  // write before. Set matches and sharer counts of both writes come from registers.
  wire        update_hit = now_update_entry[54] & (now_update_entry[37:0] == tag);
  wire        clear_hit = now_clear_entry[54] & (now_clear_entry[37:0] == tag);

  // Only state and sharers are merged per way. A hit carries the request's own tag, and the victim's tag
  // is chosen once, below.
  wire [56:0] stored [0:3];
  wire [18:0] entry [0:3];               // state and sharers
  wire [3:0]  update_way_hit;
  wire [3:0]  clear_way_hit;
  wire [4:0]  count [0:3];
  wire [4:0]  stored_count [0:3];
  wire [3:0]  hit;
  wire [3:0]  error;

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_merge
      wire        stored_hit = stored[way][54] & (stored[way][37:0] == tag);
      wire        from_update = now_update & now_update_same_set & (now_update_way == way);
      wire        from_clear = now_clear & now_clear_same_set & (now_clear_way == way);
      assign stored[way] = way_entry[way * 57 +: 57];
      assign update_way_hit[way] = from_update;
      assign clear_way_hit[way] = from_clear;
      assign stored_count[way] = ones(stored[way][53:38]);
      assign entry[way] = from_update ? now_update_entry[56:38] : (from_clear ? now_clear_entry[56:38] : stored[way][56:38]);
      assign count[way] = from_update ? now_update_count : (from_clear ? now_clear_count : stored_count[way]);
      assign hit[way] = from_update ? update_hit : (from_clear ? clear_hit : stored_hit);
      assign error[way] = ~from_update & ~from_clear & (way_corrected[way] | way_fatal[way]);
    end
  endgenerate

  // WAY STATE
  wire [3:0] way_valid;
  wire [3:0] way_busy;
  wire [3:0] way_poisoned;
  wire [3:0] way_empty;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_state
      assign way_valid[way] = entry[way][16];
      assign way_busy[way] = entry[way][17];
      assign way_poisoned[way] = ~entry[way][16] & entry[way][17];
      assign way_empty[way] = ~entry[way][16] & ~entry[way][17];
    end
  endgenerate

  wire poisoned_set = way_poisoned != 4'd0;
  wire group = broadcast | poisoned_set;

  // HIT LINE
  // At most one way holds the line, so the hit entry is an OR of the ways.
  wire        hit_any = hit != 4'd0;
  wire [18:0] hit_meta = ({19{hit[0]}} & entry[0]) | ({19{hit[1]}} & entry[1]) | ({19{hit[2]}} & entry[2]) | ({19{hit[3]}} & entry[3]);
  wire [56:0] hit_entry = {hit_meta, tag};
  wire [1:0]  hit_way = {hit[3] | hit[2], hit[3] | hit[1]};
  wire [15:0] hit_sharers = hit_entry[53:38];
  wire        hit_busy = hit_entry[55];
  wire        hit_owned = hit_entry[56];
  wire [15:0] others = hit_sharers & ~requester_bit;
  wire        hit_has_requester = (hit_sharers & requester_bit) != 16'd0;
  wire [4:0]  hit_count = ({5{hit[0]}} & count[0]) | ({5{hit[1]}} & count[1]) | ({5{hit[2]}} & count[2]) | ({5{hit[3]}} & count[3]);

  // FREE WAY
  reg [1:0] empty_way;

  always @* begin
    empty_way = 2'd0;
    if (way_empty[3])
      empty_way = 2'd3;
    if (way_empty[2])
      empty_way = 2'd2;
    if (way_empty[1])
      empty_way = 2'd1;
    if (way_empty[0])
      empty_way = 2'd0;
  end

  wire empty_any = way_empty != 4'd0;

  // VICTIM
  // Fewest sharers among ways that are valid and not busy, the lowest way on a tie.
  wire [3:0] eligible = way_valid & ~way_busy;
  wire [3:0] victim;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_victim
      wire [3:0] beats;
      genvar other;
      for (other = 0; other < 4; other = other + 1) begin : g_beats
        if (other < way) begin : g_lower
          assign beats[other] = ~eligible[other] | (count[way] < count[other]);
        end else if (other > way) begin : g_upper
          assign beats[other] = ~eligible[other] | (count[way] <= count[other]);
        end else begin : g_self
          assign beats[other] = 1'b1;
        end
      end
      assign victim[way] = eligible[way] & (beats == 4'b1111);
    end
  endgenerate

  wire        victim_any = eligible != 4'd0;
  wire [4:0]  victim_count = ({5{victim[0]}} & count[0]) | ({5{victim[1]}} & count[1]) | ({5{victim[2]}} & count[2]) | ({5{victim[3]}} & count[3]);
  wire [18:0] victim_meta = ({19{victim[0]}} & entry[0]) | ({19{victim[1]}} & entry[1]) | ({19{victim[2]}} & entry[2]) | ({19{victim[3]}} & entry[3]);
  wire [3:0]  victim_update = victim & update_way_hit;
  wire [3:0]  victim_clear = victim & clear_way_hit;
  wire [3:0]  victim_stored = victim & ~update_way_hit & ~clear_way_hit;
  wire [37:0] victim_tag = ({38{victim_update != 4'd0}} & now_update_entry[37:0]) | ({38{victim_clear != 4'd0}} & now_clear_entry[37:0])
                         | ({38{victim_stored[0]}} & stored[0][37:0]) | ({38{victim_stored[1]}} & stored[1][37:0])
                         | ({38{victim_stored[2]}} & stored[2][37:0]) | ({38{victim_stored[3]}} & stored[3][37:0]);
  wire [56:0] victim_entry = {victim_meta, victim_tag};
  wire [1:0]  victim_way = {victim[3] | victim[2], victim[3] | victim[1]};
  wire [15:0] victim_sharers = victim_entry[53:38];
  wire [45:0] victim_address = {victim_entry[37:2], set, victim_entry[1:0]};
  wire        need_evict = ~empty_any & (victim_sharers != 16'd0);
  wire [1:0]  fill_way = empty_any ? empty_way : victim_way;

  assign alloc_owned = victim_entry[56];

  // CORRECTION
  wire        error_any = error != 4'd0;
  wire [3:0]  error_first = error & ~{error[2:0], 1'b0} & ~{error[1:0], 2'b0} & ~{error[0], 3'b0};
  wire [1:0]  error_way = {error_first[3] | error_first[2], error_first[3] | error_first[1]};
  wire        error_fatal = (error_first & way_fatal) != 4'd0;
  wire [56:0] error_entry = ({57{error_first[0]}} & stored[0]) | ({57{error_first[1]}} & stored[1]) | ({57{error_first[2]}} & stored[2]) | ({57{error_first[3]}} & stored[3]);
  wire [4:0]  error_count = ({5{error_first[0]}} & stored_count[0]) | ({5{error_first[1]}} & stored_count[1]) | ({5{error_first[2]}} & stored_count[2]) | ({5{error_first[3]}} & stored_count[3]);

  // FREE TRACKER
  reg [2:0] tracker_entry;
  integer   index;

  always @* begin
    tracker_entry = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (tracker_available[index])
        tracker_entry = index[2:0];
    end
  end

  wire tracker_any = tracker_available != 8'd0;

  assign alloc_gen = generation[tracker_entry * 2 +: 2] + 2'd1;

  // OUTCOME
  always @* begin
    update_valid = 1'b0;
    update_way = hit_way;
    update_entry = hit_entry;
    update_count = hit_count;
    alloc_valid = 1'b0;
    alloc_entry = tracker_entry;
    alloc_kind = KIND_WRITE;
    alloc_targets = others;
    alloc_group = 1'b0;
    alloc_address = address;
    alloc_way = hit_way;
    complete_valid = 1'b0;
    complete_status = STATUS_DONE;
    replay_valid = 1'b0;
    replay_wait = WAIT_NONE;
    fix_valid = 1'b0;
    fix_fatal = error_fatal;
    fix_way = error_way;

    if (valid) begin
      if (bad || illegal) begin
        complete_valid = 1'b1;
        complete_status = STATUS_ERROR;
      end else if (error_any) begin
        // Repair the first bad way and look up again.
        fix_valid = 1'b1;
        update_valid = 1'b1;
        update_way = error_way;
        update_entry = error_fatal ? {3'b010, 54'd0} : error_entry;
        update_count = error_fatal ? 5'd0 : error_count;
        replay_valid = 1'b1;
      end else if (is_new && line_match != 4'd0) begin
        replay_valid = 1'b1;
      end else if (hit_any && hit_busy) begin
        replay_valid = 1'b1;
        replay_wait = WAIT_SET;
      end else if (opcode == OP_EVICT) begin
        complete_valid = 1'b1;
        if (hit_any && hit_has_requester) begin
          update_valid = 1'b1;
          update_entry = (others == 16'd0) ? 57'd0 : {hit_entry[56:54], others, tag};
          update_count = hit_count - 5'd1;
        end
      end else if (hit_any) begin
        if (opcode == OP_READ && (!hit_owned || others == 16'd0)) begin
          update_valid = 1'b1;
          update_entry = {hit_entry[56:54], hit_sharers | requester_bit, tag};
          update_count = hit_count + {4'd0, ~hit_has_requester};
          complete_valid = 1'b1;
        end else if (opcode == OP_WRITE && others == 16'd0 && !group) begin
          update_valid = 1'b1;
          update_entry = {3'b101, requester_bit, tag};
          update_count = 5'd1;
          complete_valid = 1'b1;
        end else if (tracker_any) begin
          update_valid = 1'b1;
          update_entry = {hit_owned, 2'b11, hit_sharers, tag};
          alloc_valid = 1'b1;
          alloc_kind = (opcode == OP_READ) ? KIND_READ : KIND_WRITE;
          alloc_group = (opcode == OP_WRITE) & group;
        end else begin
          replay_valid = 1'b1;
          replay_wait = WAIT_ANY;
        end
      end else if (!empty_any && !victim_any && (way_valid & way_busy) == 4'd0) begin
        // Every way is poisoned, so no wakeup will come; waiting here would
        // fill the replay buffer and stop the bank.
        complete_valid = 1'b1;
        complete_status = STATUS_NOT_TRACKED;
      end else if (!empty_any && !victim_any) begin
        replay_valid = 1'b1;
        replay_wait = WAIT_SET;
      end else if (need_evict) begin
        if (evict_failed) begin
          complete_valid = 1'b1;
          complete_status = STATUS_NOT_TRACKED;
        end else if (tracker_any) begin
          update_valid = 1'b1;
          update_way = victim_way;
          update_entry = {victim_entry[56:54] | 3'b011, victim_entry[53:0]};
          update_count = victim_count;
          alloc_valid = 1'b1;
          alloc_kind = KIND_EVICT;
          alloc_targets = victim_sharers;
          alloc_address = victim_address;
          alloc_way = victim_way;
          replay_valid = 1'b1;
          replay_wait = WAIT_TRACKER;
        end else begin
          replay_valid = 1'b1;
          replay_wait = WAIT_ANY;
        end
      end else if (opcode == OP_WRITE && group) begin
        if (tracker_any) begin
          update_valid = 1'b1;
          update_way = fill_way;
          update_entry = {3'b111, requester_bit, tag};
          update_count = 5'd1;
          alloc_valid = 1'b1;
          alloc_kind = KIND_WRITE;
          alloc_targets = 16'd0;
          alloc_group = 1'b1;
          alloc_way = fill_way;
        end else begin
          replay_valid = 1'b1;
          replay_wait = WAIT_ANY;
        end
      end else begin
        update_valid = 1'b1;
        update_way = fill_way;
        update_entry = {(opcode == OP_WRITE), 2'b01, requester_bit, tag};
        update_count = 5'd1;
        complete_valid = 1'b1;
      end
    end
  end

endmodule
