.. ============================================================================
.. bench.rst : testbench, coverage and mutant results
.. ============================================================================

======================================
Testbench, coverage and mutant results
======================================

1. Run
======

``make bench`` (``signoff run --only lock,design,bench,mutants,coverage``)
was run on a clean clone of commit 3ea4bf9, as CI runs it, with 8 cores.
The twelve runs of the testbench take about 2 s together, and the whole
command about 5 minutes.

.. table:: Results

   ==========  ==================  =================================================
   Check       Result              Figures
   ==========  ==================  =================================================
   design      14 of 14 passed
   bench       16 of 16 passed     beats_per_cycle 1.0000, ingress latency 5,
                                   replay latency 6
   coverage    3 of 3 passed       lines and branches at or above 90%
   mutants     2 of 2 passed       30 of 30 caught over all modules, 17 of 20 in
                                   control logic (one proved equivalent)
   ==========  ==================  =================================================

The figures printed by the bench are listed below.

.. code-block:: text

   figures: bench_beats_per_cycle=1 bench_workload_start_ns=890.7 bench_workload_end_ns=8170.7
            bench_ingress_latency_cycles=5 bench_replay_latency_cycles=6

2. Faults found by the bench
============================

The bench found one fault in the RTL. A NAK that named the last sent flit of
a stack during that stack's replay let the replay run on through flits that
the NAK had already acknowledged. The replay engine now ends the replay
after the started flit, and the interface datasheet states the rule.

Two other failures were settled in the datasheet, not in the RTL. An APB
access held over presetn completes at the fourth pclk edge after presetn
rises, because pready is a flop output. A flit that starts at the edge that
takes a NAK counts as started before the NAK and is completed.

The directed sequences for the surviving mutants (section 3) found a second
fault. An out-of-window NAK for the stack of the next replay read, taken at
the edge at which that read would be issued, held the read for one cycle.
The replay engine looked up a NAK for the stack of its next read at once,
and that lookup (lookup_msg in d2d_tx_replay.sv) was not qualified by the
window check, so the dropped NAK kept issue_key low. When NAK A was taken
while the arbiter register held a first half of A, the first replayed beat
of A left 7 edges after NAK A, against the bound of 6 in the interface
datasheet, section 5.6. Later reads of a replay were held the same way and
left an idle cycle inside the replay. Commit 76681dd mends it: the key and
the NAK are looked up in parallel, and the window result only selects the
read address and blocks the read of the key when the NAK is accepted or
cancels the replay.

The bench now runs the failing cases by default (interface datasheet,
section 9.1, case 9) and checks the exact latency of the specification's
replay latency table where no replayed beat is near the NAK, and that
replayed flits follow with no idle cycle, also from one replay to the one
that waited behind it. That last rule is stricter than the datasheet's
allowance of one idle cycle before a waiting replay, and it is not judged
within eight edges of an in-window NAK. It held in every run made,
including the random run with seeds 1 to 30. The lines below are from the
bench with ``+trace`` on the replay engine of commit a0efce6, run by hand
on a Verilator build.

.. code-block:: text

   trace 795: NAK stack 0 sequence 59
   trace 797: NAK stack 0 sequence 19
   trace 802: link first half stack 0 sequence 60, expected flit 60
   ERROR at edge 803: link: replay latency 7 for stack 0, bound 6
   trace 938: NAK stack 0 sequence 79
   trace 944: NAK stack 0 sequence 39
   trace 946: link first half stack 0 sequence 82, expected flit 82
   trace 949: link first half stack 0 sequence 83, expected flit 83
   ERROR at edge 950: link: replayed stack 0 flit 83 starts 3 edges after stack 0 flit 82, expected 2
   trace 6160: NAK stack 1 sequence 62
   trace 6162: link first half stack 0 sequence 108, expected flit 108
   trace 6165: link first half stack 1 sequence 104, expected flit 104
   ERROR at edge 6166: link: replayed stack 1 flit 104 starts 3 edges after stack 0 flit 108, expected 2

The results of the two replay runs on each engine are listed below.

.. table:: Dropped-NAK cases before and after commit 76681dd

   ==============  ==============================  ==============================
   Run             Engine of a0efce6               Engine of 76681dd
   ==============  ==============================  ==============================
   replay_latency  4 errors, replay latency 7      pass, replay latency 6
   replay_end      3 errors                        pass
   ==============  ==============================  ==============================

Every other run of the bench passed on both engines. On 76681dd
replay_latency and replay_end also passed with SLOTS set to 96 in a copy of
the top module. A dropped NAK still raises stop and holds off a first half
at the next edge, as the interface datasheet, section 5.3, specifies.

3. Surviving mutants
====================

Three control mutants survived the run of section 1. The tool's notes are
given below.

.. code-block:: text

   survivor 98 (control): rtl/d2d_tx_replay.sv:81: u_replay.cancel_next[27] stuck at 1
   survivor 107 (control): rtl/d2d_tx_replay.sv:251: u_replay.cancel_next[0] stuck at 1
   survivor 108 (control): rtl/d2d_tx_ingress.sv:99: u_ingress_b.head_second_next stuck at 0

