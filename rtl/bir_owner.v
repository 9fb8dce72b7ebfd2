// AHB-Lite registers, ownership table and its changes, logs and initialization.
module bir_owner #(
  parameter BANKS = 8
) (
  input                      clk,
  input                      rst,
  input                      rst_early,
  input                      scan_en,

  // AHB-LITE SLAVE
  input                      ahb_hsel,
  input      [11:2]          ahb_haddr,
  input                      ahb_htrans_active,
  input                      ahb_hwrite,
  input      [31:0]          ahb_hwdata,
  input                      ahb_hready,
  output reg [31:0]          ahb_hrdata,
  output reg                 ahb_hreadyout,
  output                     ahb_hresp,

  // INITIALIZATION
  input      [BANKS-1:0]     bank_init_done,
  output reg                 init_done,

  // OWNERSHIP CHANGE
  output reg                 commit_active,
  output reg [7:0]           commit_region,
  input      [BANKS-1:0]     region_busy,

  // BROADCAST MODE LOOKUP
  input      [8*BANKS-1:0]   mode_region,
  output     [BANKS-1:0]     mode_broadcast,

  // OWNERSHIP RAM, SHARED WITH THE EGRESS
  output                     own_hold,
  input                      own_rd_en,
  input      [7:0]           own_rd_addr,
  output     [33:0]          own_rd_data,

  // CONTROLS TO THE BANKS AND QUEUES
  output reg [15:0]          launch_limit,
  output reg [15:0]          cpl_limit,
  output reg [15:0]          ack_flush,
  output reg [BANKS-1:0]     maint_valid,
  output reg [7:0]           maint_set,
  output reg [1:0]           maint_way,
  input      [BANKS-1:0]     maint_busy,

  // EVENTS
  input      [BANKS-1:0]     ecc_event,
  input      [BANKS-1:0]     ecc_fatal,
  input      [8*BANKS-1:0]   ecc_set,
  input      [2*BANKS-1:0]   ecc_way,
  input      [BANKS-1:0]     timeout_event,
  input      [3*BANKS-1:0]   timeout_entry,
  input      [BANKS-1:0]     timeout_evict,
  input      [16*BANKS-1:0]  timeout_hosts,
  input      [16*BANKS-1:0]  bank_stray,
  input      [15:0]          cpl_drop
);

  localparam [9:0]  INDEX_STATUS = 10'd0;
  localparam [9:0]  INDEX_LAUNCH_LIMIT = 10'd1;
  localparam [9:0]  INDEX_CPL_LIMIT = 10'd2;
  localparam [9:0]  INDEX_ACK_FLUSH = 10'd3;
  localparam [9:0]  INDEX_TIMEOUT_COUNT = 10'd4;
  localparam [9:0]  INDEX_TIMEOUT_LOG = 10'd5;
  localparam [9:0]  INDEX_ECC_COUNT = 10'd6;
  localparam [9:0]  INDEX_ECC_LOG = 10'd7;
  localparam [9:0]  INDEX_STRAY_COUNT = 10'd8;
  localparam [9:0]  INDEX_DROP_COUNT = 10'd9;
  localparam [9:0]  INDEX_POISON_CLEAR = 10'd10;
  localparam [15:0] LIMIT_RESET = 16'h0100;
  localparam [33:0] ENTRY_RESET = {2'b00, 16'h0100, 16'hFFFF};
  localparam [2:0]  DRAIN_CYCLES = 3'd7;

  assign ahb_hresp = 1'b0;

  // ADDRESS PHASE
  wire       address_phase = ahb_hsel & ahb_htrans_active & ahb_hready;
  wire       address_table = ahb_haddr[11];
  wire [9:0] address_index = ahb_haddr[11:2];

  // DATA PHASE
  reg        data_phase;
  reg        data_write;
  reg  [9:0] data_index;
  reg        read_issue;        // ownership RAM read for a table read, this cycle
  reg        read_return;       // its data on the RAM output, this cycle

  wire       data_table = data_index[9];
  wire [7:0] data_region = data_index[8:1];
  wire       data_end = data_phase & ahb_hreadyout;
  wire       write_end = data_end & data_write;
  wire       group_write_end = write_end & data_table & ~data_index[0];
  wire       mode_write_end = write_end & data_table & data_index[0];
  wire       poison_write_end = write_end & (data_index == INDEX_POISON_CLEAR);

  // COMMIT STATE
  reg        commit_write;      // ownership RAM write of the commit, this cycle
  reg  [2:0] drain_cycles;
  reg        busy_seen;
  reg [32:0] commit_entry;      // {broadcast, timeout, group}
  reg [31:0] staging;

  wire commit_busy = commit_active | mode_write_end;

  // POISON CLEAR STATE
  reg        poison_pending;
  reg  [2:0] poison_bank;
  reg  [7:0] poison_set;
  reg  [1:0] poison_way;

  wire poison_busy = poison_pending | poison_write_end;

  // WAIT STATES
  // Table reads always wait for the RAM. Other table accesses wait while a
  // commit is pending or the table is still being initialized.
  wire table_blocked = commit_busy | ~init_done;
  wire address_wait = address_table ? (~ahb_hwrite | table_blocked)
                                    : (ahb_hwrite & (address_index == INDEX_POISON_CLEAR) & poison_busy);
  wire address_read_issue = address_table & ~ahb_hwrite & ~table_blocked;

  wire waiting = data_phase & ~ahb_hreadyout;
  wire wait_over = data_table ? (data_write ? ~table_blocked : read_return)
                              : ~poison_pending;
  wire waiting_read_issue = waiting & data_table & ~data_write & ~read_issue & ~read_return & ~table_blocked;

  always @(posedge clk) begin
    if (rst_early | rst) begin
      ahb_hreadyout <= 1'b0;
      data_phase <= 1'b0;
      read_issue <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_return <= read_issue;
      if (address_phase) begin
        ahb_hreadyout <= ~address_wait;
        data_phase <= 1'b1;
        read_issue <= address_read_issue;
      end else if (waiting) begin
        ahb_hreadyout <= wait_over;
        read_issue <= waiting_read_issue;
      end else begin
        ahb_hreadyout <= 1'b1;
        data_phase <= data_phase & ~data_end;
        read_issue <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (address_phase) begin
      data_write <= ahb_hwrite;
      data_index <= address_index;
    end
  end

  // INITIALIZATION
  reg       init_active;
  reg       own_done;
  reg [7:0] init_count;

  always @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      own_done <= 1'b0;
      init_count <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (init_active)
        init_count <= init_count + 8'd1;
      if (init_active & (&init_count)) begin
        init_active <= 1'b0;
        own_done <= 1'b1;
      end
      init_done <= own_done & (&bank_init_done);
    end
  end

  // OWNERSHIP RAM PORT
  // The owner takes the port in a cycle with own_hold high, which the egress
  // sees at the start of that cycle and so issues no read.
  assign own_hold = init_active | read_issue | commit_write;

  wire [7:0]  owner_address = init_active ? init_count : (read_issue ? data_region : commit_region);
  wire [33:0] owner_data = init_active ? ENTRY_RESET : {1'b0, commit_entry};
  wire        table_enable = own_hold | own_rd_en;
  wire        table_write = init_active | commit_write;
  wire [7:0]  table_address = own_hold ? owner_address : own_rd_addr;
  wire [33:0] table_read_data;

  bir_sram_owner u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (owner_data),
    .read_data  (table_read_data)
  );

  assign own_rd_data = table_read_data;

  // STAGING AND COMMIT
  always @(posedge clk) begin
    if (group_write_end)
      staging <= ahb_hwdata;
    if (mode_write_end)
      commit_entry <= {ahb_hwdata[0], staging};
  end

  always @(posedge clk) begin
    if (rst)
      commit_region <= 8'd0;
    else if (mode_write_end)
      commit_region <= data_region;
  end

  // A launch granted just before commit_active rose reaches the bank's
  // region_busy a few cycles later, so the drain is judged only after
  // DRAIN_CYCLES.
  always @(posedge clk) begin
    if (rst) begin
      commit_active <= 1'b0;
      commit_write <= 1'b0;
      drain_cycles <= 3'd0;
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= |region_busy;
      if (mode_write_end) begin
        commit_active <= 1'b1;
        drain_cycles <= 3'd0;
      end else if (commit_write) begin
        commit_active <= 1'b0;
        commit_write <= 1'b0;
      end else if (commit_active) begin
        if (drain_cycles != DRAIN_CYCLES)
          drain_cycles <= drain_cycles + 3'd1;
        else if (~busy_seen)
          commit_write <= 1'b1;
      end
    end
  end

  // BROADCAST MODE FLOPS
  reg [255:0] broadcast_flag;

  always @(posedge clk) begin
    if (rst)
      broadcast_flag <= 256'd0;
    else if (commit_write)
      broadcast_flag[commit_region] <= commit_entry[32];
  end

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_mode
      assign mode_broadcast[bank] = broadcast_flag[mode_region[8*bank+:8]];
    end
  endgenerate

  // CONTROL REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      launch_limit <= LIMIT_RESET;
      cpl_limit <= LIMIT_RESET;
      ack_flush <= 16'd0;
    end else begin
      if (write_end & (data_index == INDEX_LAUNCH_LIMIT))
        launch_limit <= ahb_hwdata[15:0];
      if (write_end & (data_index == INDEX_CPL_LIMIT))
        cpl_limit <= ahb_hwdata[15:0];
      ack_flush <= (write_end & (data_index == INDEX_ACK_FLUSH)) ? ahb_hwdata[15:0] : 16'd0;
    end
  end

  // POISON CLEAR
  // The write is taken into a holding register and sent to its bank once
  // that bank is idle. A later clear is held with wait states meanwhile.
  wire [BANKS-1:0] bank_maint_busy = maint_busy | maint_valid;
  reg  [BANKS-1:0] poison_select;
  integer k;

  always @* begin
    for (k = 0; k < BANKS; k = k + 1)
      poison_select[k] = (poison_bank == k[2:0]);
  end

  wire poison_known = |poison_select;
  wire poison_go = poison_pending & ~|(poison_select & bank_maint_busy);

  always @(posedge clk) begin
    if (rst) begin
      poison_pending <= 1'b0;
      maint_valid <= {BANKS{1'b0}};
    end else begin
      maint_valid <= {BANKS{poison_go}} & poison_select;
      if (poison_write_end)
        poison_pending <= 1'b1;
      else if (poison_go | (poison_pending & ~poison_known))
        poison_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (poison_write_end) begin
      poison_set <= ahb_hwdata[7:0];
      poison_way <= ahb_hwdata[9:8];
      poison_bank <= ahb_hwdata[12:10];
    end
    if (poison_go) begin
      maint_set <= poison_set;
      maint_way <= poison_way;
    end
  end

  // EVENT COUNTS
  // Event pulses are counted in a stage of their own ahead of the
  // saturating adders.
  reg [3:0]  timeout_add;
  reg [3:0]  fixed_add;
  reg [3:0]  fatal_add;
  reg [15:0] stray_seen;
  reg [15:0] drop_seen;
  reg [4:0]  stray_add;
  reg [4:0]  drop_add;
  reg [3:0]  stray_port;
  reg [3:0]  drop_port;
  reg        stray_any;
  reg        drop_any;

  reg [3:0]  timeout_sum;
  reg [3:0]  fixed_sum;
  reg [3:0]  fatal_sum;
  reg [15:0] stray_now;
  reg [4:0]  stray_sum;
  reg [4:0]  drop_sum;
  reg [3:0]  stray_last;
  reg [3:0]  drop_last;
  integer p;

  always @* begin
    timeout_sum = 4'd0;
    fixed_sum = 4'd0;
    fatal_sum = 4'd0;
    stray_now = 16'd0;
    for (k = 0; k < BANKS; k = k + 1) begin
      timeout_sum = timeout_sum + {3'd0, timeout_event[k]};
      fixed_sum = fixed_sum + {3'd0, ecc_event[k] & ~ecc_fatal[k]};
      fatal_sum = fatal_sum + {3'd0, ecc_event[k] & ecc_fatal[k]};
      stray_now = stray_now | bank_stray[16*k+:16];
    end
  end

  always @* begin
    stray_sum = 5'd0;
    drop_sum = 5'd0;
    stray_last = 4'd0;
    drop_last = 4'd0;
    for (p = 0; p < 16; p = p + 1) begin
      stray_sum = stray_sum + {4'd0, stray_seen[p]};
      drop_sum = drop_sum + {4'd0, drop_seen[p]};
      if (stray_seen[p])
        stray_last = p[3:0];
      if (drop_seen[p])
        drop_last = p[3:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      timeout_add <= 4'd0;
      fixed_add <= 4'd0;
      fatal_add <= 4'd0;
      stray_seen <= 16'd0;
      drop_seen <= 16'd0;
      stray_add <= 5'd0;
      drop_add <= 5'd0;
      stray_any <= 1'b0;
      drop_any <= 1'b0;
    end else begin
      timeout_add <= timeout_sum;
      fixed_add <= fixed_sum;
      fatal_add <= fatal_sum;
      stray_seen <= stray_now;
      drop_seen <= cpl_drop;
      stray_add <= stray_sum;
      drop_add <= drop_sum;
      stray_any <= |stray_seen;
      drop_any <= |drop_seen;
    end
  end

  always @(posedge clk) begin
    stray_port <= stray_last;
    drop_port <= drop_last;
  end

  // SATURATING COUNTERS
  reg [15:0] timeout_count;
  reg [15:0] fixed_count;
  reg [15:0] fatal_count;
  reg [15:0] stray_count;
  reg [3:0]  stray_count_port;
  reg [15:0] drop_count;
  reg [3:0]  drop_count_port;

  wire [16:0] timeout_total = {1'b0, timeout_count} + {13'd0, timeout_add};
  wire [16:0] fixed_total = {1'b0, fixed_count} + {13'd0, fixed_add};
  wire [16:0] fatal_total = {1'b0, fatal_count} + {13'd0, fatal_add};
  wire [16:0] stray_total = {1'b0, stray_count} + {12'd0, stray_add};
  wire [16:0] drop_total = {1'b0, drop_count} + {12'd0, drop_add};

  wire [15:0] timeout_next = timeout_total[16] ? 16'hFFFF : timeout_total[15:0];
  wire [15:0] fixed_next = fixed_total[16] ? 16'hFFFF : fixed_total[15:0];
  wire [15:0] fatal_next = fatal_total[16] ? 16'hFFFF : fatal_total[15:0];
  wire [15:0] stray_next = stray_total[16] ? 16'hFFFF : stray_total[15:0];
  wire [15:0] drop_next = drop_total[16] ? 16'hFFFF : drop_total[15:0];

  // A write clears a counter, and events of the same cycle start the new count.
  wire clear_timeout = write_end & (data_index == INDEX_TIMEOUT_COUNT);
  wire clear_ecc = write_end & (data_index == INDEX_ECC_COUNT);
  wire clear_stray = write_end & (data_index == INDEX_STRAY_COUNT);
  wire clear_drop = write_end & (data_index == INDEX_DROP_COUNT);

  always @(posedge clk) begin
    if (rst) begin
      timeout_count <= 16'd0;
      fixed_count <= 16'd0;
      fatal_count <= 16'd0;
      stray_count <= 16'd0;
      stray_count_port <= 4'd0;
      drop_count <= 16'd0;
      drop_count_port <= 4'd0;
    end else begin
      timeout_count <= clear_timeout ? {12'd0, timeout_add} : timeout_next;
      fixed_count <= clear_ecc ? {12'd0, fixed_add} : fixed_next;
      fatal_count <= clear_ecc ? {12'd0, fatal_add} : fatal_next;
      stray_count <= clear_stray ? {11'd0, stray_add} : stray_next;
      drop_count <= clear_drop ? {11'd0, drop_add} : drop_next;
      if (stray_any)
        stray_count_port <= stray_port;
      else if (clear_stray)
        stray_count_port <= 4'd0;
      if (drop_any)
        drop_count_port <= drop_port;
      else if (clear_drop)
        drop_count_port <= 4'd0;
    end
  end

  // LOGS
  // Of several events in one cycle, the highest-numbered bank is logged.
  reg [BANKS-1:0] timeout_higher;
  reg [BANKS-1:0] ecc_higher;
  reg [BANKS-1:0] timeout_pick;
  reg [BANKS-1:0] ecc_pick;
  reg [22:0]      timeout_word;
  reg [13:0]      ecc_word;

  always @* begin
    timeout_higher[BANKS-1] = 1'b0;
    ecc_higher[BANKS-1] = 1'b0;
    for (k = BANKS - 2; k >= 0; k = k - 1) begin
      timeout_higher[k] = timeout_higher[k+1] | timeout_event[k+1];
      ecc_higher[k] = ecc_higher[k+1] | ecc_event[k+1];
    end
    timeout_pick = timeout_event & ~timeout_higher;
    ecc_pick = ecc_event & ~ecc_higher;
  end

  always @* begin
    timeout_word = 23'd0;
    ecc_word = 14'd0;
    for (k = 0; k < BANKS; k = k + 1) begin
      timeout_word = timeout_word | ({23{timeout_pick[k]}} & {timeout_evict[k], k[2:0], timeout_entry[3*k+:3], timeout_hosts[16*k+:16]});
      ecc_word = ecc_word | ({14{ecc_pick[k]}} & {ecc_fatal[k], k[2:0], ecc_way[2*k+:2], ecc_set[8*k+:8]});
    end
  end

  reg [23:0] timeout_log;       // {valid, eviction, tracker, hosts}
  reg [14:0] ecc_log;           // {valid, fatal, bank, way, set}

  // A log keeps its first event until a write to its count. The write
  // clears the log in its address phase, a cycle ahead of the count,
  // because the counts add the events a cycle late. An event then enters
  // the new log exactly when it enters the new count, and a read right
  // after the write finds the log cleared.
  wire        timeout_any = |timeout_event;
  wire        ecc_any = |ecc_event;
  wire [23:0] timeout_new = {1'b1, timeout_word};
  wire [14:0] ecc_new = {1'b1, ecc_word};
  wire        clear_timeout_log = address_phase & ahb_hwrite & (address_index == INDEX_TIMEOUT_COUNT);
  wire        clear_ecc_log = address_phase & ahb_hwrite & (address_index == INDEX_ECC_COUNT);

  always @(posedge clk) begin
    if (rst) begin
      timeout_log <= 24'd0;
      ecc_log <= 15'd0;
    end else begin
      if (clear_timeout_log)
        timeout_log <= timeout_any ? timeout_new : 24'd0;
      else if (timeout_any && !timeout_log[23])
        timeout_log <= timeout_new;
      if (clear_ecc_log)
        ecc_log <= ecc_any ? ecc_new : 15'd0;
      else if (ecc_any && !ecc_log[14])
        ecc_log <= ecc_new;
    end
  end

  // READ DATA
  reg [31:0] register_value;

  always @* begin
    case (address_index)
      INDEX_STATUS:        register_value = {16'hB1A0, 14'd0, commit_busy, init_done};
      INDEX_LAUNCH_LIMIT:  register_value = {16'd0, launch_limit};
      INDEX_CPL_LIMIT:     register_value = {16'd0, cpl_limit};
      INDEX_TIMEOUT_COUNT: register_value = {16'd0, timeout_count};
      INDEX_TIMEOUT_LOG:   register_value = {timeout_log[23], 8'd0, timeout_log[22:0]};
      INDEX_ECC_COUNT:     register_value = {fatal_count, fixed_count};
      INDEX_ECC_LOG:       register_value = {ecc_log[14], 17'd0, ecc_log[13:0]};
      INDEX_STRAY_COUNT:   register_value = {12'd0, stray_count_port, stray_count};
      INDEX_DROP_COUNT:    register_value = {12'd0, drop_count_port, drop_count};
      default:             register_value = 32'd0;
    endcase
  end

  // A write that ends in this cycle is forwarded to a read of the same
  // register, which would else see the old value.
  wire        forward = write_end & (data_index == address_index);
  reg  [31:0] read_value;

  always @* begin
    read_value = register_value;
    if (forward) begin
      case (address_index)
        INDEX_LAUNCH_LIMIT:  read_value = {16'd0, ahb_hwdata[15:0]};
        INDEX_CPL_LIMIT:     read_value = {16'd0, ahb_hwdata[15:0]};
        INDEX_TIMEOUT_COUNT: read_value = 32'd0;
        INDEX_ECC_COUNT:     read_value = 32'd0;
        INDEX_STRAY_COUNT:   read_value = 32'd0;
        INDEX_DROP_COUNT:    read_value = 32'd0;
        default:             read_value = register_value;
      endcase
    end
  end

  // The GROUP word holds group and timeout, the MODE word the broadcast bit.
  wire [31:0] table_value = data_index[0] ? {31'd0, table_read_data[32]} : table_read_data[31:0];

  always @(posedge clk) begin
    if (rst)
      ahb_hrdata <= 32'd0;
    else if (address_phase & ~address_table)
      ahb_hrdata <= read_value;
    else if (read_return)
      ahb_hrdata <= table_value;
  end

endmodule
