// ============================================================================
// d2d_tx_tb_link.sv : link receiver, scoreboard and acknowledgment source
// ============================================================================

module d2d_tx_tb_link (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          link_valid,
  input  logic [1023:0] link_data,
  input  logic          sa_ready,
  input  logic          sb_ready,
  input  logic [7:0]    sa_credit,
  input  logic [7:0]    sb_credit,
  output logic          ack_valid,
  output logic          ack_nak,
  output logic          ack_stack,
  output logic [7:0]    ack_seq
);

  import d2d_tx_tb_pkg::*;

  // ==========================================================================
  // Controls set by the tests
  // ==========================================================================

  bit auto_ack [2]    = '{1'b1, 1'b1};
  int round_trip      = 64;    // cycles from a received flit to its acknowledgment
  int jitter          = 0;     // extra random delay per acknowledgment
  int nak_rate        = 0;     // random NAKs per 10,000 cycles
  int stale_rate      = 0;     // out-of-window messages per 10,000 cycles
  int grant_expect [2] = '{-1, -1};  // allotment of the next grant, -1 while none may come
  int weight [2]      = '{1, 1};
  bit order_check     = 1'b0;  // both stacks are eligible at every flit boundary
  bit ingress_measure = 1'b0;  // uncontended flits: ingress latency is exact
  bit trace           = 1'b0;  // print every beat and message (+trace)

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  logic [2:0] reset_history;
  bit         live;            // ack_* is taken at this edge

  int  hi [2];                 // highest flit index started
  int  next_index [2];         // next index expected on the link
  int  last_ack [2];           // LA as a full index, -1 after reset
  int  allowed [2];            // flits that acknowledgments may have freed
  bit  blocked [2];            // a NAK holds the stack's frees
  bit  replaying [2];          // replay active or waiting
  int  replay_last [2];        // LS when the replay was requested
  bit  ended_early [2];        // the replay ended while a NAK for it was in flight
  int  replay_order [$];       // stacks with a replay pending, in the order of their NAKs
  bit  order_free [2];         // a new replay after one that ended early, order free
  bit  ack_error [2];
  bit  granted [2];
  int  credits [2];            // credits returned after the grant
  int  credit_history [2][16];
  int  replay_starts;
  int  replay_restarts;

  typedef struct packed {
    longint when;
    int     target;
    int     prior_ack;   // LA before this NAK
    bit     stack;
    bit     clean;
  } nak_t;
  nak_t unresolved [$];

  // Replay latency
  bit     measuring [2];
  longint measure_edge [2];
  int     measure_kind [2];    // 0 mixed, 1 idle, 2 back to back
  int     measure_phase [2];
  bit     measure_exact [2];   // no replayed beat near the NAK, so the latency table applies
  int     replay_worst;
  int     replay_worst_kind [3];
  int     replay_phase_seen [3];   // back-to-back samples by link beat at the NAK

  // Replay pacing
  longint nak_edge;            // last NAK in the window, either stack
  longint replayed_edge;       // last replayed first half
  bit     follows_replay;      // the flit before was a replayed one
  longint follow_edge;
  int     follow_stack;
  int     follow_index;

  // Ingress latency
  int     ingress_worst;
  int     ingress_samples;

  // Framing and link history
  bit     in_flit;
  int     flit_stack;
  int     flit_index;
  bit     flit_new;
  int     beat_kind [16];      // 0 idle, 1 first half, 2 second half, by edge
  longint link_beats;
  int     new_flits [2];

  // Arbitration model
  int     arb_current;
  int     arb_count;
  int     order_checked;

  // Acknowledgment source
  longint due_edge [2][$];
  int     due_index [2][$];
  longint flight_edge [$];
  logic [9:0] flight_message [$];   // {nak, stack, seq}
  logic [9:0] directed [$];
  bit     take_turn;

  initial begin
    ack_valid     = 1'b0;
    ack_nak       = 1'b0;
    ack_stack     = 1'b0;
    ack_seq       = 8'd0;
    reset_history     = 3'b000;
    replay_worst      = 0;
    replay_worst_kind = '{0, 0, 0};
    replay_phase_seen = '{0, 0, 0};
    ingress_worst     = 0;
    ingress_samples   = 0;
    order_checked     = 0;
    link_beats        = 0;
    take_turn         = 1'b0;
    trace             = $test$plusargs("trace");
    clear();
  end

  // ==========================================================================
  // Window and stack state
  // ==========================================================================

  function automatic void clear();
    for (int x = 0; x < 2; x++) begin
      hi[x]           = -1;
      next_index[x]   = 0;
      last_ack[x]     = -1;
      allowed[x]      = 0;
      blocked[x]      = 1'b0;
      replaying[x]    = 1'b0;
      replay_last[x]  = -1;
      ended_early[x]  = 1'b0;
      order_free[x]   = 1'b0;
      ack_error[x]    = 1'b0;
      granted[x]      = 1'b0;
      credits[x]      = 0;
      measuring[x]    = 1'b0;
      new_flits[x]    = 0;
      for (int slot = 0; slot < 16; slot++)
        credit_history[x][slot] = 0;
    end
    unresolved.delete();
    replay_order.delete();
    replay_starts   = 0;
    replay_restarts = 0;
    in_flit         = 1'b0;
    nak_edge        = -100;
    replayed_edge   = -100;
    follows_replay  = 1'b0;
    arb_current     = 0;
    arb_count       = 0;
    for (int slot = 0; slot < 16; slot++)
      beat_kind[slot] = 0;
  endfunction

  function automatic int effective_weight(int stack);
    return (weight[stack] == 0) ? 1 : weight[stack];
  endfunction

  function automatic bit busy();
    return replaying[0] || replaying[1];
  endfunction

  function automatic int unresolved_for(int stack);
    int count;
    count = 0;
    foreach (unresolved[i])
      if (unresolved[i].stack == stack[0])
        count++;
    return count;
  endfunction

  // No replay is pending and every flit that a stack sent has been seen
  function automatic bit quiet();
    return !busy() && unresolved.size() == 0 && !in_flit
           && first_taken[0] == hi[0] + 1 && first_taken[1] == hi[1] + 1;
  endfunction

  // Every acknowledgment has been returned as a credit
  function automatic bit settled();
    return quiet() && !blocked[0] && !blocked[1]
           && credits[0] == last_ack[0] + 1 && credits[1] == last_ack[1] + 1;
  endfunction

  function automatic void send(bit nak, int stack, int number);
    directed.push_back({nak, stack[0], 8'(number)});
  endfunction

  function automatic int slot(longint when);
    return int'(when & 64'd15);
  endfunction

  function automatic void release_stack(int stack);
    replaying[stack]  = 1'b0;
    order_free[stack] = 1'b0;
    foreach (replay_order[i])
      if (replay_order[i] == stack) begin
        replay_order.delete(i);
        break;
      end
    if (unresolved_for(stack) == 0) begin
      blocked[stack] = 1'b0;
      allowed[stack] = last_ack[stack] + 1;
    end
  endfunction

  // ==========================================================================
  // Link beats
  // ==========================================================================

  function automatic void first_half(longint when);
    int            stack;
    int            index;
    logic [1023:0] expected;

    stack = int'(link_data[7:0]);
    if (stack > 1) begin
      fail($sformatf("link: first half with stack byte 0x%02h", link_data[7:0]));
      flit_stack = -1;
      return;
    end

    index = next_index[stack];
    if (trace)
      $display("trace %0d: link first half stack %0d sequence %0d, expected flit %0d",
               when, stack, link_data[15:8], index);
    if (link_data[15:8] != 8'(index))
      fail($sformatf("link: stack %0d sequence %0d, expected %0d (flit %0d)",
                     stack, link_data[15:8], index & 255, index));
    next_index[stack] = index + 1;

    expected = link_half(stack, epoch, index, 1'b0);
    if (link_data != expected) begin
      if (link_data[1023:1008] != expected[1023:1008])
        fail($sformatf("link: stack %0d flit %0d first half CRC 0x%04h, expected 0x%04h",
                       stack, index, link_data[1023:1008], expected[1023:1008]));
      else
        fail($sformatf("link: stack %0d flit %0d first half payload differs",
                       stack, index));
    end

    // Replay latency. The beat that the arbiter register held at the NAK
    // leaves three edges later, which gives the row of the latency table.
    if (measuring[stack]) begin
      int latency;
      int held;
      int expected;
      latency  = int'(when - measure_edge[stack]);
      held     = beat_kind[slot(measure_edge[stack] + 3)];
      expected = (held == 1) ? 6 : ((held == 2) ? 5 : 4);
      measuring[stack] = 1'b0;
      if (latency > replay_worst)
        replay_worst = latency;
      if (latency > replay_worst_kind[measure_kind[stack]])
        replay_worst_kind[measure_kind[stack]] = latency;
      if (measure_kind[stack] == 2)
        replay_phase_seen[measure_phase[stack]]++;
      if (latency > 6)
        fail($sformatf("link: replay latency %0d for stack %0d, bound 6", latency, stack));
      else if (measure_exact[stack] && latency != expected)
        fail($sformatf("link: replay latency %0d for stack %0d with %s in the arbiter register, expected %0d",
                       latency, stack, (held == 1) ? "a first half" :
                       ((held == 2) ? "a second half" : "nothing"), expected));
      else if (measure_kind[stack] == 1 && latency != 4)
        fail($sformatf("link: replay latency %0d on an idle pipeline, expected 4", latency));
      else if (measure_kind[stack] == 2 && latency < 5)
        fail($sformatf("link: replay latency %0d in back-to-back traffic, expected 5 or 6",
                       latency));
    end

    // Replayed flits, within a replay and from one replay to the one that
    // waited behind it, follow with no idle cycle. A NAK in the window may
    // restart or start a replay with its own latency, so flits within eight
    // edges of one are not judged.
    if (index <= hi[stack]) begin
      if (follows_replay && when != follow_edge + 2 && when - nak_edge > 8)
        fail($sformatf("link: replayed stack %0d flit %0d starts %0d edges after stack %0d flit %0d, expected 2",
                       stack, index, when - follow_edge, follow_stack, follow_index));
      replayed_edge = when;
    end
    follows_replay = (index <= hi[stack]);
    follow_edge    = when;
    follow_stack   = stack;
    follow_index   = index;

    // Replays run in the order of their NAKs
    if (index <= hi[stack] && replaying[stack] && replay_order.size() > 0
        && replay_order[0] != stack && !order_free[stack] && !order_free[replay_order[0]])
      fail($sformatf("link: replay of stack %0d before the replay of stack %0d, whose NAK came first",
                     stack, replay_order[0]));

    // New flit
    flit_new = (index > hi[stack]);
    if (flit_new) begin
      longint key;
      if (index != hi[stack] + 1)
        fail($sformatf("link: stack %0d flit %0d skips flit %0d", stack, index, hi[stack] + 1));
      if (busy())
        fail($sformatf("link: stack %0d flit %0d started while a replay is pending",
                       stack, index));
      key = beat_key(stack, index, 1'b1);
      if (!taken_edge.exists(key))
        fail($sformatf("link: stack %0d flit %0d started before its second half was taken",
                       stack, index));
      key = beat_key(stack, index, 1'b0);
      if (taken_edge.exists(key)) begin
        check_ingress(when - taken_edge[key], stack, index);
        taken_edge.delete(key);
      end
      hi[stack] = index;
      new_flits[stack]++;
      arbitrate(stack);
    end

    // End of a replay. A NAK taken while the replay reads its last flits
    // may find the replay ended or not, so it counts as a start or a
    // restart, and the acknowledgments kept before it may be freed.
    if (replaying[stack] && next_index[stack] > replay_last[stack]) begin
      ended_early[stack] = (unresolved_for(stack) > 0);
      release_stack(stack);
      foreach (unresolved[i])
        if (unresolved[i].stack == stack[0]) begin
          if (unresolved[i].when >= when - 3 && unresolved[i].prior_ack + 1 > allowed[stack])
            allowed[stack] = unresolved[i].prior_ack + 1;
          break;
        end
    end

    flit_stack = stack;
    flit_index = index;
  endfunction

  function automatic void second_half(longint when);
    logic [1023:0] expected;
    longint        key;
    if (flit_stack < 0)
      return;
    expected = link_half(flit_stack, epoch, flit_index, 1'b1);
    if (link_data != expected)
      fail($sformatf("link: stack %0d flit %0d second half %s differs", flit_stack,
                     flit_index,
                     (link_data[1023:1008] != expected[1023:1008]) ? "CRC" : "payload"));
    key = beat_key(flit_stack, flit_index, 1'b1);
    if (flit_new && taken_edge.exists(key)) begin
      check_ingress(when - taken_edge[key], flit_stack, flit_index);
      taken_edge.delete(key);
    end
    if (auto_ack[flit_stack]) begin
      longint due;
      due = cycle + round_trip + ((jitter > 0) ? longint'($urandom % jitter) : 0);
      if (due_edge[flit_stack].size() > 0 && due < due_edge[flit_stack][$])
        due = due_edge[flit_stack][$];
      due_edge[flit_stack].push_back(due);
      due_index[flit_stack].push_back(flit_index);
    end
  endfunction

  function automatic void check_ingress(longint latency, int stack, int index);
    if (latency < 5)
      fail($sformatf("link: stack %0d flit %0d left %0d edges after it was taken, minimum 5",
                     stack, index, latency));
    if (ingress_measure) begin
      ingress_samples++;
      if (int'(latency) > ingress_worst)
        ingress_worst = int'(latency);
      if (latency != 5)
        fail($sformatf("link: uncontended ingress latency %0d for stack %0d flit %0d, expected 5",
                       latency, stack, index));
    end
  endfunction

  // Weighted round robin, checked while both stacks are always eligible
  function automatic void arbitrate(int stack);
    int predicted;
    predicted = (arb_count < effective_weight(arb_current)) ? arb_current : 1 - arb_current;
    if (order_check)
      order_checked++;
    if (order_check && stack != predicted) begin
      fail($sformatf("link: stack %0d granted, weights %0d:%0d, current %0d count %0d",
                     stack, weight[0], weight[1], arb_current, arb_count));
    end
    if (stack == arb_current)
      arb_count = (arb_count + 1 < effective_weight(stack)) ? arb_count + 1
                                                             : effective_weight(stack);
    else begin
      arb_current = stack;
      arb_count   = 1;
    end
  endfunction

  // ==========================================================================
  // Acknowledgment messages
  // ==========================================================================

  function automatic void take_message(longint when);
    int  stack;
    int  distance;
    int  window;
    int  index;
    stack    = int'(ack_stack);
    if (trace)
      $display("trace %0d: %s stack %0d sequence %0d", when, ack_nak ? "NAK" : "ACK",
               stack, ack_seq);
    distance = int'(8'(ack_seq - 8'(last_ack[stack])));
    window   = hi[stack] - last_ack[stack];

    if (distance > window) begin
      if (distance <= window + 2 && first_taken[stack] > hi[stack] + 1)
        fail($sformatf("bench: message %0d for stack %0d on the edge of the window",
                       ack_seq, stack));
      ack_error[stack] = 1'b1;
      return;
    end

    index = last_ack[stack] + distance;
    if (ack_nak) begin
      nak_t entry;
      entry.when   = when;
      entry.target    = index + 1;
      entry.prior_ack = last_ack[stack];
      entry.stack  = stack[0];
      entry.clean  = !busy() && unresolved.size() == 0 && !measuring[0] && !measuring[1];
      unresolved.push_back(entry);
      nak_edge       = when;
      blocked[stack] = 1'b1;
      measuring[stack] = 1'b0;
    end else if (!blocked[stack])
      allowed[stack] = index + 1;
    last_ack[stack] = index;
  endfunction

  // A flit started by the edge N that takes a NAK shows its first half by
  // N+3, and a flit that the NAK can change shows it at N+4 or later. The
  // NAK is therefore judged at N+4, when LS at N is known.
  function automatic void resolve(nak_t entry);
    int stack;
    stack = int'(entry.stack);
    next_index[stack] = entry.target;
    if (entry.target <= hi[stack]) begin
      if (!replaying[stack] && !ended_early[stack])
        replay_starts++;
      else
        replay_restarts++;
      if (!replaying[stack]) begin
        replay_order.push_back(stack);
        order_free[stack] = ended_early[stack];
      end
      ended_early[stack] = 1'b0;
      replaying[stack]   = 1'b1;
      replay_last[stack] = hi[stack];
      if (entry.clean && unresolved_for(stack) == 0) begin
        bit idle;
        bit full;
        idle = 1'b1;
        full = 1'b1;
        for (longint t = entry.when - 2; t <= entry.when + 3; t++) begin
          if (beat_kind[slot(t)] != 0 && t >= entry.when - 1)
            idle = 1'b0;
          if (beat_kind[slot(t)] == 0)
            full = 1'b0;
        end
        measuring[stack]     = 1'b1;
        measure_edge[stack]  = entry.when;
        measure_kind[stack]  = idle ? 1 : (full ? 2 : 0);
        measure_phase[stack] = beat_kind[slot(entry.when)];
        measure_exact[stack] = (entry.when - replayed_edge > 8);
      end
    end else if (replaying[stack])
      release_stack(stack);
    else if (unresolved_for(stack) == 0) begin
      blocked[stack] = 1'b0;
      allowed[stack] = last_ack[stack] + 1;
    end
  endfunction

  // Next message on ack_*: directed, random NAK, stale, or acknowledgment
  function automatic void drive_message();
    logic [9:0] message;
    bit         chosen;
    chosen = 1'b0;

    if (!live) begin
      if (directed.size() > 0) begin
        message = directed.pop_front();
        chosen  = 1'b1;
      end else if (flight_edge.size() > 0 && flight_edge[0] <= cycle) begin
        void'(flight_edge.pop_front());
        message = flight_message.pop_front();
        chosen  = 1'b1;
      end
    end else begin
      flight_edge.delete();
      flight_message.delete();
      if (directed.size() > 0) begin
        message = directed.pop_front();
        chosen  = 1'b1;
      end
      if (!chosen && nak_rate > 0 && int'($urandom % 10000) < nak_rate) begin
        int stack;
        stack = int'($urandom % 2);
        if (hi[stack] > last_ack[stack]) begin
          int index;
          index   = last_ack[stack] + int'($urandom % (hi[stack] - last_ack[stack]));
          message = {1'b1, stack[0], 8'(index)};
          chosen  = 1'b1;
        end
      end
      if (!chosen && stale_rate > 0 && int'($urandom % 10000) < stale_rate) begin
        int stack;
        stack   = int'($urandom % 2);
        message = {1'($urandom), stack[0], 8'(last_ack[stack] - 1 - int'($urandom % 64))};
        chosen  = 1'b1;
      end
      for (int turn = 0; turn < 2 && !chosen; turn++) begin
        int stack;
        int index;
        stack = (jitter > 0) ? int'($urandom % 2) ^ turn : int'(take_turn) ^ turn;
        index = -1;
        while (due_edge[stack].size() > 0 && due_edge[stack][0] <= cycle) begin
          void'(due_edge[stack].pop_front());
          index = due_index[stack].pop_front();
        end
        if (index > last_ack[stack] && index <= hi[stack]) begin
          message = {1'b0, stack[0], 8'(index)};
          chosen  = 1'b1;
        end
      end
      take_turn = !take_turn;
    end

    if (chosen) begin
      ack_valid <= 1'b1;
      {ack_nak, ack_stack, ack_seq} <= message;
    end else begin
      ack_valid <= 1'b0;
      {ack_nak, ack_stack, ack_seq} <= 10'($urandom);
    end
  endfunction

  // ==========================================================================
  // Edge process
  // ==========================================================================

  always @(posedge clk) begin
    longint when;
    when = cycle;
    reset_history = {reset_history[1:0], rst_n};
    live = &reset_history;

    if (!rst_n && reset_history[1]) begin
      // Link reset: messages already on their way still arrive
      for (int x = 0; x < 2; x++) begin
        while (due_edge[x].size() > 0) begin
          flight_edge.push_back(due_edge[x].pop_front());
          flight_message.push_back({1'b0, x[0], 8'(due_index[x].pop_front())});
        end
      end
      clear();
    end

    if (!live && cycle < 4) begin
      // Nothing is judged before the reset has reached the synchronisers
    end else if (!live) begin
      if (link_valid)
        fail("link_valid high during core reset");
      if (sa_credit != 8'd0 || sb_credit != 8'd0)
        fail("credit returned during core reset");
      if (sa_ready || sb_ready)
        fail("stack ready high during core reset");
    end else begin

      // Link beat driven at the previous edge
      beat_kind[slot(when - 1)] = 0;
      if (in_flit) begin
        in_flit = 1'b0;
        if (!link_valid)
          fail($sformatf("link: stack %0d flit %0d has no second half", flit_stack, flit_index));
        else begin
          beat_kind[slot(when - 1)] = 2;
          link_beats++;
          second_half(when - 1);
        end
      end else if (link_valid) begin
        beat_kind[slot(when - 1)] = 1;
        link_beats++;
        in_flit = 1'b1;
        first_half(when - 1);
      end

      // Credits
      for (int x = 0; x < 2; x++) begin
        int value;
        value = int'((x == 0) ? sa_credit : sb_credit);
        if (value != 0) begin
          if (granted[x])
            credits[x] += value;
          else if (grant_expect[x] < 0)
            fail($sformatf("stack %0d: %0d credits returned before any grant", x, value));
          else begin
            if (value != grant_expect[x])
              fail($sformatf("stack %0d: grant of %0d credits, allotment %0d",
                             x, value, grant_expect[x]));
            granted[x] = 1'b1;
          end
        end
        // Frees held by a replay are released a few edges before the
        // replay's last flit shows on the link, so the bound is taken
        // against credits eight edges old.
        credit_history[x][slot(when)] = credits[x];
        if (credit_history[x][slot(when - 8)] > allowed[x])
          fail($sformatf("stack %0d: %0d credits returned, %0d flits freed",
                         x, credit_history[x][slot(when - 8)], allowed[x]));
      end

      // Message on ack_*
      if (ack_valid)
        take_message(when);

      // NAKs that can now be judged
      while (unresolved.size() > 0 && unresolved[0].when + 4 <= when)
        resolve(unresolved.pop_front());

    end

    drive_message();
  end

endmodule
