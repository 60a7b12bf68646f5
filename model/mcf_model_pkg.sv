// Reference model of one bahia-mcf board at slot and cycle level.
// The bench feeds it the samples, upstream sums and register accesses that it
// drives, and asks it for the dns output of any cycle after the lock and for
// the expected answer of any register read. History that was never written
// since the lock, and tap words that were never written, are tracked as
// unknown, so outputs that depend on them are reported as unknown.
package mcf_model_pkg;

  localparam int LANES = 8;
  localparam int OUTPUTS = 8;
  localparam int ROWS = 256;
  localparam int TAPS = 4;
  localparam int RING = 1024;
  localparam int DNS_LATENCY = 43;
  localparam int UPS_TO_DNS = 35;
  localparam int FIRST_EXACT_SLOT = 32;
  localparam int SWAP_HOLD_SLOTS = 24;
  localparam int REQUEST_MIN = 4;
  localparam int REQUEST_MAX = 32767;
  localparam longint CONTRIBUTION_MAX = 262143;
  localparam int FLAG_COUNT = 2 + 2 * LANES;
  localparam int FLAG_SETTLE_CYCLES = 100;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4631;
  localparam logic [23:0] CHAIN_RESET = 24'hFAC688;

  // global registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CHAIN = 16'h0008;
  localparam logic [15:0] ADDR_BOARD = 16'h000C;
  localparam logic [15:0] ADDR_FADE = 16'h0010;
  localparam logic [15:0] ADDR_STEP = 16'h0014;
  localparam logic [15:0] ADDR_SWAP = 16'h0018;
  localparam logic [15:0] ADDR_STATUS = 16'h001C;
  localparam logic [15:0] ADDR_SLOT = 16'h0020;

  // lane registers
  localparam logic [15:0] LANE_BASE = 16'h4000;
  localparam logic [15:0] LANE_STRIDE = 16'h0100;
  localparam logic [15:0] OFFSET_INFO = 16'h0000;
  localparam logic [15:0] OFFSET_COUNT = 16'h0004;
  localparam logic [15:0] OFFSET_FLAGS = 16'h0008;
  localparam logic [15:0] TAP_BASE = 16'h8000;

  // flag numbering
  localparam int FLAG_PHASE = 0;
  localparam int FLAG_TAG = 1;

  function automatic int flag_missing(int lane);
    return 2 + 2 * lane;
  endfunction

  function automatic int flag_lane_tag(int lane);
    return 3 + 2 * lane;
  endfunction

  function automatic logic [15:0] lane_register(int lane, logic [15:0] offset);
    return LANE_BASE + LANE_STRIDE * 16'(lane) + offset;
  endfunction

  function automatic logic [15:0] tap_address(int lane, int row, int tap);
    return TAP_BASE + 16'h1000 * 16'(lane) + 16'(4 * (row * TAPS + tap));
  endfunction

  function automatic logic [31:0] tap_word(int delay, int coef_i, int coef_q);
    return {8'(delay), 12'(coef_i), 12'(coef_q)};
  endfunction

  function automatic int dmax(int position, int lag);
    return 252 - lag - position / 2;
  endfunction

  function automatic int floor_mod(longint value, int modulus);
    longint remainder;
    remainder = value % modulus;
    if (remainder < 0) remainder += modulus;
    return int'(remainder);
  endfunction

  function automatic bit chain_is_permutation(logic [23:0] chain);
    bit [7:0] seen;
    seen = '0;
    for (int p = 0; p < LANES; p++) seen[chain[3*p +: 3]] = 1'b1;
    return seen == 8'hFF;
  endfunction

  // 24-bit part to 16 bits, sign-extended back to 24
  function automatic logic [23:0] saturate_part(logic [23:0] value, bit rev_b1);
    int signed x;
    int signed low;
    x = int'(signed'(value));
    low = rev_b1 ? -32767 : -32768;
    if (x > 32767) x = 32767;
    if (x < low) x = low;
    return 24'(x);
  endfunction

  typedef struct {
    int          slot;
    int          output_index;
    int          valid;          // 0, 1, or -1 when the spec leaves it open
    bit          sum_known;
    logic [47:0] sum;
    logic [2:0]  tag;
    int          ups_cycle;      // cycle of the upstream value used, or -1
  } dns_expect_t;

  class mcf_board;

    bit rev_b1;
    int macs;

    // clk-domain registers
    bit first;
    bit last;
    logic [23:0] chain;
    int lane_at[LANES];
    int position_of[LANES];
    int lag;
    int depth;
    int fade_period;
    int fade_last;
    logic [15:0] step_field;
    bit step_requested;
    int step_target;
    logic [15:0] swap_field;
    bit swap_requested;
    int swap_target;

    // sticky flags: value, whether the model knows it, cycle of the last event
    bit flag_value[FLAG_COUNT];
    bit flag_known[FLAG_COUNT];
    longint flag_event[FLAG_COUNT];

    // tap banks and row collection
    logic [31:0] bank_word[2][LANES][ROWS][TAPS];
    bit bank_known[2][LANES][ROWS][TAPS];
    int collect_row[LANES];
    bit [3:0] collect_mask[LANES];
    logic [31:0] collect_word[LANES][TAPS];
    int apb_bank;

    // slot state since the lock
    bit locked;
    int newest;
    int fade_count;
    int snapshot_now;
    int bank_now;
    int slot_snapshot[RING];
    int slot_bank[RING];

    // sample history, by slot (revision A) and by valid sample (revision B1)
    logic [31:0] slot_sample[LANES][RING];
    bit slot_valid[LANES][RING];
    int valid_through[LANES][RING];
    logic [31:0] valid_sample[LANES][RING];

    // upstream values by cycle since the lock
    logic [47:0] ups_sum[RING];
    logic [2:0] ups_tag[RING];
    bit ups_valid[RING];
    int ups_newest;

    function new(bit rev_b1_in, int macs_in);
      rev_b1 = rev_b1_in;
      macs = macs_in;
      for (int bank = 0; bank < 2; bank++)
        for (int lane = 0; lane < LANES; lane++)
          for (int row = 0; row < ROWS; row++)
            for (int tap = 0; tap < TAPS; tap++) begin
              bank_word[bank][lane][row][tap] = '0;
              bank_known[bank][lane][row][tap] = 1'b0;
            end
      for (int flag = 0; flag < FLAG_COUNT; flag++) begin
        flag_value[flag] = 1'b0;
        flag_known[flag] = 1'b1;
        flag_event[flag] = -1000000;
      end
      reset_clk_domain();
    endfunction

    // Registers back to their reset values. Banks and history contents stay,
    // but history from before the next lock is unknown to the model.
    function void reset_clk_domain();
      first = 1'b0;
      last = 1'b0;
      set_chain(CHAIN_RESET);
      lag = 0;
      depth = 0;
      fade_period = 0;
      fade_last = 0;
      step_field = '0;
      step_requested = 1'b0;
      step_target = 0;
      swap_field = '0;
      swap_requested = 1'b0;
      swap_target = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        collect_row[lane] = -1;
        collect_mask[lane] = '0;
        flag_value[flag_missing(lane)] = 1'b0;
        flag_value[flag_lane_tag(lane)] = 1'b0;
      end
      apb_bank = 1;
      locked = 1'b0;
      newest = -1;
      fade_count = 0;
      snapshot_now = 0;
      bank_now = 0;
      ups_newest = -1;
      forget_flags();
    endfunction

    // A reset of one domain alone leaves the sticky flags open until cleared.
    function void forget_flags();
      for (int flag = 0; flag < FLAG_COUNT; flag++) flag_known[flag] = 1'b0;
    endfunction

    function void set_chain(logic [23:0] value);
      chain = value;
      for (int p = 0; p < LANES; p++) begin
        lane_at[p] = int'(value[3*p +: 3]);
        position_of[lane_at[p]] = p;
      end
    endfunction

    function void note_event(int flag, longint cycle);
      flag_value[flag] = 1'b1;
      flag_event[flag] = cycle;
    endfunction

    function void lock();
      locked = 1'b1;
      newest = -1;
      ups_newest = -1;
    endfunction

    // snapshot and bank of a slot, taken at its start
    function void start_slot(int slot);
      bit step;
      newest = slot;
      if (slot == 0) begin
        fade_count = 0;
        snapshot_now = 0;
        bank_now = 0;
      end else begin
        step = 1'b0;
        fade_count = (fade_count + 1) % 65536;
        if (fade_period != 0 && fade_count == fade_period) begin
          step = 1'b1;
          fade_count = 0;
        end
        if (step_requested && step_target == slot) step = 1'b1;
        if (step) snapshot_now = (snapshot_now >= fade_last) ? 0 : snapshot_now + 1;
        if (swap_requested && swap_target == slot) bank_now ^= 1;
      end
      slot_snapshot[slot % RING] = snapshot_now;
      slot_bank[slot % RING] = bank_now;
    endfunction

    // slot of the next step that the fading timer makes after a given slot
    function int next_fade_step(int after_slot);
      int count;
      if (fade_period == 0) return -1;
      count = fade_count;
      for (int slot = newest + 1; slot < newest + 70000; slot++) begin
        count = (count + 1) % 65536;
        if (count == fade_period) begin
          if (slot > after_slot) return slot;
          count = 0;
        end
      end
      return -1;
    endfunction

    function void take_samples(int slot, bit valid[LANES], logic [31:0] data[LANES], longint cycle);
      int earlier_count;
      for (int lane = 0; lane < LANES; lane++) begin
        earlier_count = (slot == 0) ? 0 : valid_through[lane][(slot - 1) % RING];
        slot_valid[lane][slot % RING] = valid[lane];
        slot_sample[lane][slot % RING] = valid[lane] ? data[lane] : 32'h0;
        valid_through[lane][slot % RING] = earlier_count + int'(valid[lane]);
        if (valid[lane]) valid_sample[lane][earlier_count % RING] = data[lane];
        else note_event(flag_missing(lane), cycle);
      end
    endfunction

    function void record_ups(int cycle, logic [47:0] sum, logic [2:0] tag, bit valid);
      ups_sum[cycle % RING] = sum;
      ups_tag[cycle % RING] = tag;
      ups_valid[cycle % RING] = valid;
      ups_newest = cycle;
    endfunction

    // newest sample number of a lane in a slot, by revision
    function int newest_sample(int lane, int slot);
      if (!rev_b1) return slot;
      return valid_through[lane][slot % RING] - 1;
    endfunction

    function logic [31:0] history(int lane, int number);
      if (!rev_b1) return slot_sample[lane][number % RING];
      return valid_sample[lane][number % RING];
    endfunction

    // Four products at the positive extreme round to exactly 2^18, the one
    // value that the limit changes.
    function longint limit_contribution(longint part);
      return part > CONTRIBUTION_MAX ? CONTRIBUTION_MAX : part;
    endfunction

    // One lane's rounded contribution to output (slot, output).
    function bit contribution(int lane, int slot, int output_index,
                              output longint part_i, output longint part_q);
      int row;
      int bank;
      int limit;
      int delay;
      int number;
      logic [31:0] word;
      logic [31:0] sample;
      longint coef_i;
      longint coef_q;
      longint sample_i;
      longint sample_q;
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      part_i = 0;
      part_q = 0;
      row = slot_snapshot[slot % RING] * 8 + output_index;
      bank = slot_bank[slot % RING];
      limit = dmax(position_of[lane], lag);
      for (int tap = 0; tap < macs; tap++) begin
        if (!bank_known[bank][lane][row][tap]) return 1'b0;
        word = bank_word[bank][lane][row][tap];
        delay = int'(word[31:24]);
        if (delay > limit) delay = limit;
        number = newest_sample(lane, slot) - delay;
        if (number < 0) return 1'b0;
        sample = history(lane, number);
        coef_i = longint'(signed'(word[23:12]));
        coef_q = longint'(signed'(word[11:0]));
        sample_i = longint'(signed'(sample[31:16]));
        sample_q = longint'(signed'(sample[15:0]));
        sum_i += coef_i * sample_i - coef_q * sample_q;
        sum_q += coef_i * sample_q + coef_q * sample_i;
      end
      part_i = limit_contribution((sum_i + 1024) >>> 11);
      part_q = limit_contribution((sum_q + 1024) >>> 11);
      return 1'b1;
    endfunction

    // sum of every lane's contribution, modulo 2^24 per part
    function bit board_contribution(int slot, int output_index, output logic [47:0] sum);
      longint part_i;
      longint part_q;
      longint total_i;
      longint total_q;
      total_i = 0;
      total_q = 0;
      sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!contribution(lane, slot, output_index, part_i, part_q)) return 1'b0;
        total_i += part_i;
        total_q += part_q;
      end
      sum = {24'(total_i), 24'(total_q)};
      return 1'b1;
    endfunction

    // output at the dns port in a cycle counted from the lock
    function dns_expect_t expect_dns(int cycle);
      dns_expect_t result;
      logic [47:0] own;
      logic [47:0] upstream;
      logic [23:0] part_i;
      logic [23:0] part_q;
      int ups_cycle;
      result.output_index = floor_mod(cycle - DNS_LATENCY, OUTPUTS);
      result.slot = (cycle - DNS_LATENCY - 8 * lag - result.output_index) / 8;
      if (cycle - DNS_LATENCY - 8 * lag - result.output_index < 0) result.slot = -1;
      result.tag = 3'(result.output_index);
      result.valid = -1;
      result.sum_known = 1'b0;
      result.sum = '0;
      result.ups_cycle = -1;
      if (result.slot < FIRST_EXACT_SLOT) return result;
      upstream = '0;
      if (first) begin
        result.valid = 1;
      end else begin
        ups_cycle = cycle - UPS_TO_DNS - depth;
        result.ups_cycle = ups_cycle;
        result.valid = int'(ups_valid[ups_cycle % RING]);
        upstream = ups_sum[ups_cycle % RING];
      end
      if (!board_contribution(result.slot, result.output_index, own)) return result;
      part_i = upstream[47:24] + own[47:24];
      part_q = upstream[23:0] + own[23:0];
      if (last) begin
        part_i = saturate_part(part_i, rev_b1);
        part_q = saturate_part(part_q, rev_b1);
      end
      result.sum = {part_i, part_q};
      result.sum_known = 1'b1;
      return result;
    endfunction

    // upstream value that makes output (slot, output) come out at a target
    function bit ups_for_target(int slot, int output_index, logic [47:0] target, output logic [47:0] value);
      logic [47:0] own;
      value = '0;
      if (!board_contribution(slot, output_index, own)) return 1'b0;
      value = {target[47:24] - own[47:24], target[23:0] - own[23:0]};
      return 1'b1;
    endfunction

    // Register side. The bench gives the range of slots in which the access
    // may have been served: -1 stands for any time before the lock.

    function bit step_pending_at(int slot);
      return step_requested && slot < step_target;
    endfunction

    function bit swap_pending_at(int slot);
      return swap_requested && slot < swap_target + SWAP_HOLD_SLOTS;
    endfunction

    function bit swap_pending_now();
      return swap_requested && newest < swap_target + SWAP_HOLD_SLOTS;
    endfunction

    function bit is_listed(logic [15:0] addr);
      int offset;
      if (addr[1:0] != 2'b00) return 1'b0;
      if (addr >= TAP_BASE) return 1'b1;
      if (addr <= ADDR_SLOT) return 1'b1;
      if (addr >= LANE_BASE && addr < LANE_BASE + LANE_STRIDE * LANES) begin
        offset = int'(addr & 16'h00FF);
        return offset == 0 || offset == 4 || offset == 8;
      end
      return 1'b0;
    endfunction

    // A request is refused before the lock, whatever its slot.
    function bit request_accepted(logic [15:0] target, bit pending, int slot);
      int distance;
      if (slot < 0 || pending) return 1'b0;
      distance = floor_mod(longint'(target) - slot, 65536);
      return distance >= REQUEST_MIN && distance <= REQUEST_MAX;
    endfunction

    // request acceptance: 1 accepted, 0 refused, -1 depends on timing
    function int request_outcome(logic [15:0] target, bit pending_lo, bit pending_hi, int slot_lo, int slot_hi);
      bit accept_lo;
      bit accept_hi;
      accept_lo = request_accepted(target, pending_lo, slot_lo);
      accept_hi = request_accepted(target, pending_hi, slot_hi);
      if (accept_lo && accept_hi) return 1;
      if (!accept_lo && !accept_hi) return 0;
      return -1;
    endfunction

    // pslverr of a write: 0, 1 or -1 when it depends on timing
    function int write_error(logic [15:0] addr, logic [31:0] data, int slot_lo, int slot_hi);
      int outcome;
      if (!is_listed(addr)) return 1;
      if (addr == ADDR_CHAIN) return chain_is_permutation(data[23:0]) ? 0 : 1;
      if (addr == ADDR_STEP) begin
        outcome = request_outcome(data[15:0], step_pending_at(slot_lo), step_pending_at(slot_hi), slot_lo, slot_hi);
        return outcome < 0 ? -1 : 1 - outcome;
      end
      if (addr == ADDR_SWAP) begin
        outcome = request_outcome(data[15:0], swap_pending_at(slot_lo), swap_pending_at(slot_hi), slot_lo, slot_hi);
        return outcome < 0 ? -1 : 1 - outcome;
      end
      return 0;
    endfunction

    // absolute slot of a 16-bit slot field requested in a given slot
    function int absolute_slot(logic [15:0] target, int slot);
      int base;
      base = slot < 0 ? 0 : slot;
      return base + floor_mod(longint'(target) - base, 65536);
    endfunction

    // Commit a write that was served without error.
    function void apply_write(logic [15:0] addr, logic [31:0] data, int slot, longint cycle);
      int lane;
      int word;
      int row;
      int tap;
      case (addr)
        ADDR_CTRL: begin
          first = data[0];
          last = data[1];
        end
        ADDR_CHAIN: set_chain(data[23:0]);
        ADDR_BOARD: begin
          lag = int'(data[3:0]);
          depth = int'(data[12:8]);
        end
        ADDR_FADE: begin
          fade_period = int'(data[15:0]);
          fade_last = int'(data[20:16]);
        end
        ADDR_STEP: begin
          step_field = data[15:0];
          step_requested = 1'b1;
          step_target = absolute_slot(data[15:0], slot);
        end
        ADDR_SWAP: begin
          swap_field = data[15:0];
          swap_requested = 1'b1;
          swap_target = absolute_slot(data[15:0], slot);
          apb_bank ^= 1;
        end
        ADDR_STATUS: begin
          if (data[1]) clear_flag(FLAG_PHASE, cycle);
          if (data[2]) clear_flag(FLAG_TAG, cycle);
        end
        default: begin
          if (addr >= TAP_BASE) begin
            lane = int'((addr - TAP_BASE) >> 12);
            word = int'((addr & 16'h0FFF) >> 2);
            row = word / TAPS;
            tap = word % TAPS;
            if (collect_row[lane] != row) begin
              collect_row[lane] = row;
              collect_mask[lane] = '0;
            end
            collect_word[lane][tap] = data;
            collect_mask[lane][tap] = 1'b1;
            if (collect_mask[lane] == 4'hF) begin
              for (int index = 0; index < TAPS; index++) begin
                bank_word[apb_bank][lane][row][index] = collect_word[lane][index];
                bank_known[apb_bank][lane][row][index] = 1'b1;
              end
              collect_row[lane] = -1;
              collect_mask[lane] = '0;
            end
          end else if (addr >= LANE_BASE && (addr & 16'h00FF) == OFFSET_FLAGS) begin
            lane = int'((addr - LANE_BASE) >> 8);
            if (data[0]) clear_flag(flag_missing(lane), cycle);
            if (data[1]) clear_flag(flag_lane_tag(lane), cycle);
          end
        end
      endcase
    endfunction

    // An event close to the clear leaves the flag open.
    function void clear_flag(int flag, longint cycle);
      flag_value[flag] = 1'b0;
      flag_known[flag] = cycle - flag_event[flag] > FLAG_SETTLE_CYCLES;
    endfunction

    function bit flag_readable(int flag, longint start_cycle);
      return flag_known[flag] && start_cycle - flag_event[flag] > FLAG_SETTLE_CYCLES;
    endfunction

    // Expected read data if served in a given slot, with the bits to compare.
    function void expected_read(logic [15:0] addr, int slot, longint start_cycle,
                                output logic [31:0] value, output logic [31:0] mask);
      int lane;
      int word;
      int offset;
      int position;
      value = '0;
      mask = '1;
      if (!is_listed(addr)) return;
      case (addr)
        ADDR_ID: value = ID_VALUE;
        ADDR_CTRL: begin
          value = {30'b0, last, first};
          mask = 32'h3;
        end
        ADDR_CHAIN: begin
          value = {8'b0, chain};
          mask = 32'h00FF_FFFF;
        end
        ADDR_BOARD: begin
          value = {19'b0, 5'(depth), 4'b0, 4'(lag)};
          mask = 32'h0000_1F0F;
        end
        ADDR_FADE: begin
          value = {11'b0, 5'(fade_last), 16'(fade_period)};
          mask = 32'h001F_FFFF;
        end
        ADDR_STEP: begin
          value = {step_pending_at(slot), 15'b0, step_field};
          mask = 32'h8000_FFFF;
        end
        ADDR_SWAP: begin
          value = {swap_pending_at(slot), 15'b0, swap_field};
          mask = 32'h8000_FFFF;
        end
        ADDR_STATUS: begin
          value = {29'b0, flag_value[FLAG_TAG], flag_value[FLAG_PHASE], slot >= 0};
          mask = 32'h7;
          if (!flag_readable(FLAG_PHASE, start_cycle)) mask[1] = 1'b0;
          if (!flag_readable(FLAG_TAG, start_cycle)) mask[2] = 1'b0;
        end
        ADDR_SLOT: begin
          value = slot < 0 ? 32'h0 : {16'b0, 16'(slot)};
          mask = 32'h0000_FFFF;
        end
        default: begin
          if (addr >= TAP_BASE) begin
            lane = int'((addr - TAP_BASE) >> 12);
            word = int'((addr & 16'h0FFF) >> 2);
            value = bank_word[apb_bank][lane][word / TAPS][word % TAPS];
            if (!bank_known[apb_bank][lane][word / TAPS][word % TAPS]) mask = '0;
          end else begin
            lane = int'((addr - LANE_BASE) >> 8);
            offset = int'(addr & 16'h00FF);
            position = position_of[lane];
            if (offset == 0) begin
              value[2:0] = 3'(position);
              value[15:8] = 8'(dmax(position, lag));
              value[18:16] = 3'(lane);
              value[24:20] = slot < 0 ? 5'd0 : 5'(slot_snapshot[slot % RING]);
              value[25] = slot < 0 ? 1'b0 : 1'(slot_bank[slot % RING]);
              mask = 32'h03F7_FF07;
            end else if (offset == 4) begin
              value = slot < 0 ? 32'h0 : {16'b0, 16'(valid_through[lane][slot % RING])};
              mask = 32'h0000_FFFF;
            end else begin
              value = {30'b0, flag_value[flag_lane_tag(lane)], flag_value[flag_missing(lane)]};
              mask = 32'h3;
              if (!flag_readable(flag_missing(lane), start_cycle)) mask[0] = 1'b0;
              if (!flag_readable(flag_lane_tag(lane), start_cycle)) mask[1] = 1'b0;
            end
          end
        end
      endcase
    endfunction

    // direct load of a bank, for a board that the bench plays itself
    function void load_word(int bank, int lane, int row, int tap, logic [31:0] word);
      bank_word[bank][lane][row][tap] = word;
      bank_known[bank][lane][row][tap] = 1'b1;
    endfunction

  endclass

endpackage
