`timescale 1ns/1ps

package bir_ref_pkg;

  // SIZES
  localparam int PORTS = 16;
  localparam int BANKS = 8;          // largest bank count, for array sizes
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int REGIONS = 256;
  localparam int TRACKERS = BANKS * 8;

  // The design's own bank count, from 4 to 8. The bench learns it from the
  // way models, which read their bank number from the instance path.
  int bank_count = BANKS;

  // OPCODES AND STATUS
  localparam bit [3:0] OP_RD_SHARED = 4'd1;
  localparam bit [3:0] OP_WR_OWN = 4'd2;
  localparam bit [3:0] OP_EVICT = 4'd3;

  localparam bit [3:0] STATUS_DONE = 4'd0;
  localparam bit [3:0] STATUS_NOT_TRACKED = 4'd1;
  localparam bit [3:0] STATUS_TIMEOUT = 4'd2;
  localparam bit [3:0] STATUS_ERROR = 4'd3;

  // ENTRY STATES
  localparam bit [2:0] STATE_INVALID = 3'b000;
  localparam bit [2:0] STATE_VALID = 3'b001;
  localparam bit [2:0] STATE_BUSY = 3'b011;
  localparam bit [2:0] STATE_OWNED = 3'b101;
  localparam bit [2:0] STATE_BUSY_OWNED = 3'b111;
  localparam bit [2:0] STATE_POISONED = 3'b010;

  // REGISTER ADDRESSES
  localparam bit [11:0] REG_STATUS = 12'h000;
  localparam bit [11:0] REG_LAUNCH_LIMIT = 12'h004;
  localparam bit [11:0] REG_CPL_LIMIT = 12'h008;
  localparam bit [11:0] REG_ACK_FLUSH = 12'h00C;
  localparam bit [11:0] REG_TIMEOUT_COUNT = 12'h010;
  localparam bit [11:0] REG_TIMEOUT_LOG = 12'h014;
  localparam bit [11:0] REG_ECC_COUNT = 12'h018;
  localparam bit [11:0] REG_ECC_LOG = 12'h01C;
  localparam bit [11:0] REG_STRAY_COUNT = 12'h020;
  localparam bit [11:0] REG_DROP_COUNT = 12'h024;
  localparam bit [11:0] REG_POISON_CLEAR = 12'h028;
  localparam bit [11:0] REG_OWNER_BASE = 12'h800;

  localparam bit [31:0] STATUS_RESET = 32'hB1A0_0000;
  localparam bit [31:0] GROUP_RESET = 32'h0100_FFFF;
  localparam bit [15:0] LIMIT_RESET = 16'h0100;

  function automatic bit [11:0] owner_group_address(int region);
    return REG_OWNER_BASE + 12'(8 * region);
  endfunction

  function automatic bit [11:0] owner_mode_address(int region);
    return REG_OWNER_BASE + 12'(8 * region + 4);
  endfunction

  // ADDRESS FIELDS
  function automatic bit [15:0] bank_hash(bit [45:0] line);
    return line[25:10] ^ line[41:26] ^ {12'b0, line[45:42]};
  endfunction

  function automatic int bank_of(bit [45:0] line, int banks = 0);
    bit [15:0] hashed;
    bit [15:0] reversed;
    bit [31:0] product;
    hashed = bank_hash(line);
    reversed = {<<{hashed}};
    product = 32'(reversed) * 32'((banks > 0) ? banks : bank_count);
    return int'(product >> 16);
  endfunction

  function automatic int set_of(bit [45:0] line);
    return int'(line[9:2]);
  endfunction

  function automatic int region_of(bit [45:0] line);
    return int'(line[45:38]);
  endfunction

  function automatic bit [37:0] tag_of(bit [45:0] line);
    return {line[45:10], line[1:0]};
  endfunction

  function automatic bit [45:0] line_of(bit [37:0] tag, int set);
    return {tag[37:2], 8'(set), tag[1:0]};
  endfunction

  class placement;

    // Pick the lowest hashed bits so that the line falls into bank and set.
    // The bits above 12 come from seed, the bank hash then fixes a[12:10].
    static function bit [45:0] line_in(int bank, int set, bit [45:0] seed, bit [1:0] slice);
      bit [45:0] line;
      line = seed;
      line[9:2] = 8'(set);
      line[1:0] = slice;
      for (int low = 0; low < 8; low++) begin
        line[12:10] = 3'(low);
        if (bank_of(line) == bank)
          return line;
      end
      return line;
    endfunction

  endclass

  function automatic bit [45:0] line_in(int bank, int set, bit [45:0] seed, bit [1:0] slice);
    return placement::line_in(bank, set, seed, slice);
  endfunction

  // SEC-DED CODE
  // Codeword positions 1 to 63, data bits in order at the positions that are
  // not powers of two, Hamming parity at positions 1, 2, 4, 8, 16 and 32.
  localparam bit [63:0] POSITION_MASK [6] = '{
    64'hAAAA_AAAA_AAAA_AAAA, 64'hCCCC_CCCC_CCCC_CCCC, 64'hF0F0_F0F0_F0F0_F0F0,
    64'hFF00_FF00_FF00_FF00, 64'hFFFF_0000_FFFF_0000, 64'hFFFF_FFFF_0000_0000};

  function automatic bit [63:0] spread(bit [56:0] data);
    bit [63:0] codeword;
    codeword = '0;
    codeword[3] = data[0];
    codeword[7:5] = data[3:1];
    codeword[15:9] = data[10:4];
    codeword[31:17] = data[25:11];
    codeword[63:33] = data[56:26];
    return codeword;
  endfunction

  function automatic bit [56:0] gather(bit [63:0] codeword);
    return {codeword[63:33], codeword[31:17], codeword[15:9], codeword[7:5], codeword[3]};
  endfunction

  class secded;

    static function bit [6:0] ecc_check_bits(bit [56:0] data);
      bit [63:0] codeword;
      bit [6:0] check;
      codeword = spread(data);
      for (int k = 0; k < 6; k++)
        check[k] = ^(codeword & POSITION_MASK[k]);
      codeword[1] = check[0];
      codeword[2] = check[1];
      codeword[4] = check[2];
      codeword[8] = check[3];
      codeword[16] = check[4];
      codeword[32] = check[5];
      check[6] = ^codeword;
      return check;
    endfunction

    static function int ecc_classify(bit [63:0] word, output bit [63:0] corrected);
      bit [63:0] codeword;
      bit [5:0] syndrome;
      bit overall;
      codeword = spread(word[56:0]);
      codeword[1] = word[57];
      codeword[2] = word[58];
      codeword[4] = word[59];
      codeword[8] = word[60];
      codeword[16] = word[61];
      codeword[32] = word[62];
      for (int k = 0; k < 6; k++)
        syndrome[k] = ^(codeword & POSITION_MASK[k]);
      overall = (^codeword) ^ word[63];
      corrected = word;
      if (syndrome == 0 && !overall)
        return 0;
      if (!overall)
        return 2;
      if (syndrome == 0) begin
        corrected[63] = ~word[63];
        return 1;
      end
      codeword[syndrome] = ~codeword[syndrome];
      corrected = {word[63], codeword[32], codeword[16], codeword[8], codeword[4], codeword[2], codeword[1], gather(codeword)};
      return 1;
    endfunction

  endclass

  function automatic bit [6:0] ecc_check_bits(bit [56:0] data);
    return secded::ecc_check_bits(data);
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_classify(bit [63:0] word, output bit [63:0] corrected);
    return secded::ecc_classify(word, corrected);
  endfunction

  function automatic bit [63:0] entry_word(bit [37:0] tag, bit [15:0] sharers, bit [2:0] state);
    bit [56:0] data;
    data = {state, sharers, tag};
    return {ecc_check_bits(data), data};
  endfunction

  // OUTCOME OF ONE REQUEST
  typedef struct {
    bit [3:0] status;
    bit [15:0] targets;
    bit evicts;
    bit [45:0] victim_line;
    bit [15:0] victim_targets;
    int way;
    bit waits;
  } outcome_t;

  class outcome_format;

    static function string outcome_text(outcome_t outcome);
      string text;
      text = $sformatf("status %0d snoops %04h", outcome.status, outcome.targets);
      if (outcome.evicts)
        text = {text, $sformatf(" evicts %012h snoops %04h", outcome.victim_line, outcome.victim_targets)};
      if (outcome.waits)
        text = {text, " waits"};
      return text;
    endfunction

  endclass

  function automatic string outcome_text(outcome_t outcome);
    return outcome_format::outcome_text(outcome);
  endfunction

  typedef struct {
    bit [37:0] tag [WAYS];
    bit [15:0] sharers [WAYS];
    bit [2:0] state [WAYS];
  } set_snapshot_t;

  // SHARER TABLE MODEL
  // Requests are applied one at a time, in the order in which the table
  // takes them. responsive names the hosts that acknowledge within the
  // timeout; the others stay recorded.
  class bir_table_model;
    bit [37:0] tag [BANKS][SETS][WAYS];
    bit [15:0] sharers [BANKS][SETS][WAYS];
    bit [2:0] state [BANKS][SETS][WAYS];
    bit [15:0] group [REGIONS];
    bit [15:0] timeout [REGIONS];
    bit broadcast [REGIONS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (tag[b, s, w]) begin
        tag[b][s][w] = '0;
        sharers[b][s][w] = '0;
        state[b][s][w] = STATE_INVALID;
      end
      foreach (group[r]) begin
        group[r] = GROUP_RESET[15:0];
        timeout[r] = GROUP_RESET[31:16];
        broadcast[r] = 1'b0;
      end
    endfunction

    // One set's four ways, for trying a request and taking it back.
    function set_snapshot_t save_set(int bank, int set);
      set_snapshot_t snapshot;
      for (int w = 0; w < WAYS; w++) begin
        snapshot.tag[w] = tag[bank][set][w];
        snapshot.sharers[w] = sharers[bank][set][w];
        snapshot.state[w] = state[bank][set][w];
      end
      return snapshot;
    endfunction

    function void restore_set(int bank, int set, set_snapshot_t snapshot);
      for (int w = 0; w < WAYS; w++) begin
        tag[bank][set][w] = snapshot.tag[w];
        sharers[bank][set][w] = snapshot.sharers[w];
        state[bank][set][w] = snapshot.state[w];
      end
    endfunction

    function int find(bit [45:0] line);
      int bank;
      int set;
      bank = bank_of(line);
      set = set_of(line);
      for (int w = 0; w < WAYS; w++)
        if (state[bank][set][w][0] && tag[bank][set][w] == tag_of(line))
          return w;
      return -1;
    endfunction

    function bit set_poisoned(int bank, int set);
      for (int w = 0; w < WAYS; w++)
        if (state[bank][set][w] == STATE_POISONED)
          return 1'b1;
      return 1'b0;
    endfunction

    function int free_way(int bank, int set);
      for (int w = 0; w < WAYS; w++)
        if (state[bank][set][w] == STATE_INVALID)
          return w;
      return -1;
    endfunction

    function int victim_way(int bank, int set);
      int best;
      int best_count;
      best = -1;
      best_count = 99;
      for (int w = 0; w < WAYS; w++) begin
        if (state[bank][set][w][0] && !state[bank][set][w][1]) begin
          if ($countones(sharers[bank][set][w]) < best_count) begin
            best = w;
            best_count = $countones(sharers[bank][set][w]);
          end
        end
      end
      return best;
    endfunction

    function void write_entry(int bank, int set, int way, bit [37:0] new_tag, bit [15:0] new_sharers, bit [2:0] new_state);
      if (new_state == STATE_INVALID) begin
        tag[bank][set][way] = '0;
        sharers[bank][set][way] = '0;
      end else begin
        tag[bank][set][way] = new_tag;
        sharers[bank][set][way] = new_sharers;
      end
      state[bank][set][way] = new_state;
    endfunction

    function void poison(int bank, int set, int way);
      write_entry(bank, set, way, '0, '0, STATE_POISONED);
    endfunction

    function void poison_clear(int bank, int set, int way);
      write_entry(bank, set, way, '0, '0, STATE_INVALID);
    endfunction

    // Hosts added to a WR_OWN's snoops: the region's group less the
    // requester, in a broadcast region or while the set holds a poisoned way.
    function bit [15:0] widened(bit [45:0] line, int requester);
      if (set_poisoned(bank_of(line), set_of(line)))
        return group[region_of(line)] & ~(16'd1 << requester);
      return broadcast_widened(line, requester);
    endfunction

    // Hosts added to every other snoop of a line in a broadcast region: the
    // owner's snoop of a RD_SHARED and an eviction's snoops.
    function bit [15:0] broadcast_widened(bit [45:0] line, int requester);
      int region;
      region = region_of(line);
      if (broadcast[region])
        return group[region] & ~(16'd1 << requester);
      return '0;
    endfunction

    // Apply one request. With commit clear the table is left as it was.
    function outcome_t apply(int port, bit [3:0] opcode, int requester, bit [45:0] line, bit [15:0] responsive, bit commit = 1'b1);
      outcome_t outcome;
      set_snapshot_t saved;
      int bank;
      int set;
      int way;
      bit [15:0] me;
      bit [15:0] unacked;
      outcome.status = STATUS_DONE;
      outcome.targets = '0;
      outcome.evicts = 1'b0;
      outcome.victim_line = '0;
      outcome.victim_targets = '0;
      outcome.way = -1;
      outcome.waits = 1'b0;
      if (!(opcode inside {OP_RD_SHARED, OP_WR_OWN, OP_EVICT}) || requester != port) begin
        outcome.status = STATUS_ERROR;
        return outcome;
      end
      bank = bank_of(line);
      set = set_of(line);
      saved = save_set(bank, set);
      me = 16'd1 << requester;
      way = find(line);

      // EVICT
      if (opcode == OP_EVICT) begin
        if (way >= 0) begin
          if ((sharers[bank][set][way] & ~me) == 0)
            write_entry(bank, set, way, '0, '0, STATE_INVALID);
          else
            sharers[bank][set][way] &= ~me;
        end
        outcome.way = way;
      end

      // MISS NEEDS A WAY
      if (opcode != OP_EVICT && way < 0) begin
        way = free_way(bank, set);
        if (way < 0) begin
          int victim;
          victim = victim_way(bank, set);
          if (victim < 0) begin
            outcome.waits = 1'b1;
            outcome.status = STATUS_NOT_TRACKED;
          end else if (sharers[bank][set][victim] == 0) begin
            way = victim;
          end else begin
            outcome.evicts = 1'b1;
            outcome.victim_line = line_of(tag[bank][set][victim], set);
            outcome.victim_targets = sharers[bank][set][victim] | broadcast_widened(outcome.victim_line, requester);
            unacked = outcome.victim_targets & ~responsive;
            if (unacked != 0) begin
              sharers[bank][set][victim] = unacked;
              outcome.status = STATUS_NOT_TRACKED;
            end else begin
              write_entry(bank, set, victim, '0, '0, STATE_INVALID);
              way = victim;
            end
          end
        end
      end

      // RD_SHARED
      if (opcode == OP_RD_SHARED && way >= 0) begin
        if (state[bank][set][way][0] && tag[bank][set][way] == tag_of(line)) begin
          if (state[bank][set][way][2] && (sharers[bank][set][way] & ~me) != 0) begin
            outcome.targets = (sharers[bank][set][way] & ~me) | broadcast_widened(line, requester);
            unacked = outcome.targets & ~responsive;
            write_entry(bank, set, way, tag_of(line), me | unacked, STATE_VALID);
            if (unacked != 0)
              outcome.status = STATUS_TIMEOUT;
          end else begin
            sharers[bank][set][way] |= me;
          end
        end else begin
          write_entry(bank, set, way, tag_of(line), me, STATE_VALID);
        end
        outcome.way = way;
      end

      // WR_OWN
      if (opcode == OP_WR_OWN && way >= 0) begin
        bit hit;
        hit = state[bank][set][way][0] && tag[bank][set][way] == tag_of(line);
        outcome.targets = widened(line, requester);
        if (hit)
          outcome.targets |= sharers[bank][set][way] & ~me;
        unacked = outcome.targets & ~responsive;
        write_entry(bank, set, way, tag_of(line), me | unacked, STATE_OWNED);
        if (unacked != 0)
          outcome.status = STATUS_TIMEOUT;
        outcome.way = way;
      end

      if (!commit)
        restore_set(bank, set, saved);
      return outcome;
    endfunction

    function bit [63:0] expected_word(int bank, int set, int way);
      return entry_word(tag[bank][set][way], sharers[bank][set][way], state[bank][set][way]);
    endfunction
  endclass

endpackage
