// Completion output queue of one host port, with the stall timer and discard.
module bir_cpl_queue (
  input             clk,
  input             rst,
  input             rst_early,
  input             tick,
  input      [15:0] cpl_limit,
  input             push_valid,
  input      [13:0] push_data,
  output reg        cpl_valid,
  output     [15:0] cpl_data,
  input             cpl_ready,
  output reg        queue_credit,
  output reg        drop
);

  // THREE-ENTRY BUFFER
  reg [13:0] buffer [0:2];
  reg [1:0]  read_pointer;
  reg [1:0]  write_pointer;
  reg [1:0]  count;
  reg        stalled;           // discarding until cpl_ready is seen high
  reg [15:0] waited;            // ticks the head has waited unaccepted

  wire buffer_empty = (count == 2'd0);
  wire reached = (waited >= cpl_limit);

  // cpl_ready arrives late, so the next state is prepared for a free output
  // register (taken, or empty) and for a head that waits, and out_free only
  // selects between them.
  wire taken = cpl_valid & cpl_ready;
  wire out_free = ~cpl_valid | cpl_ready;

  // FREE OUTPUT REGISTER
  wire       free_accept = push_valid & ~stalled;
  wire       free_from_buffer = ~buffer_empty;
  wire       free_push = free_accept & ~buffer_empty;
  wire [1:0] free_count = count + {1'b0, free_push} - {1'b0, free_from_buffer};
  wire [2:0] free_discarded = {2'b0, push_valid & stalled};

  // WAITING HEAD
  // A head that has waited cpl_limit ticks marks the port stalled and is
  // discarded with every buffered entry and any arriving completion.
  wire       wait_push = push_valid & ~reached;
  wire [1:0] wait_count = reached ? 2'd0 : count + {1'b0, wait_push};
  wire [2:0] wait_discarded = reached ? 3'd1 + {1'b0, count} + {2'b0, push_valid} : 3'd0;

  wire [1:0] read_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
  wire [1:0] write_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 2'd0;
    end else if (out_free) begin
      if (free_from_buffer)
        read_pointer <= read_next;
      if (free_push)
        write_pointer <= write_next;
      count <= free_count;
    end else if (reached) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (wait_push)
        write_pointer <= write_next;
      count <= wait_count;
    end
  end

  // Data is written at the write pointer on every arrival. An arrival that
  // bypasses or is discarded leaves it in a free slot.
  always @(posedge clk) begin
    if (push_valid)
      buffer[write_pointer] <= push_data;
  end

  // STALL STATE
  always @(posedge clk) begin
    if (rst) begin
      stalled <= 1'b0;
      waited <= 16'd0;
    end else if (out_free) begin
      stalled <= stalled & ~cpl_ready;
      waited <= 16'd0;
    end else begin
      stalled <= reached;
      if (tick & ~&waited)
        waited <= waited + 16'd1;
    end
  end

  // OUTPUT REGISTER
  reg [13:0] buffer_head;

  always @* begin
    case (read_pointer)
      2'd0:    buffer_head = buffer[0];
      2'd1:    buffer_head = buffer[1];
      default: buffer_head = buffer[2];
    endcase
  end

  always @(posedge clk) begin
    if (rst_early | rst)
      cpl_valid <= 1'b0;
    else if (out_free)
      cpl_valid <= free_from_buffer | free_accept;
    else if (reached)
      cpl_valid <= 1'b0;
  end

  reg [13:0] out_word;

  always @(posedge clk) begin
    if (out_free)
      out_word <= buffer_empty ? push_data : buffer_head;
  end

  assign cpl_data = {2'b00, out_word};

  // CREDIT AND DISCARD PULSES
  // A credit for a completion taken by the host is returned at once. A stall
  // can discard up to four entries in one cycle, so discards are counted
  // into a register and returned one a cycle behind it.
  reg  [2:0] discarded_q;
  reg  [2:0] credit_owed;
  reg  [2:0] drop_owed;
  wire       credit_pending = |credit_owed;
  wire       credit_from_owed = credit_pending & ~taken;
  wire       drop_pending = |drop_owed;

  always @(posedge clk) begin
    if (rst) begin
      discarded_q <= 3'd0;
      credit_owed <= 3'd0;
      drop_owed <= 3'd0;
      queue_credit <= 1'b0;
      drop <= 1'b0;
    end else begin
      discarded_q <= out_free ? free_discarded : wait_discarded;
      credit_owed <= credit_owed + discarded_q - {2'b0, credit_from_owed};
      drop_owed <= drop_owed + discarded_q - {2'b0, drop_pending};
      queue_credit <= taken | credit_pending;
      drop <= drop_pending;
    end
  end

endmodule
