// Snoop output queue of one host port, five entries with the output register.
module bir_snoop_queue (
  input             clk,
  input             rst,
  input             rst_early,
  input             fan_valid,
  // Bits [63:54] of a snoop are constant, so only the rest is stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input      [63:0] fan_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output            snp_valid,
  output     [63:0] snp_data,
  input             snp_ready,
  input             flush,
  output reg [2:0]  snp_credit
);

  // FOUR-ENTRY BUFFER
  reg [53:0] buffer [0:3];
  reg [53:0] out_word;
  reg [1:0]  read_pointer;
  reg [1:0]  write_pointer;
  reg [2:0]  count;
  reg        out_valid;

  // FLUSH
  // An ACK_FLUSH of this host drops every snoop still held here, one cycle
  // after the register block's pulse, which is when the trackers stop
  // awaiting the host. A snoop in the fanout register then was launched for
  // a tracker that still awaits the host, so it is kept.
  reg flush_q;

  always @(posedge clk) begin
    if (rst)
      flush_q <= 1'b0;
    else
      flush_q <= flush;
  end

  // The output register is hidden from the pulse to the drop, so a snoop
  // queued before the write cannot be taken after it.
  wire withheld = flush | flush_q;
  assign snp_valid = out_valid & ~withheld;

  // snp_ready arrives late, so every next state is prepared for both
  // outcomes and snp_ready only selects between them.
  wire taken = snp_valid & snp_ready;
  wire out_free = ~out_valid | taken | flush_q;
  wire buffer_empty = (count == 3'd0) | flush_q;

  wire [2:0] count_held = count + {2'b0, fan_valid};
  wire [2:0] count_freed = buffer_empty ? 3'd0 : count + {2'b0, fan_valid} - 3'd1;
  wire [1:0] read_freed = read_pointer + {1'b0, ~buffer_empty};
  wire [1:0] write_held = write_pointer + {1'b0, fan_valid};
  wire [1:0] write_freed = write_pointer + {1'b0, fan_valid & ~buffer_empty};

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else if (flush_q) begin
      read_pointer <= write_pointer;
      count <= 3'd0;
    end else if (out_free) begin
      read_pointer <= read_freed;
      write_pointer <= write_freed;
      count <= count_freed;
    end else begin
      write_pointer <= write_held;
      count <= count_held;
    end
  end

  // An incoming snoop is always written at the write pointer, even when it
  // bypasses into the output register. The slot is free either way because
  // the egress holds a credit for it.
  always @(posedge clk) begin
    if (fan_valid)
      buffer[write_pointer] <= fan_data[53:0];
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (rst_early | rst)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= ~buffer_empty | fan_valid;
  end

  always @(posedge clk) begin
    if (out_free)
      out_word <= buffer_empty ? fan_data[53:0] : buffer[read_pointer];
  end

  assign snp_data = {6'd0, 4'd1, out_word};

  // CREDIT RETURN
  // A flush returns the dropped entries, the output register's among them.
  always @(posedge clk) begin
    if (rst)
      snp_credit <= 3'd0;
    else if (flush_q)
      snp_credit <= count + {2'd0, out_valid};
    else
      snp_credit <= {2'd0, taken};
  end

endmodule
