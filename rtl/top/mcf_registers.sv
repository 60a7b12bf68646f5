// Global registers and config ring master, in the clk domain. The bridge hands
// over one access at a time. Global registers answer in the cycle after it is
// taken, and lane and tap-bank accesses go round the config ring and answer
// when the request returns from lane 7. A tap-bank access waits while a bank
// swap is pending.
module mcf_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // access from the bridge
  input  logic            command_start,
  input  logic [15:0]     command_addr,
  input  logic            command_write,
  input  logic [31:0]     command_data,
  output logic            command_done,
  output logic [31:0]     response_data,
  output logic            response_error,

  // slot timer and events
  input  logic            locked,
  input  logic [15:0]     number,
  input  logic [15:0]     next_number,
  input  logic            slot_starts,
  input  logic            phase_error,
  input  logic            tag_error,

  // settings
  output logic            first,
  output logic            last,
  output logic [7:0][2:0] lane_pos,
  output logic            chain_load,
  output logic [23:0]     chain_order,
  output logic [3:0]      board_lag,
  output logic [4:0]      board_depth,
  output logic [15:0]     fade_period,
  output logic [4:0]      fade_last,
  output logic            slot_step,
  output logic            slot_swap,
  output logic            output_open,

  // config ring, out to lane 0 and back from lane 7
  output logic            ring_valid,
  output logic            ring_write,
  output logic [2:0]      ring_lane,
  output logic [11:0]     ring_addr,
  output logic [31:0]     ring_data,
  input  logic            return_valid_in,
  input  logic            return_done_in,
  input  logic            return_error_in,
  input  logic [31:0]     return_data_in
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4631;

  typedef enum logic [1:0] {
    KIND_GLOBAL,
    KIND_LANE,
    KIND_TAP,
    KIND_NONE
  } kind_t;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    RING
  } state_t;

  typedef enum logic [3:0] {
    REG_ID,
    REG_CTRL,
    REG_CHAIN,
    REG_BOARD,
    REG_FADE,
    REG_STEP,
    REG_SWAP,
    REG_STATUS,
    REG_SLOT
  } index_t;

  kind_t       command_kind;
  kind_t       kind;
  state_t      state;
  logic        command_clk;

  // address decode
  always_comb begin
    if (command_addr[15:6] == 10'd0 && command_addr[1:0] == 2'd0 &&
        command_addr[5:2] <= REG_SLOT) begin
      command_kind = KIND_GLOBAL;
    end else if (command_addr[15:11] == 5'b01000) begin
      command_kind = KIND_LANE;
    end else if (command_addr[15] && command_addr[1:0] == 2'd0) begin
      command_kind = KIND_TAP;
    end else begin
      command_kind = KIND_NONE;
    end
  end

  // Take the access from the bridge's held registers. This gate has no reset
  // term because its enable must follow the synchronized request alone.
  mcf_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    kind       <= command_kind;
    ring_write <= command_write;
    ring_data  <= command_data;
    if (command_kind == KIND_TAP) begin
      ring_lane <= command_addr[14:12];
      ring_addr <= {2'b10, command_addr[11:2]};
    end else begin
      ring_lane <= command_addr[10:8];
      ring_addr <= {4'd0, command_addr[7:0]};
    end
  end

  // ring return register
  logic        return_valid;
  logic        return_done;
  logic        return_error;
  logic [31:0] return_data;

  always_ff @(posedge clk) begin
    return_done  <= return_done_in;
    return_error <= return_error_in;
    return_data  <= return_data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_valid_in;
    end
  end

  // access sequence
  logic swap_pending;
  logic tap_blocked;
  logic ring_issue;

  assign tap_blocked = (kind == KIND_TAP) & swap_pending;
  assign ring_issue  = (state == EXECUTE) & (kind == KIND_LANE || kind == KIND_TAP) & ~tap_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= ring_issue;
      case (state)
        IDLE: begin
          if (command_start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (kind == KIND_GLOBAL || kind == KIND_NONE) begin
            state <= IDLE;
          end else if (!tap_blocked) begin
            state <= RING;
          end
        end
        RING: begin
          if (return_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // global access strobes
  logic   global_access;
  logic   global_write;
  index_t index;
  logic   write_ctrl;
  logic   write_chain;
  logic   write_board;
  logic   write_fade;
  logic   write_step;
  logic   write_swap;
  logic   write_status;

  assign global_access = (state == EXECUTE) & (kind == KIND_GLOBAL);
  assign global_write  = global_access & ring_write;
  assign index         = index_t'(ring_addr[5:2]);
  assign write_ctrl    = global_write & (index == REG_CTRL);
  assign write_chain   = global_write & (index == REG_CHAIN);
  assign write_board   = global_write & (index == REG_BOARD);
  assign write_fade    = global_write & (index == REG_FADE);
  assign write_step    = global_write & (index == REG_STEP);
  assign write_swap    = global_write & (index == REG_SWAP);
  assign write_status  = global_write & (index == REG_STATUS);

  // CHAIN must be a permutation of the eight lanes
  logic [7:0] lane_seen;
  logic       chain_valid;

  always_comb begin
    lane_seen = '0;
    for (int position = 0; position < 8; position++) begin
      lane_seen[ring_data[3*position +: 3]] = 1'b1;
    end
  end

  assign chain_valid = &lane_seen;
  assign chain_load  = write_chain & chain_valid;
  assign chain_order = ring_data[23:0];

  // a requested slot must lie 4 to 32767 slots after the newest slot
  function automatic logic in_window(input logic [15:0] slot, input logic [15:0] newest);
    logic [15:0] ahead;
    ahead = slot - newest;
    return (ahead >= 16'd4) && (ahead <= 16'd32767);
  endfunction

  logic step_pending;
  logic swap_waiting;
  logic step_accept;
  logic swap_accept;
  logic global_reject;

  // SLOT stands still until the lock, so STEP and SWAP are refused before it.
  // A swap accepted then would wait for a slot that never comes and hold
  // every later tap-bank access.
  assign step_accept   = write_step & locked & ~step_pending & in_window(ring_data[15:0], number);
  assign swap_accept   = write_swap & locked & ~swap_pending & in_window(ring_data[15:0], number);
  assign global_reject = (write_chain & ~chain_valid) | (write_step & ~step_accept) |
                         (write_swap & ~swap_accept);

  // CTRL and BOARD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first       <= 1'b0;
      last        <= 1'b0;
      board_lag   <= 4'd0;
      board_depth <= 5'd0;
    end else begin
      if (write_ctrl) begin
        first <= ring_data[0];
        last  <= ring_data[1];
      end
      if (write_board) begin
        board_lag   <= ring_data[3:0];
        board_depth <= ring_data[12:8];
      end
    end
  end

  // CHAIN, held as each lane's position
  logic chain_clk;

  mcf_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        lane_pos[lane] <= 3'(lane);
      end else begin
        for (int position = 0; position < 8; position++) begin
          if (ring_data[3*position +: 3] == 3'(lane)) begin
            lane_pos[lane] <= 3'(position);
          end
        end
      end
    end
  end

  logic [23:0] chain_read;

  // Each position reads back the lane that holds it. The positions are a
  // permutation, so exactly one lane matches each position.
  always_comb begin
    chain_read = '0;
    for (int position = 0; position < 8; position++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_pos[lane] == 3'(position)) begin
          chain_read[3*position +: 3] = chain_read[3*position +: 3] | 3'(lane);
        end
      end
    end
  end

  // FADE
  logic fade_clk;

  mcf_clock_gate u_fade_gate (
    .clk         (clk),
    .enable      (write_fade | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fade_clk)
  );

  always_ff @(posedge fade_clk) begin
    if (!rst_n) begin
      fade_period <= 16'd0;
      fade_last   <= 5'd0;
    end else begin
      fade_period <= ring_data[15:0];
      fade_last   <= ring_data[20:16];
    end
  end

  // STEP and SWAP slots
  logic        step_clk;
  logic        swap_clk;
  logic [15:0] step_slot;
  logic [15:0] swap_slot;

  mcf_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  mcf_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step_slot <= 16'd0;
    end else begin
      step_slot <= ring_data[15:0];
    end
  end

  always_ff @(posedge swap_clk) begin
    if (!rst_n) begin
      swap_slot <= 16'd0;
    end else begin
      swap_slot <= ring_data[15:0];
    end
  end

  // step and swap pulses at phase 0 of the requested slot
  logic       step_fire;
  logic       swap_fire;
  logic [4:0] swap_drain;

  assign step_fire    = slot_starts & step_pending & (next_number == step_slot);
  assign swap_fire    = slot_starts & swap_waiting & (next_number == swap_slot);
  assign swap_pending = swap_waiting | (swap_drain != 5'd0);

  // SWAP.PENDING stays set for 24 slots after the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
      swap_waiting <= 1'b0;
      swap_drain   <= 5'd0;
      slot_step    <= 1'b0;
      slot_swap    <= 1'b0;
    end else begin
      slot_step <= step_fire;
      slot_swap <= swap_fire;
      if (step_accept) begin
        step_pending <= 1'b1;
      end else if (step_fire) begin
        step_pending <= 1'b0;
      end
      if (swap_accept) begin
        swap_waiting <= 1'b1;
      end else if (swap_fire) begin
        swap_waiting <= 1'b0;
      end
      if (swap_fire) begin
        swap_drain <= 5'd24;
      end else if (slot_starts && swap_drain != 5'd0) begin
        swap_drain <= swap_drain - 5'd1;
      end
    end
  end

  // STATUS flags, write 1 to clear
  logic phase_flag;
  logic tag_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_flag <= 1'b0;
      tag_flag   <= 1'b0;
    end else begin
      phase_flag <= phase_error | (phase_flag & ~(write_status & ring_data[1]));
      tag_flag   <= tag_error | (tag_flag & ~(write_status & ring_data[2]));
    end
  end

  // dns_valid is held off for 256 cycles after CTRL, CHAIN or BOARD changes
  logic [8:0] quiet_count;
  logic [8:0] quiet_next;

  always_comb begin
    if (write_ctrl || chain_load || write_board) begin
      quiet_next = 9'd256;
    end else if (quiet_count != 9'd0) begin
      quiet_next = quiet_count - 9'd1;
    end else begin
      quiet_next = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 9'd0;
      output_open <= 1'b1;
    end else begin
      quiet_count <= quiet_next;
      output_open <= (quiet_next == 9'd0);
    end
  end

  // read data
  logic [31:0] global_read;

  always_comb begin
    case (index)
      REG_ID:     global_read = ID_VALUE;
      REG_CTRL:   global_read = {30'd0, last, first};
      REG_CHAIN:  global_read = {8'd0, chain_read};
      REG_BOARD:  global_read = {19'd0, board_depth, 4'd0, board_lag};
      REG_FADE:   global_read = {11'd0, fade_last, fade_period};
      REG_STEP:   global_read = {step_pending, 15'd0, step_slot};
      REG_SWAP:   global_read = {swap_pending, 15'd0, swap_slot};
      REG_STATUS: global_read = {29'd0, tag_flag, phase_flag, locked};
      REG_SLOT:   global_read = {16'd0, number};
      default:    global_read = 32'd0;
    endcase
  end

  // response
  logic ring_error;

  assign ring_error = ~return_done | return_error;

  always_comb begin
    command_done   = 1'b0;
    response_data  = 32'd0;
    response_error = 1'b0;
    if (state == EXECUTE && kind == KIND_NONE) begin
      command_done   = 1'b1;
      response_error = 1'b1;
    end else if (global_access) begin
      command_done   = 1'b1;
      response_error = global_reject;
      if (!ring_write) begin
        response_data = global_read;
      end
    end else if (state == RING && return_valid) begin
      command_done   = 1'b1;
      response_error = ring_error;
      if (!ring_error) begin
        response_data = return_data;
      end
    end
  end

endmodule
