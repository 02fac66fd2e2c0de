// ============================================================================
// d2d_tx_tb_traffic.svh : workload, latency, replay and acknowledgment runs
// ============================================================================

  // ==========================================================================
  // Flit bursts
  // ==========================================================================

  // Send flits from one stack and wait until all have left on the link
  task automatic send_and_wait(input int stack, input int count);
    int     last;
    longint limit;
    last  = ((stack == 0) ? stack_a.index : stack_b.index) + count - 1;
    send_flits(stack, count);
    limit = cycle + 200 + 8 * count;
    while (link.hi[stack] < last && cycle < limit)
      tick();
    wait_quiet();
  endtask

  task automatic send_both_and_wait(input int count_a, input int count_b);
    int     last_a;
    int     last_b;
    longint limit;
    last_a = stack_a.index + count_a - 1;
    last_b = stack_b.index + count_b - 1;
    send_flits(0, count_a);
    send_flits(1, count_b);
    limit = cycle + 200 + 8 * (count_a + count_b);
    while ((link.hi[0] < last_a || link.hi[1] < last_b) && cycle < limit)
      tick();
    wait_quiet();
  endtask

  // ==========================================================================
  // workload: both stacks at full offered load, no NAKs
  // ==========================================================================

  task automatic test_workload();
    longint first;
    longint beats;
    int     window;
    real    start;

    start_up();
    link.round_trip = 2 * slots - 64;
    set_load(100, 100);

    // Steady state once the first acknowledgments have returned credits
    wait_cycles(2 * slots + 300);
    link.order_check = 1'b1;
    window = 8000;
    first  = link.link_beats;
    start  = $realtime;
    wait_cycles(window);
    beats = link.link_beats - first;
    link.order_check = 1'b0;

    // The window bounds let the power check take the steady state alone
    $display("FIGURE beats_per_cycle %0.4f", real'(beats) / real'(window));
    $display("FIGURE workload_start_ns %0.1f", start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (beats < longint'(window))
      fail($sformatf("%0d beats in %0d cycles with both stacks at full load", beats, window));

    drain();
    check_counters();
  endtask

  // ==========================================================================
  // latency: single flits on an idle pipeline
  // ==========================================================================

  task automatic test_latency();
    start_up();
    link.round_trip = 16;
    wait_cycles(20);

    link.ingress_measure = 1'b1;
    for (int i = 0; i < 24; i++) begin
      send_and_wait(int'($urandom % 2), 1);
      wait_cycles(4 + int'($urandom % 8));
    end
    link.ingress_measure = 1'b0;

    if (link.ingress_samples != 48)
      fail($sformatf("%0d ingress latency samples, expected 48", link.ingress_samples));
    $display("FIGURE ingress_latency_cycles %0d", link.ingress_worst);

    drain();
    check_counters();
  endtask

  // ==========================================================================
  // replay_latency: NAKs on an idle pipeline and in back-to-back traffic
  // ==========================================================================

  // Stack A sends back to back and B is idle. NAK A is followed by an
  // out-of-window NAK of A, which the block drops. The NAK is taken at two
  // consecutive edges for both flit phases, and the dropped NAK is swept so
  // that one step takes it at the boundary of the first replay read.
  task automatic stale_nak_at_first_read();
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 1; offset < 4; offset++) begin
        int     a;
        longint when;

        stack_a.flit_limit = -1;
        stack_a.load       = 100;
        wait_cycles(20 + phase);
        a    = link.hi[0] - 2;
        when = cycle + 3;
        send_at(when,          1'b1, 0, a);
        send_at(when + offset, 1'b1, 0, a - 40);
        stack_a.load = 0;
        wait_quiet();
        acknowledge_all();
      end
    end
  endtask

  // A replay of 24 flits on an idle pipeline, with an out-of-window NAK of
  // A swept over two read boundaries. The replay must carry on without an
  // idle cycle.
  task automatic stale_nak_in_replay();
    for (int delay = 6; delay < 10; delay++) begin
      int     a;
      longint when;

      send_and_wait(0, 24);
      a    = link.last_ack[0];
      when = cycle + 3;
      send_at(when,         1'b1, 0, a);
      send_at(when + delay, 1'b1, 0, a - 40);
      wait_quiet();
      acknowledge_all();
    end
  endtask

  // Both stacks fill the buffer with no acknowledgment, and every flit in
  // turn is then the first flit of a replay on an idle pipeline. Slots are
  // granted lowest first, so only a full buffer puts the first replayed
  // flit in the top slots.
  task automatic naks_over_full_buffer();
    int first [2];
    int count [2];

    first[0] = link.last_ack[0] + 1;
    first[1] = link.last_ack[1] + 1;
    count[0] = stack_a.balance_limit;
    count[1] = stack_b.balance_limit;
    send_both_and_wait(count[0], count[1]);
    for (int x = 0; x < 2; x++)
      if (link.hi[x] != first[x] + count[x] - 1)
        fail($sformatf("bench: stack %0d sent flits %0d to %0d, expected %0d to %0d",
                       x, first[x], link.hi[x], first[x], first[x] + count[x] - 1));

    for (int offset = 0; offset < slots; offset++) begin
      for (int x = 0; x < 2; x++) begin
        if (offset < count[x]) begin
          link.send(1'b1, x, first[x] + offset - 1);
          wait_quiet();
        end
      end
    end
    acknowledge_all();
  endtask

  task automatic test_replay_latency();
    start_up();
    link.round_trip = 2 * slots - 64;

    // Idle pipeline
    link.auto_ack = '{1'b0, 1'b0};
    for (int i = 0; i < 4; i++) begin
      int stack;
      stack = i % 2;
      send_and_wait(stack, 4);
      wait_cycles(6 + i);
      link.send(1'b1, stack, link.hi[stack] - 2);
      wait_quiet();
    end
    acknowledge_all();

    // NAKs over a full buffer
    naks_over_full_buffer();

    // Dropped NAKs at replay reads
    stale_nak_at_first_read();
    stale_nak_in_replay();

    // Back-to-back traffic, NAKs at both flit phases
    link.auto_ack = '{1'b1, 1'b1};
    set_load(100, 100);
    wait_cycles(300);
    for (int i = 0; i < 24; i++) begin
      int stack;
      int index;
      longint limit;
      limit = cycle + 2000;
      while ((link.busy() || link.unresolved.size() > 0) && cycle < limit)
        tick();
      wait_cycles(30 + int'($urandom % 4));
      stack = int'($urandom % 2);
      index = link.hi[stack] - 3;
      if (index < link.last_ack[stack])
        index = link.last_ack[stack];
      if (index < link.hi[stack])
        link.send(1'b1, stack, index);
      wait_cycles(8);
    end

    if (link.replay_worst_kind[1] == 0)
      fail("no replay measured on an idle pipeline");
    if (link.replay_phase_seen[1] == 0 || link.replay_phase_seen[2] == 0)
      fail($sformatf("back-to-back replays measured at %0d first-half and %0d second-half phases",
                     link.replay_phase_seen[1], link.replay_phase_seen[2]));
    $display("replay latency: idle %0d, back-to-back %0d, other %0d",
             link.replay_worst_kind[1], link.replay_worst_kind[2], link.replay_worst_kind[0]);
    $display("FIGURE replay_latency_cycles %0d", link.replay_worst);

    drain();
    check_counters();
  endtask

  // ==========================================================================
  // nak_restart: a second NAK for the same stack during its replay
  // ==========================================================================

  task automatic test_nak_restart();
    start_up();
    link.auto_ack = '{1'b0, 1'b0};

    for (int delay = 0; delay < 14; delay++) begin
      for (int variant = 0; variant < 4; variant++) begin
        int     base;
        int     last;
        int     second;
        longint when;

        send_and_wait(0, 10);
        base = link.last_ack[0] + 1;
        last = link.hi[0];
        case (variant)
          0:       second = base;
          1:       second = base + 3;
          2:       second = last - 1;
          default: second = last;
        endcase

        // Stack B offers flits that must wait for the replay
        if (delay % 2 == 1)
          send_flits(1, 3);

        when = cycle + 3;
        send_at(when, 1'b1, 0, base);
        send_at(when + 1 + delay, 1'b1, 0, second);
        wait_quiet();
        acknowledge_all();
      end
    end
    if (link.ack_error[0] || link.ack_error[1])
      fail("bench: a message of this run fell outside the window");

    drain();
    check_counters();
  endtask

  // ==========================================================================
  // acks: consecutive, repeated, overlapping and out-of-window messages
  // ==========================================================================

  task automatic test_acks();
    int     a;
    int     b;
    longint when;

    start_up();
    link.auto_ack = '{1'b0, 1'b0};
    send_both_and_wait(12, 12);
    a = link.last_ack[0] + 1;
    b = link.last_ack[1] + 1;

    // Consecutive acknowledgments, alternating stacks
    when = cycle + 3;
    send_at(when,     1'b0, 0, a + 2);
    send_at(when + 1, 1'b0, 1, b + 1);
    send_at(when + 2, 1'b0, 0, a + 4);
    send_at(when + 3, 1'b0, 1, b + 5);
    send_at(when + 4, 1'b0, 0, a + 7);
    wait_settled();

    // Acknowledgment then NAK in the next cycle
    when = cycle + 3;
    send_at(when,     1'b0, 0, a + 8);
    send_at(when + 1, 1'b1, 0, a + 9);
    wait_quiet();
    wait_settled();

    // Repeated and overlapping acknowledgments
    when = cycle + 3;
    send_at(when,     1'b0, 1, b + 5);
    send_at(when + 1, 1'b0, 1, b + 5);
    send_at(when + 2, 1'b0, 1, b + 9);
    send_at(when + 3, 1'b0, 1, b + 9);
    wait_settled();

    // NAK then acknowledgment of a flit that the replay resends
    when = cycle + 3;
    send_at(when,     1'b1, 1, b + 9);
    send_at(when + 1, 1'b0, 1, b + 11);
    wait_quiet();
    wait_settled();

    // NAK for one stack, then messages for both while it replays
    send_both_and_wait(6, 6);
    when = cycle + 3;
    send_at(when,     1'b1, 0, a + 12);
    send_at(when + 1, 1'b0, 1, b + 14);
    send_at(when + 2, 1'b0, 0, a + 15);
    send_at(when + 3, 1'b0, 1, b + 15);
    wait_quiet();
    wait_settled();
    acknowledge_all();
    check_status();

    // Eager acknowledgments in full traffic, nearly one message per cycle
    link.auto_ack   = '{1'b1, 1'b1};
    link.round_trip = 6;
    set_load(100, 100);
    wait_cycles(1500);
    drain();

    // Out-of-window messages: behind LA, one past LS, far past LS
    link.auto_ack = '{1'b0, 1'b0};
    send_both_and_wait(4, 4);
    a = link.last_ack[0];
    when = cycle + 3;
    send_at(when,     1'b0, 0, a - 1);
    send_at(when + 1, 1'b1, 0, link.hi[0] + 1);
    send_at(when + 2, 1'b0, 0, a + 1);
    wait_cycles(30);
    if (!link.ack_error[0] || link.ack_error[1])
      fail("bench: out-of-window messages for stack A not recorded");
    check_status();
    send_at(cycle + 3, 1'b0, 1, link.hi[1] + 40);
    wait_cycles(30);
    acknowledge_all();

    drain();
    check_counters();
  endtask

  // ==========================================================================
  // replay_end: the end of a replay meets pending and new messages
  // ==========================================================================

  task automatic test_replay_end();
    longint when;
    int     starts;

    start_up();
    link.auto_ack = '{1'b0, 1'b0};

    // NAK A9, NAK B19, then ACK B20: B20 stays until B's replay ends
    send_both_and_wait(20, 22);
    when = cycle + 3;
    send_at(when,     1'b1, 0, 9);
    send_at(when + 1, 1'b1, 1, 19);
    send_at(when + 2, 1'b0, 1, 20);
    wait_quiet();
    acknowledge_all();

    // Replay of A ends with acknowledgments pending for both stacks and a
    // new message, swept over the cycles around the end
    for (int offset = 0; offset < 16; offset++) begin
      int a;
      int b;
      a = link.last_ack[0];
      b = link.last_ack[1];
      send_both_and_wait(8, 8);
      when = cycle + 3;
      send_at(when,     1'b1, 0, a + 2);
      send_at(when + 1, 1'b0, 1, b + 1);
      send_at(when + 2, 1'b1, 1, b + 3);
      send_at(when + 3, 1'b0, 1, b + 5);
      send_at(when + 4, 1'b0, 0, a + 4);
      if (offset % 2 == 0)
        send_at(when + 5 + offset, 1'b0, 1, b + 7);
      else
        send_at(when + 5 + offset, 1'b0, 0, a + 6);
      wait_quiet();
      acknowledge_all();
    end

    // NAKs of LS meeting a replay: for the other stack while it is idle,
    // while its NAK waits, for the replaying stack while another NAK of
    // its own is pending, and for the replaying stack with the other
    // stack waiting
    for (int variant = 0; variant < 4; variant++) begin
      for (int delay = 0; delay < 6; delay++) begin
        int a;
        int b;
        a = link.last_ack[0];
        b = link.last_ack[1];
        send_both_and_wait(8, 8);
        when = cycle + 3;
        send_at(when, 1'b1, 0, a + 1);
        case (variant)
          0: send_at(when + 1 + delay, 1'b1, 1, b + 8);
          1: begin
            send_at(when + 1, 1'b1, 1, b + 2);
            send_at(when + 2 + delay, 1'b1, 1, b + 8);
          end
          2: begin
            send_at(when + 1 + delay, 1'b1, 0, a + 3);
            send_at(when + 2 + delay, 1'b1, 1, b + 8);
          end
          default: begin
            send_at(when + 1, 1'b1, 1, b + 2);
            send_at(when + 2 + delay, 1'b1, 0, a + 8);
          end
        endcase
        wait_quiet();
        acknowledge_all();
      end
    end

    // NAKs while A's replay waits for A's last admitted beat to be
    // written: a NAK of B waits behind A and a NAK of LS_B cancels it, or
    // A restarts before its first read while B's NAK of LS_B frees B
    for (int variant = 0; variant < 2; variant++) begin
      for (int delay = 0; delay < 4; delay++) begin
        int b;
        int index;
        send_and_wait(1, 4);
        b = link.hi[1];
        stack_a.flit_limit = -1;
        stack_a.load       = 100;
        wait_cycles(20 + delay);
        index = link.hi[0] - 2;
        when  = cycle + 3;
        send_at(when, 1'b1, 0, index);
        if (variant == 0) begin
          send_at(when + 1, 1'b1, 1, b - 2);
          send_at(when + 2, 1'b1, 1, b);
        end else begin
          send_at(when + 1, 1'b1, 0, index + 1);
          send_at(when + 2, 1'b1, 1, b);
        end
        stack_a.load = 0;
        wait_quiet();
        acknowledge_all();
      end
    end

    // NAKs for both stacks within a few cycles in back-to-back traffic,
    // before either replay can read: A's replay runs first, then B's
    for (int delay = 0; delay < 8; delay++) begin
      stack_a.flit_limit = -1;
      stack_b.flit_limit = -1;
      set_load(100, 100);
      wait_cycles(30 + delay % 2);
      when = cycle + 3;
      send_at(when, 1'b1, 0, link.hi[0] - 3);
      send_at(when + 1 + delay / 2, 1'b1, 1, link.hi[1] - 3);
      set_load(0, 0);
      wait_quiet();
      acknowledge_all();
    end

    // NAK 255 right after a core reset replays from flit 0
    core_reset();
    wait_grant(release_ns + 2.0 * period_ns);
    send_both_and_wait(4, 3);
    when = cycle + 3;
    send_at(when,     1'b1, 0, 255);
    send_at(when + 1, 1'b1, 1, 255);
    wait_quiet();
    if (link.replay_starts != 2)
      fail($sformatf("%0d replays after NAK 255 for both stacks, expected 2", link.replay_starts));
    acknowledge_all();

    // NAK with s = LS resends nothing and frees every flit
    send_and_wait(0, 5);
    starts = link.replay_starts;
    send_at(cycle + 3, 1'b1, 0, link.hi[0]);
    wait_cycles(10);
    wait_settled();
    if (link.replay_starts != starts)
      fail("NAK of the last flit sent started a replay");
    if (link.ack_error[0] || link.ack_error[1])
      fail("bench: a message of this run fell outside the window");

    restart_behind_waiting();
    stale_nak_behind_waiting();
    stale_nak_at_waiting_start();

    drain();
    check_counters();
  endtask

  // ==========================================================================
  // random: random traffic, NAKs, stale messages and pauses
  // ==========================================================================

  task automatic test_random();
    start_up();

    for (int phase = 0; phase < 8; phase++) begin
      link.round_trip = 16 + int'($urandom % (2 * slots - 80));
      link.jitter     = 1 + int'($urandom % 32);
      link.nak_rate   = int'($urandom % 60);
      link.stale_rate = int'($urandom % 8);
      stack_a.pause_percent = int'($urandom % 25);
      stack_b.pause_percent = int'($urandom % 25);
      stack_a.pause_max     = 1 + int'($urandom % 24);
      stack_b.pause_max     = 1 + int'($urandom % 24);
      set_load(10 + int'($urandom % 91), 10 + int'($urandom % 91));
      write_reg(REG_WEIGHT, {16'd0, 8'($urandom % 5), 8'($urandom % 5)});
      if (phase == 5) begin
        write_reg(REG_CTRL, 32'd0);
        wait_cycles(200 + int'($urandom % 200));
        write_reg(REG_CTRL, 32'd1);
      end
      wait_cycles(1500 + int'($urandom % 1000));
    end

    drain();
    check_counters();
  endtask