Survivors 98 and 107 are now caught by two directed sequences at the end of
the replay_end run (``tb/d2d_tx_tb_waiting.svh``). Survivor 108 changes no
output, which is proved with SymbiYosys (``formal/flit_ready_b.sby``).

``signoff run signoff/d2d_tx.toml --only bench,mutants`` was run with 3
cores on the working tree of commit 22baa31 with these files, and its
results are listed below. The bench check took 99 s and the mutants check
290 s. Coverage, gate-level simulation and the four-state check were not
run.

.. table:: Bench and mutants with the directed sequences

   ==========  ==================  =================================================
   Check       Result              Figures
   ==========  ==================  =================================================
   bench       16 of 16 passed     beats_per_cycle 1.0000, ingress latency 5,
                                   replay latency 6, twelve runs in 2.9 s
                                   (2.2 s without the new sequences)
   mutants     2 of 2 passed       30 of 30 caught over all modules, 19 of 20 in
                                   control logic (one proved equivalent by the
                                   tool), survivor 108 left
   ==========  ==================  =================================================

The outcome for each survivor is given below, followed by the first lines
with which the mutants check caught 98 and 107.

.. table:: Outcome by survivor

   ========  ==========================================  ================================
   Survivor  Change                                      Outcome
   ========  ==========================================  ================================
   98        cancel_key takes resume[1] for a restart    caught by test=replay_end
   107       state.first_waiting held at 1               caught by test=replay_end
   108       b_flit_ready ignores the head half          proved equivalent, still listed
                                                         by the tool
   ========  ==========================================  ================================

.. code-block:: text

   98:  ERROR at edge 5281: link: stack 0 sequence 33, expected 39 (flit 39)
   107: ERROR at edge 5603: link: replay of stack 1 before the replay of stack 0, whose NAK came first

Survivor 98 changes the sequence number of a restart that becomes the next
read through a NAK of LS_B. This needs A's replay active, A's own restart
waiting and a NAK of LS_B in the same cycle. A restart NAK normally becomes
the next read at once, because it names the stack of that read. It waits
only when it is taken at the second half of A's last replayed flit while B
waits, since the next read is then B's start. The NAK of LS_B in the next
cycle cancels B and leaves A's restart as the next read. The earlier
directed NAKs never had B waiting at that point. The new sequence sweeps the
restart NAK over a replay of three flits, and on the mutant A is resumed at
B's sequence number, which the link check reports as a wrong sequence.

Survivor 107 makes B start first whenever both stacks wait with no replay
running. Both can wait only when their NAKs are taken in the two cycles in
which the arbiter register still holds the last flit that started, and the
choice is made only if the first read is then held at the next boundary. An
out-of-window NAK for A holds it without changing the waiting stacks, and it
is the only message found by reading the RTL that does so. These conditions
were worked out from the RTL and not proved. On the mutant B's replay then
runs first, which the link check reports against the order of the NAKs.
The same sequence showed the fault of section 2.

Survivor 108 raises b_flit_ready whenever ingress B holds two beats, even
with a second half at its head. The head holds a second half only in the
cycle after its first half was taken, in which the arbiter takes the second
half without reading b_flit_ready, so no output changes. The proof is a
sequential equivalence of a cut of ingress B and the arbiter, with every
input from the rest of the block free and no assumption, against a copy to
which the yosys script applies the mutation. The data outputs are replaced
in the compare by the selects that load and read the gated data registers
(write_select, read_select, load, second_due and select_b), so those
registers drop out. abc pdr proves it in about 3 s, and the fault task,
which reads the same input as 1, ends in a counterexample at step 3. The
tool's own proof on the whole design reached its frame limit with no
difference found, so the tool still lists 108 as a survivor.
``formal/formal.mk`` holds the targets ``formal`` and ``formal-fault``.

The parallel lookup of commit 76681dd drew two new mutants that survived
the bench, on the compare of the NAK lookup (the tool's notes below). Each
changes only the lookup of one slot, 112 and 127, and no run held the first
flit of a NAK's replay in a slot that high, since slots are granted lowest
first.

.. code-block:: text

   survivor 15 (all): rtl/d2d_tx_replay.sv:119: 'tag_seq[slot] == msg_resume' stuck at 0, in the logic of u_replay.match_msg
   survivor 18 (all): rtl/d2d_tx_replay.sv:119: 'tag_seq[slot] == msg_resume' stuck at 1, in the logic of u_replay.match_msg

The replay_latency run now fills the buffer from both stacks with no
acknowledgment and makes every flit in turn the first flit of a replay on
an idle pipeline, so that the NAK lookup reads every slot. A probe bound
into the replay engine in a build of its own showed each of the 128 slots
read once through the NAK lookup. ``signoff run --only bench,mutants`` on
the working tree with this sequence then caught 30 of 30 mutants over all
modules with no survivor (before it, 28 of 30), and the two mutants fail
the run at edges 9689 and 975. The sequence adds about 0.14 s of CPU time
to the run. In that run the control mutant that holds cancel_next[0] at 1
was set aside by the tool's rule after its proof was cut off, where an
earlier run with more free cores had proved it equivalent. The tool's time
limit makes that outcome depend on the load.
