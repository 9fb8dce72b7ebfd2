// Replay buffer of a sharer-table bank: requests held off until their line, set or tracker frees.
module bir_bank_replay (
  input  wire        clk,
  input  wire        rst,

  // outcome of the request in the decision stage, for its own slot
  input  wire        target_valid,       // a request is in the decision stage
  input  wire        target_new,         // it came from a side FIFO
  input  wire [1:0]  target_slot,        // its own slot, or the free slot for a new request
  input  wire [63:0] target_request,
  input  wire        insert,             // it waits (again) in the buffer
  input  wire [1:0]  insert_wait,        // 0 none, 1 set, 2 any tracker, 3 one tracker
  input  wire [2:0]  insert_tracker,
  input  wire        insert_evict_failed,
  input  wire [3:0]  insert_depend,

  // wake events from the table writes of this cycle
  input  wire        wake_set_valid,
  input  wire [7:0]  wake_set,
  input  wire        wake_tracker_valid,
  input  wire [2:0]  wake_tracker,
  input  wire        wake_failed,
  input  wire        tracker_free,

  // issue to the scheduler
  output wire        pick_valid,
  output reg  [1:0]  pick_slot,
  output wire [63:0] pick_request,
  output wire        pick_evict_failed,
  input  wire        pick_accept,

  // line compare for the decision stage
  input  wire [25:0] compare_address,
  output wire [3:0]  line_match,
  output reg  [1:0]  free_slot,
  output reg  [2:0]  free_count
);

  localparam [1:0] WAIT_SET     = 2'd1;
  localparam [1:0] WAIT_ANY     = 2'd2;
  localparam [1:0] WAIT_TRACKER = 2'd3;

  // SLOTS
  reg [3:0]  valid_q;
  reg [3:0]  flight_q;                   // replayed, not yet back from the decision stage
  reg [3:0]  waiting_q;                  // edge wait not yet woken
  reg [3:0]  any_q;                      // waits for any free tracker
  reg [3:0]  on_tracker_q;               // edge wait is on one tracker, else on the set
  reg [3:0]  failed_q;
  reg [2:0]  tracker_q [0:3];
  reg [3:0]  depend_q [0:3];
  reg [63:0] request_q [0:3];
  reg [5:0]  age_q;                      // pair (i, j), i < j: i is older

  // AGE PAIRS
  function integer pair;
    input integer older;
    input integer younger;
    begin
      pair = older * 3 - (older * (older - 1)) / 2 + younger - older - 1;
    end
  endfunction

  wire [15:0] older;                     // older[i*4+j]: slot i is older than slot j

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      for (column = 0; column < 4; column = column + 1) begin : g_column
        if (row < column) begin : g_upper
          assign older[row * 4 + column] = age_q[pair(row, column)];
        end else if (row > column) begin : g_lower
          assign older[row * 4 + column] = ~age_q[pair(column, row)];
        end else begin : g_self
          assign older[row * 4 + column] = 1'b0;
        end
      end
    end
  endgenerate

  // READY AND PICK
  wire [3:0] ready;
  wire [3:0] oldest;

  generate
    for (row = 0; row < 4; row = row + 1) begin : g_ready
      assign ready[row] = valid_q[row] & ~flight_q[row] & ~waiting_q[row] & (~any_q[row] | tracker_free) & (depend_q[row] == 4'd0);
    end
    for (row = 0; row < 4; row = row + 1) begin : g_oldest
      wire [3:0] beaten;
      for (column = 0; column < 4; column = column + 1) begin : g_beaten
        assign beaten[column] = ready[column] & older[column * 4 + row];
      end
      assign oldest[row] = ready[row] & (beaten == 4'd0);
    end
  endgenerate

  always @* begin
    pick_slot = 2'd0;
    if (oldest[1])
      pick_slot = 2'd1;
    if (oldest[2])
      pick_slot = 2'd2;
    if (oldest[3])
      pick_slot = 2'd3;
  end

  assign pick_valid = oldest != 4'd0;
  assign pick_request = request_q[pick_slot];
  assign pick_evict_failed = failed_q[pick_slot];

  // FREE SLOTS
  always @* begin
    free_slot = 2'd0;
    free_count = 3'd0;
    if (!valid_q[3])
      free_slot = 2'd3;
    if (!valid_q[2])
      free_slot = 2'd2;
    if (!valid_q[1])
      free_slot = 2'd1;
    if (!valid_q[0])
      free_slot = 2'd0;
    free_count = {2'd0, ~valid_q[0]} + {2'd0, ~valid_q[1]} + {2'd0, ~valid_q[2]} + {2'd0, ~valid_q[3]};
  end

  // LINE COMPARE
  // Only address bits 25:0 are compared. A false match costs one extra wait behind an older entry and keeps
  // the order, while lines of one set that also agree on bits 25:10 lie 64 GB apart.
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_match
      assign line_match[row] = valid_q[row] & (request_q[row][25:0] == compare_address[25:0]);
    end
  endgenerate

  // SLOT UPDATE
  // The slot of the request in the decision stage is rewritten whatever the outcome, so that the late
  // decision reaches only data inputs. A replayed request that does not stay frees its slot.
  wire       freed = target_valid & ~target_new & ~insert;
  integer    slot;

  always @(posedge clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (rst) begin
        valid_q[slot] <= 1'b0;
        flight_q[slot] <= 1'b0;
        waiting_q[slot] <= 1'b0;
        any_q[slot] <= 1'b0;
        on_tracker_q[slot] <= 1'b0;
        failed_q[slot] <= 1'b0;
        depend_q[slot] <= 4'd0;
        tracker_q[slot] <= 3'd0;
      end else if (target_valid && target_slot == slot[1:0]) begin
        valid_q[slot] <= insert;
        flight_q[slot] <= 1'b0;
        waiting_q[slot] <= insert_wait == WAIT_SET || insert_wait == WAIT_TRACKER;
        any_q[slot] <= insert_wait == WAIT_ANY;
        on_tracker_q[slot] <= insert_wait == WAIT_TRACKER;
        failed_q[slot] <= insert_evict_failed;
        depend_q[slot] <= insert_depend;
        tracker_q[slot] <= insert_tracker;
      end else begin
        if (pick_accept && pick_slot == slot[1:0])
          flight_q[slot] <= 1'b1;
        if (waiting_q[slot] && !on_tracker_q[slot] && wake_set_valid && request_q[slot][9:2] == wake_set)
          waiting_q[slot] <= 1'b0;
        if (waiting_q[slot] && on_tracker_q[slot] && wake_tracker_valid && tracker_q[slot] == wake_tracker) begin
          waiting_q[slot] <= 1'b0;
          failed_q[slot] <= wake_failed;
        end
        if (freed)
          depend_q[slot][target_slot] <= 1'b0;
      end
    end
  end

  // A new request is written into the free slot whether or not it stays.
  always @(posedge clk) begin
    if (target_valid && target_new)
      request_q[target_slot] <= target_request;
  end

  // AGE UPDATE
  // A new request becomes the youngest; a replayed one keeps its place.
  integer first;
  integer second;
  reg [5:0] age_next;

  always @* begin
    age_next = age_q;
    for (first = 0; first < 4; first = first + 1) begin
      for (second = first + 1; second < 4; second = second + 1) begin
        if (target_valid && target_new && target_slot == first[1:0])
          age_next[pair(first, second)] = 1'b0;
        if (target_valid && target_new && target_slot == second[1:0])
          age_next[pair(first, second)] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      age_q <= 6'd0;
    else
      age_q <= age_next;
  end

endmodule
