// ============================================================================
// d2d_tx_tb_waiting.svh : NAKs that meet while both stacks wait
// ============================================================================

  // ==========================================================================
  // Restart of A at the end of its replay, B waiting, then NAK of LS_B
  // ==========================================================================

  // Flits are numbered from the last acknowledged one of each stack. NAK A5
  // replays A6 to A8 and NAK B2 waits behind it. The restart NAK A6 is swept
  // over the replay, so that one step takes it at the second half of A8,
  // when the next read is already B's. The NAK of LS_B in the next cycle
  // leaves A's restart alone, and A must resume at A7.
  task automatic restart_behind_waiting();
    for (int delay = 2; delay < 10; delay++) begin
      int     a;
      int     b;
      int     b_nak;
      longint when;

      a = link.last_ack[0];
      b = link.last_ack[1];
      send_both_and_wait(8, 8);

      // The resume numbers of A and B must differ, or a read of the wrong
      // one would go unseen
      b_nak = (8'(b + 3) == 8'(a + 7)) ? b + 1 : b + 2;

      when = cycle + 3;
      send_at(when,             1'b1, 0, a + 5);
      send_at(when + 1,         1'b1, 1, b_nak);
      send_at(when + delay,     1'b1, 0, a + 6);
      send_at(when + delay + 1, 1'b1, 1, b + 8);
      wait_quiet();
      acknowledge_all();
    end
  endtask

  // ==========================================================================
  // Both stacks wait before the first read, then a stale NAK of A
  // ==========================================================================

  // One flit of A starts on a quiet pipeline, with B2 unacknowledged. NAK A
  // and NAK B are taken while the arbiter register still holds the flit, so
  // both wait with no replay running, and an out-of-window NAK of A is taken
  // at the next boundary. A's replay must run first and its first beat must
  // leave within the replay latency. The start of the flit is swept, so that
  // one step takes NAK A while its first half is in the arbiter register.
  task automatic stale_nak_behind_waiting();
    for (int lead = 2; lead < 8; lead++) begin
      int     a;
      int     b;
      longint when;

      send_and_wait(1, 2);
      a = link.last_ack[0];
      b = link.last_ack[1];

      when = cycle + 10;
      step_to(when - lead);
      send_flits(0, 1);
      send_at(when + 2, 1'b1, 0, a);
      send_at(when + 3, 1'b1, 1, b);
      send_at(when + 4, 1'b1, 0, a - 40);
      wait_quiet();
      acknowledge_all();
    end
  endtask

  // ==========================================================================
  // Replay of B behind A's, then a stale NAK of B
  // ==========================================================================

  // NAK A1 replays A2 to A6 and NAK B1 waits behind it. An out-of-window NAK
  // of B is swept over the end of A's replay, so that one step takes it at
  // the boundary at which B's first read is issued. B's replay must follow
  // A's with no idle cycle.
  task automatic stale_nak_at_waiting_start();
    for (int delay = 6; delay < 14; delay++) begin
      int     a;
      int     b;
      longint when;

      a = link.last_ack[0];
      b = link.last_ack[1];
      send_both_and_wait(6, 6);

      when = cycle + 3;
      send_at(when,         1'b1, 0, a + 1);
      send_at(when + 1,     1'b1, 1, b + 1);
      send_at(when + delay, 1'b1, 1, b - 40);
      wait_quiet();
      acknowledge_all();
    end
  endtask
