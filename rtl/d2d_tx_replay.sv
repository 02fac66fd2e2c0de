// ============================================================================
// d2d_tx_replay.sv : NAK handling, tag lookup and replay reads
// ============================================================================

module d2d_tx_replay #(
  parameter int SLOTS = 128
) (
  input  logic                  clk,
  input  logic                  core_rst_n,

  input  logic                  msg_nak,
  input  logic                  msg_stack,
  input  logic [7:0]            msg_seq,
  input  logic                  nak_accept,
  input  logic                  nak_cancel,

  input  logic [SLOTS-1:0]      tag_valid,
  input  logic [SLOTS-1:0]      tag_stack,
  input  logic [SLOTS-1:0][7:0] tag_seq,
  input  logic [7:0]            last_seq_a,
  input  logic [7:0]            last_seq_b,
  input  logic                  beat_valid,

  output logic                  stop,
  output logic                  rd_valid,
  output logic [7:0]            rd_addr,

  output logic                  hold_a,
  output logic                  hold_b,
  output logic                  busy,
  output logic                  replay_start
);

  // ==========================================================================
  // State and key
  // ==========================================================================

  // waiting[x] marks a NAK of stack x whose replay has not started, and
  // resume[x] is the first sequence number to send again.
  typedef struct packed {
    logic            active;
    logic            stack_number;
    logic [7:0]      seq;
    logic [1:0]      waiting;
    logic [1:0][7:0] resume;
    logic            first_waiting;
  } state_t;

  // The next flit to read, prepared a cycle ahead. resume marks a flit that
  // starts a waiting replay.
  typedef struct packed {
    logic            valid;
    logic            resume;
    logic            stack_number;
    logic [7:0]      seq;
  } key_t;

  state_t state;
  key_t   key;
  logic   idle;
  logic   second_due;

  // Restart the running stack, go on with it, or start a waiting stack
  function automatic key_t key_of(state_t next, logic [7:0] last_a, logic [7:0] last_b);
    key_t       result;
    logic       own_waiting;
    logic       start_stack;
    logic [7:0] last_sent;

    own_waiting = next.stack_number ? next.waiting[1] : next.waiting[0];
    last_sent   = next.stack_number ? last_b : last_a;
    start_stack = (next.waiting == 2'b11) ? next.first_waiting : next.waiting[1];

    result.valid        = 1'b1;
    result.resume       = 1'b0;
    result.stack_number = next.stack_number;
    result.seq          = next.seq + 8'd1;

    if (next.active && own_waiting) begin
      result.resume = 1'b1;
      result.seq    = next.stack_number ? next.resume[1] : next.resume[0];
    end else if (next.active && next.seq != last_sent) begin
      result.resume = 1'b0;
    end else if (next.waiting != 2'b00) begin
      result.resume       = 1'b1;
      result.stack_number = start_stack;
      result.seq          = start_stack ? next.resume[1] : next.resume[0];
    end else begin
      result.valid = 1'b0;
    end

    return result;
  endfunction

  // ==========================================================================
  // Tag lookup
  // ==========================================================================

  // A NAK for the stack of the next flit, or any NAK while idle, is looked
  // up straight from the acknowledgment register, beside the lookup of the
  // key. This sets the latency on an idle pipeline and lets a restart follow
  // the current flit directly. The window check comes late, so both lookups
  // run in parallel and its result only selects the read address.
  logic             lookup_msg;
  logic [7:0]       msg_resume;
  logic [SLOTS-1:0] match_key;
  logic [SLOTS-1:0] match_msg;
  logic [6:0]       key_slot;
  logic [6:0]       msg_slot;

  assign msg_resume = msg_seq + 8'd1;
  assign lookup_msg = idle || (msg_nak && msg_stack == key.stack_number);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match_key[slot] = tag_valid[slot] && (tag_stack[slot] == key.stack_number)
                        && (tag_seq[slot] == key.seq);
      match_msg[slot] = tag_valid[slot] && (tag_stack[slot] == msg_stack)
                        && (tag_seq[slot] == msg_resume);
    end
  end

  always_comb begin
    key_slot = '0;
    msg_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      key_slot = key_slot | (match_key[slot] ? 7'(slot) : 7'd0);
      msg_slot = msg_slot | (match_msg[slot] ? 7'(slot) : 7'd0);
    end
  end

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // A first half is read only when the CRC stage will be empty in its cycle,
  // which holds once the arbiter register is empty and the arbiter is
  // stopped. The second half always follows in the next cycle.
  logic boundary;
  logic issue_key;
  logic issue_msg;
  logic finish;

  // A NAK that the window check drops (neither accepted nor cancelling)
  // leaves the read of the key to go ahead at the same boundary.
  assign boundary  = !second_due && !beat_valid;
  assign issue_key = boundary && key.valid
                     && !(lookup_msg && (nak_accept || nak_cancel));
  assign issue_msg = boundary && lookup_msg && nak_accept;
  assign finish    = state.active && !key.valid;

  // ==========================================================================
  // Next state
  // ==========================================================================

  // nak_accept and nak_cancel come late from the window check, so every
  // outcome is formed first and they only select among them.
  state_t issued;
  state_t kept;
  state_t plain_next;
  state_t msg_next;
  state_t wait_next;
  state_t cancel_next;
  state_t state_next;
  key_t   plain_key;
  key_t   msg_key;
  key_t   wait_key;
  key_t   cancel_key;
  key_t   key_next;

  always_comb begin
    // Read of the key
    issued              = state;
    issued.active       = 1'b1;
    issued.stack_number = key.stack_number;
    issued.seq          = key.seq;
    if (key.resume && key.stack_number)
      issued.waiting[1] = 1'b0;
    if (key.resume && !key.stack_number)
      issued.waiting[0] = 1'b0;

    // No read, end of a replay
    kept = state;
    if (finish)
      kept.active = 1'b0;

    plain_next = issue_key ? issued : kept;

    // Read of the NAK's first flit
    msg_next              = state;
    msg_next.active       = 1'b1;
    msg_next.stack_number = msg_stack;
    msg_next.seq          = msg_resume;
    if (msg_stack)
      msg_next.waiting[1] = 1'b0;
    else
      msg_next.waiting[0] = 1'b0;

    // NAK left waiting
    wait_next = plain_next;
    if (msg_stack) begin
      wait_next.waiting[1] = 1'b1;
      wait_next.resume[1]  = msg_resume;
      if (!plain_next.waiting[0])
        wait_next.first_waiting = 1'b1;
    end else begin
      wait_next.waiting[0] = 1'b1;
      wait_next.resume[0]  = msg_resume;
      if (!plain_next.waiting[1])
        wait_next.first_waiting = 1'b0;
    end

    // NAK naming the last sent flit, which ends the replay of its stack
    cancel_next = plain_next;
    if (msg_stack)
      cancel_next.waiting[1] = 1'b0;
    else
      cancel_next.waiting[0] = 1'b0;
    if (plain_next.stack_number == msg_stack)
      cancel_next.active = 1'b0;
  end

  assign plain_key  = issue_key ? key_of(issued, last_seq_a, last_seq_b)
                                : key_of(kept, last_seq_a, last_seq_b);
  assign msg_key    = key_of(msg_next, last_seq_a, last_seq_b);
  assign cancel_key = key_of(cancel_next, last_seq_a, last_seq_b);

  // A NAK that waits becomes the key when it is the only request or when it
  // replaces the request of its own stack.
  always_comb begin
    wait_key = plain_key;
    if (!plain_key.valid || plain_key.stack_number == msg_stack) begin
      wait_key.valid        = 1'b1;
      wait_key.resume       = 1'b1;
      wait_key.stack_number = msg_stack;
      wait_key.seq          = msg_resume;
    end
  end

  always_comb begin
    if (nak_cancel) begin
      state_next = cancel_next;
      key_next   = cancel_key;
    end else if (!nak_accept) begin
      state_next = plain_next;
      key_next   = plain_key;
    end else if (boundary && lookup_msg) begin
      state_next = msg_next;
      key_next   = msg_key;
    end else begin
      state_next = wait_next;
      key_next   = wait_key;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state.active        <= 1'b0;
      state.stack_number  <= 1'b0;
      state.waiting       <= 2'b00;
      state.first_waiting <= 1'b0;
      key.valid           <= 1'b0;
      key.resume          <= 1'b0;
      key.stack_number    <= 1'b0;
      idle                <= 1'b1;
      second_due          <= 1'b0;
      rd_valid            <= 1'b0;
      replay_start        <= 1'b0;
    end else begin
      state.active        <= state_next.active;
      state.stack_number  <= state_next.stack_number;
      state.waiting       <= state_next.waiting;
      state.first_waiting <= state_next.first_waiting;
      key.valid           <= key_next.valid;
      key.resume          <= key_next.resume;
      key.stack_number    <= key_next.stack_number;
      idle                <= !state_next.active && (state_next.waiting == 2'b00);
      second_due          <= issue_key || issue_msg;
      rd_valid            <= issue_key || issue_msg || second_due;
      replay_start        <= issue_msg || (issue_key && key.resume);
    end
  end

  // The address is loaded at every flit boundary and used only with rd_valid.
  always_ff @(posedge clk) begin
    state.seq    <= state_next.seq;
    state.resume <= state_next.resume;
    key.seq      <= key_next.seq;

    if (second_due)
      rd_addr <= {rd_addr[7:1], 1'b1};
    else if (issue_msg)
      rd_addr <= {msg_slot, 1'b0};
    else
      rd_addr <= {key_slot, 1'b0};
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign stop   = msg_nak || !idle;
  assign busy   = !idle;
  assign hold_a = state.waiting[0] || (state.active && !state.stack_number) || (msg_nak && !msg_stack);
  assign hold_b = state.waiting[1] || (state.active && state.stack_number) || (msg_nak && msg_stack);

  // Every flit that a replay reads is held in exactly one slot
  always_ff @(posedge clk)
    if (core_rst_n && issue_key)
      assert ((match_key != '0) && ((match_key & (match_key - 1'b1)) == '0));
    else if (core_rst_n && issue_msg)
      assert ((match_msg != '0) && ((match_msg & (match_msg - 1'b1)) == '0));

endmodule
