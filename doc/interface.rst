.. ============================================================================
.. interface.rst : d2d_tx ports, registers and behaviour
.. ============================================================================

==========================
d2d_tx interface datasheet
==========================

1. Overview
===========

d2d_tx is the transmit half of a UCIe die-to-die adapter. It takes 256-byte
flits from two protocol stacks (A and B) as two 128-byte beats each, chooses
between the stacks at flit boundaries, stamps each flit with its stack and a
sequence number, fills a CRC-16 into each half, keeps every flit in a replay
buffer until the receive half acknowledges it, and sends one beat per cycle
on the link port. This document states everything that can be seen at the
ports and registers. A testbench can be written from it alone.

The block has one parameter, ``SLOTS``, the number of flits that the replay
buffer holds. Its default is 128 and the accepted range is 96 to 128.

2. Clocks and resets
====================

The block has two clock domains with no phase relation.

.. table:: Clocks and resets

   ============  =========  ===========  ===============================================
   Port          Domain     Active       Function
   ============  =========  ===========  ===============================================
   clk           core       rising       Data path, 0.909 ns (1.1 GHz)
   rst_n         core       low          Core reset, asserted asynchronously
   pclk          APB        rising       Register interface, 10 ns (100 MHz)
   presetn       APB        low          APB reset, asserted asynchronously
   ============  =========  ===========  ===============================================

Each reset is released inside the block through two flops of its own
clock, so the logic behind it leaves reset on the second rising edge of
that clock after the reset port goes high.

3. Ports
========

All signals other than the clocks and resets are sampled or driven on the
rising edge of the clock named in the table below.

.. table:: Port list

   ===========  ====  =====  ======  =====  =================================================
   Port         Dir   Width  Clock   Edge   Function
   ===========  ====  =====  ======  =====  =================================================
   sa_valid     in    1      clk     west   Stack A beat valid
   sa_data      in    1024   clk     west   Stack A beat
   sa_ready     out   1      clk     west   Stack A beat accepted when high with sa_valid
   sa_credit    out   8      clk     west   Flit credits returned to stack A in this cycle
   sb_valid     in    1      clk     west   Stack B beat valid
   sb_data      in    1024   clk     west   Stack B beat
   sb_ready     out   1      clk     west   Stack B beat accepted when high with sb_valid
   sb_credit    out   8      clk     west   Flit credits returned to stack B in this cycle
   link_valid   out   1      clk     east   Link beat valid
   link_data    out   1024   clk     east   Link beat
   ack_valid    in    1      clk     east   Acknowledgment message valid
   ack_nak      in    1      clk     east   1 for a NAK, 0 for an acknowledgment
   ack_stack    in    1      clk     east   Stack of the message (0 for A, 1 for B)
   ack_seq      in    8      clk     east   Sequence number of the message
   psel         in    1      pclk    south  APB select
   penable      in    1      pclk    south  APB enable
   pwrite       in    1      pclk    south  APB write
   paddr        in    12     pclk    south  APB byte address
   pwdata       in    32     pclk    south  APB write data
   prdata       out   32     pclk    south  APB read data
   pready       out   1      pclk    south  APB ready
   pslverr      out   1      pclk    south  APB error
   scan_en      in    1      --      south  Scan shift enable, 0 in functional mode
   scan_in      in    16     --      south  Scan chain inputs
   scan_out     out   16     --      south  Scan chain outputs
   ===========  ====  =====  ======  =====  =================================================

scan_en is held at 0 in functional mode. In the RTL the scan chains are not
yet stitched, scan_in is not read and scan_out is driven low.

4. Flit format
==============

4.1 Beats
---------

A flit is 256 bytes, sent as two beats of 128 bytes: the first half and then
the second half. Byte n of a beat is carried on data bits 8n+7 to 8n. On
each stack port and on the link port the beats alternate first half and
second half, starting with a first half after a core reset.

The stack leaves the bytes listed below at zero. The block writes them, and
never changes any other byte.

.. table:: Fields written by the block

   ======  ===========  ==========  =========================================
   Half    Byte         Bits        Content
   ======  ===========  ==========  =========================================
   first   0            7:0         Stack number (0x00 for A, 0x01 for B)
   first   1            15:8        Sequence number of the flit in its stack
   both    126          1015:1008   CRC bits 7:0 of this half
   both    127          1023:1016   CRC bits 15:8 of this half
   ======  ===========  ==========  =========================================

Nonzero data that a stack places in these bytes is overwritten.

4.2 CRC
-------

Each half carries its own CRC-16 with the generator of UCIe Specification
Revision 1.1, section 3.7: x^16 + x^15 + x^2 + 1 (0x8005). The message is
the 1024 bits of the half after the header is written, taken from data
bit 0 upward, with bytes 126 and 127 read as zero. The register starts at
zero and has no final inversion. In terms of a bit-serial register ``crc``:

.. code-block:: python

   crc = 0
   for i in range(1024):
       bit = (data >> i) & 1 if i < 1008 else 0
       feedback = ((crc >> 15) & 1) ^ bit
       crc = (crc << 1) & 0xFFFF
       if feedback:
           crc ^= 0x8005

Because the message bit enters at the top of the register, the result is
the remainder of the 1024-bit message (bytes 126 and 127 read as zero) times
x^16, divided by the generator. A receiver checks a half by clearing bytes
126 and 127, running the same register, and comparing the result with the
two bytes it cleared.

4.3 Sequence numbers
--------------------

Each stack has its own 8-bit sequence number. The first flit of a stack
after a core reset carries 0, and each later flit of that stack carries the
previous number plus one, modulo 256.

5. Normal operation
===================

5.1 Stack ports
---------------

A beat is transferred at a rising edge of clk where valid and ready are
both high. ready is a flop output. A stack may raise valid at any time and
must hold valid and data until the transfer. It may pause between the two
halves of a flit.

The block holds up to three beats of each stack. It starts a flit only when
it holds both halves, so a stack that pauses between halves delays only
itself.

5.2 Credits
-----------

A stack spends one credit for each flit, when it sends the first half.
sX_credit gives the number of credits returned to stack X in the current
cycle, and is 0 in cycles that return none. The stack adds the value at each
rising edge. A credit shown in the cycle that ends at edge E counts from E,
so a first half whose valid is sampled at E is judged on the balance
without it. When no NAK is taken from edge N-4 to N+2 and no replayed beat
is sent from N-4 to N+3, credits of flits that an acknowledgment taken at
edge N frees count from edge N+6. Otherwise they count from N+6 or later.

After a core reset, the first configuration image that the core receives
with CTRL.ENABLE set grants each stack its allotment from the ALLOT register
as one credit return. This happens once per core reset. The allotments must
sum to at most SLOTS. If they do not, the block grants nothing, sets
STATUS.ALLOT_ERR, and grants on the first later image that has ENABLE set
and a legal sum.

Every later credit returns a replay slot freed by an acknowledgment. Over
any run, the credits returned to a stack after its grant equal the flits of
that stack that acknowledgments have freed.

The block keeps a credit balance for each stack (credits returned minus
first halves accepted). While the balance is 0, ready is held low for a
first half. A stack that raises valid for a first half at a rising edge
where the balance is 0 breaks the protocol: the beat is not taken until a
credit has been returned, and STATUS.CREDIT_ERR_X is set.

5.3 Arbitration
---------------

A stack is eligible at a flit boundary when the block holds both halves of
its next flit. No flit starts while CTRL.ENABLE is low in the core, while a
replay is active or waiting, or while the replay buffer has no free slot.
A NAK taken at edge N also holds off a first half at edge N+1, even when
the NAK is dropped or names LS_X and starts no replay.

The arbiter is weighted round robin on whole flits, with weights WEIGHT_A
and WEIGHT_B (a weight of 0 counts as 1). It keeps a current stack (A after
a core reset) and a count of the flits granted to it in its turn. At each
flit boundary:

#. If both stacks are eligible and the count is below the current stack's
   weight, the current stack is granted and the count increases by one.
#. If both stacks are eligible and the count has reached the weight, the
   other stack is granted, becomes current, and the count is set to 1.
#. If only one stack is eligible, it is granted. If it is not the current
   stack it becomes current and the count is set to 1; otherwise the count
   increases by one if it is below the weight, and is left unchanged if not.

With both stacks eligible at every boundary from a core reset, the link
therefore carries WEIGHT_A flits of A, then WEIGHT_B flits of B, and so on.
The turn and its count carry over boundaries at which no flit starts. New
weights take effect at the first boundary after the core loads the image
that carries them, and a count already at or above the new weight ends the
turn there. The orders that the reference model gives for a few settings
are listed below.

.. table:: Arbitration order with both stacks eligible

   ========  ========  ===================================
   WEIGHT_A  WEIGHT_B  Stacks granted from a core reset
   ========  ========  ===================================
   1         1         A B A B A B A B
   3         1         A A A B A A A B
   0         2         A B B A B B
   255       1         255 flits of A, then one of B
   ========  ========  ===================================

A granted flit is sent whole: its second half follows its first half on the
link in the next cycle. A new flit can start in the cycle after the second
half of the previous one, so the link carries one beat per cycle while
either stack has flits waiting. A stack that sends a flit every c cycles,
with a pause of p cycles between the two halves of each flit, keeps that
rate while the link round trip, from the edge that drives a first half on
link_data to the edge that takes its acknowledgment, is at most
c x ALLOT_X - 12 - p cycles (2 x SLOTS - 12 for both stacks at the reset
allotments without pauses).

5.4 Link port
-------------

link_valid is high for each beat sent. The two beats of a flit always leave
in consecutive cycles, and no event ends a flit after its first half except
a core reset. The link port has no backpressure.

The beat sampled into the block at rising edge E leaves on the link port
after rising edge E+5 when the pipeline is uncontended. This is the ingress
latency (bound 5), measured from the edge that takes the beat at the stack
port to the edge that drives it on link_data.

5.5 Acknowledgment messages
---------------------------

The receive half sends at most one message per cycle on ack_*. A message is
taken at each rising edge of clk where ack_valid is high.

Each stack X has a last acknowledged number LA_X and a last sent number
LS_X, both 255 after a core reset. LS_X is the sequence number of the last
flit of X that the block has started, and a message taken at edge N is
judged against an LS_X that includes a flit of X starting at N. A message
for stack X with sequence s is in the window when (s - LA_X) mod 256 <=
(LS_X - LA_X) mod 256. A message outside the window is dropped and sets
STATUS.ACK_ERR_X. A message in the window sets LA_X to s.

An acknowledgment (ack_nak low) with sequence s for stack X is cumulative.
It frees every flit of X up to and including s, and their credits are
returned on sX_credit. An acknowledgment of s = LA_X frees nothing.

A NAK with sequence s for stack X acknowledges up to s in the same way, and
asks for every later flit of X (s+1 to LS_X) to be sent again in order
(go-back-N). A NAK for the first flit after reset names s = 255. A NAK with
s = LS_X has nothing to resend and acts as an acknowledgment.

5.6 Replay
----------

A replay sends stored flits again, unchanged, in sequence order, as whole
flits in back-to-back cycles. While a replay is active or waiting, no new
flit starts. Flits that were started before the NAK was sampled are
completed and sent first, and are included in the replay if the NAK names
them. A flit counts as started at the edge that loads its first half into
the arbiter register, three edges before it leaves on the link port, so a
flit that starts at the edge that takes the NAK is completed too. A
replayed flit counts as started three edges before its first half leaves
on the link port.

The first replayed beat leaves on the link port at most 6 rising edges
after the edge that takes the NAK at the ack port. This is the replay
latency. On an idle pipeline it is 4, and in back-to-back traffic it is 5
or 6 depending on the flit phase. The latency bound also holds for the
first beat of a restarted replay. After a replay's last beat the link can
be idle for up to two cycles before a new flit, and for up to one before a
replay that waited behind it.

A NAK for stack X taken at edge N holds the acknowledgments of X from N
until the end of X's replay. Acknowledgments for X taken in that time are
kept (the latest value wins) and take effect when the replay ends, so a
replay never loses a flit that it must send. An acknowledgment for X taken
at edge N-1 is kept in the same way. One taken at N-2 is either applied at
once or kept, depending on whether the compare serves the other stack
first, and the order is free. Flits freed by an acknowledgment taken before
N-2 can still be returned as credits after N. Acknowledgments for the other
stack are served as usual.

6. Cases where requests meet
============================

The tables below give the outcome wherever two requests can meet on one
address or resource, grouped by the resource. Where the order is free, the
table says so. X and Y stand for the two stacks, in either assignment, so
every case holds for stack A and for stack B. The cases are numbered for
section 9.

6.1 Acknowledgment port
-----------------------

The cases of messages that meet in the window and the pending
acknowledgments are listed below.

.. list-table:: Messages in consecutive cycles
   :header-rows: 1
   :widths: 5 33 62

   * - No.
     - Case
     - Outcome
   * - 1
     - Acknowledgment and NAK in one cycle
     - Cannot happen, since ack_* carries one message per cycle.
   * - 2
     - Acknowledgment for X, then NAK for X in the next cycle
     - Each is judged against the window left by the one before. The replay
       starts from the NAK's sequence plus one. The acknowledgment is kept
       with the NAK and applied when the replay ends (section 5.6).
   * - 3
     - NAK for X, then acknowledgment for X in the next cycle
     - The acknowledgment is in the window when it names a flit from the
       NAK's sequence to LS_X. It is kept and applied when X's replay ends.
       The replay still sends every flit from the NAK's sequence plus one to
       LS_X.
   * - 4
     - Acknowledgments for X and for Y in consecutive cycles
     - Each acts on its own stack. Their credit returns may come in either
       order.
   * - 5
     - Acknowledgment for X, then NAK for Y in the next cycle
     - The acknowledgment is applied as usual and Y's replay starts as in
       section 5.6.
   * - 6
     - NAK for X, then acknowledgment for Y in the next cycle
     - X's replay starts. The acknowledgment is applied as usual, unless a
       NAK for Y is waiting (case 17).
   * - 7
     - NAK for X, then NAK for Y in the next cycle
     - X's replay runs first and Y's replay follows it. Replays of the two
       stacks start in the order in which their NAKs were taken, but a
       restart of the running replay (case 10) stays ahead of a waiting one.
       No flit of Y is freed from the edge that takes Y's NAK until Y's
       replay ends.
   * - 8
     - Repeated or overlapping acknowledgments
     - Each frees only the flits not freed before. Credits equal flits
       freed.
   * - 9
     - Message outside the window in any of the cases above
     - Dropped with STATUS.ACK_ERR_X set, and LA_X is unchanged. A dropped
       NAK still holds off a first half at the next edge (section 5.3).

6.2 Replay engine
-----------------

The cases of a NAK or an acknowledgment that meets a replay of either stack
are listed below. A replay runs from the first read of its first flit to the
second half of flit LS_X.

.. list-table:: NAKs and acknowledgments during a replay
   :header-rows: 1
   :widths: 5 33 62

   * - No.
     - Case
     - Outcome
   * - 10
     - NAK for X, with s before LS_X, while X's replay runs
     - The flit that the replay has started is sent whole. The replay then
       restarts from s+1.
   * - 11
     - NAK for X naming LS_X while X's replay runs
     - The flit that the replay has started is sent whole and the replay
       ends. The NAK acts as an acknowledgment of every flit of X.
   * - 12
     - NAK for X taken at the edge at which X's replay starts its last flit
     - The order is free. The replay either restarts or ends and a new one
       starts. Either way the started flit is sent whole and the flits from
       the NAK's sequence plus one follow. If a NAK for Y is waiting, Y's
       replay may run before or after X's new one.
   * - 13
     - Second NAK for X while X's replay waits for the last admitted beat to
       be written, before its first read
     - The second NAK replaces the first, and the replay starts from its
       sequence plus one. REPLAYS counts one replay. A second NAK naming
       LS_X cancels the replay, and REPLAYS does not count it.
   * - 14
     - NAK for Y, with s before LS_Y, while X's replay runs
     - Y's replay waits and starts after X's replay ends, restarts
       included, with no new flit between them.
   * - 15
     - NAK for Y naming LS_Y while X's replay runs
     - Acts as an acknowledgment for Y. A NAK for Y that was waiting is
       cancelled, and Y's flits up to LS_Y are freed.
   * - 16
     - NAK for Y while an earlier NAK for Y waits behind X's replay
     - The later NAK replaces the earlier one, and Y keeps its place after
       X.
   * - 17
     - Acknowledgment for X while X's replay runs or X's NAK waits
     - Kept, the latest value winning, and applied when X's replay ends.
   * - 18
     - Acknowledgment for Y while X's replay runs
     - Applied as usual.
   * - 19
     - End of X's replay with acknowledgments kept for both stacks and a new
       message taken in the same cycle
     - The kept acknowledgments are applied one stack a cycle and the new
       message is judged as usual. No credit is lost or returned twice.

6.3 Slots and credits
---------------------

The cases on the replay slots and the credit balances are listed below.
Slots are not visible at the ports, so their cases state only what the
ports show.

.. list-table:: Slots and credits
   :header-rows: 1
   :widths: 5 33 62

   * - No.
     - Case
     - Outcome
   * - 20
     - Release and take of the same slot in one cycle
     - Cannot happen. A slot released at edge R can enter the grant at R+1
       and be taken by a first half from R+2, the edge at which its credit
       appears on sX_credit. A slot is never taken while its flit can still
       be replayed.
   * - 21
     - Release of one slot and take of another in one cycle
     - Both take effect. Nothing is seen at the ports.
   * - 22
     - Credit return and a first half of the same stack in one cycle
     - The credit counts from the next edge (section 5.2). A first half
       offered in the cycle whose credit ends a zero balance is a breach, so
       it waits for ready and STATUS.CREDIT_ERR_X is set.
   * - 23
     - Credit grant and a freed count in one cycle
     - Cannot happen, since no flit starts before the grant.

6.4 Arbiter
-----------

The cases of the two stacks at a flit boundary are listed below. The rules
are those of section 5.3.

.. list-table:: Stacks at a flit boundary
   :header-rows: 1
   :widths: 5 33 62

   * - No.
     - Case
     - Outcome
   * - 24
     - Both stacks eligible, for any WEIGHT_A and WEIGHT_B from 0 to 255
     - Decided by the weights, as in the table of section 5.3.
   * - 25
     - Weights changed while both stacks send
     - The new weights apply from the first boundary after the core loads
       them, with the count kept.
   * - 26
     - One stack eligible for several boundaries, then both
     - The count carries on. If the current stack has used its weight, the
       other stack is granted.
   * - 27
     - Both stacks eligible while no flit may start
     - Neither is granted and the count is unchanged. The choice is made at
       the first boundary at which a flit may start.

6.5 Registers and the clock crossing
------------------------------------

The cases of an APB access that meets a transfer between the clocks are
listed below. A read takes its data at the pclk edge that ends its setup
phase.

.. list-table:: APB accesses and transfers
   :header-rows: 1
   :widths: 5 33 62

   * - No.
     - Case
     - Outcome
   * - 28
     - APB write to STATUS, FLITS or REPLAYS at the pclk edge that loads a
       snapshot
     - The write completes with pslverr and has no effect. The snapshot is
       loaded.
   * - 29
     - APB read of STATUS, FLITS or REPLAYS at the pclk edge that loads a
       snapshot
     - The read returns the snapshot held before that edge, and the next
       read returns the new one. Every read returns one whole snapshot.
   * - 30
     - APB write to CTRL, WEIGHT or ALLOT while a configuration transfer is
       in progress, or at the edge that starts one
     - The transfer carries the image captured when it started. The write is
       carried by the next transfer. The core never sees part of an image.
   * - 31
     - Several writes within one transfer
     - The core may never see the images between them, but it acts on the
       last one within 12 pclk cycles of the last write.
   * - 32
     - CTRL.ENABLE falls between two halves
     - The flit is completed. No flit starts after it.

6.6 Resets during a transfer
----------------------------

Each handshake between the clocks passes through five phases: the request
is raised, it is synchronised into the other domain, the data is loaded
there, the acknowledgment comes back, and both signals return low. The
outcome of a reset is the same in every phase, except where the table says
otherwise. What each reset does to the rest of the block is given in
section 8.

.. list-table:: Resets during a transfer
   :header-rows: 1
   :widths: 5 33 62

   * - No.
     - Case
     - Outcome
   * - 33
     - rst_n in any phase of a configuration transfer
     - The transfer is dropped and the core returns to ENABLE low with no
       grant. Once the core is out of reset the whole image is sent again,
       and the core acts on it within 12 pclk cycles. The first image with
       ENABLE set and a legal sum makes the grant.
   * - 34
     - rst_n in any phase of a status transfer
     - STATUS, FLITS and REPLAYS keep the last snapshot taken before the
       reset, through the reset, until the first snapshot after it. That
       one comes within 12 pclk cycles of the core leaving reset.
   * - 35
     - presetn in any phase of a configuration transfer
     - The core sees the APB reset within three clk cycles, sets ENABLE low
       and admits no first half after that. In those three cycles it may
       still load an image whose request had reached it, with the values
       written before the reset. If that image has ENABLE set and a legal
       sum and no grant has been made since the last core reset, the grant
       is made from it, and otherwise the grant waits for the first image
       with ENABLE set after the APB reset. Both orders can occur.
   * - 36
     - presetn in any phase of a status transfer
     - STATUS, FLITS and REPLAYS read 0 from the APB reset until the first
       snapshot after it, which comes within 12 pclk cycles of the APB
       domain leaving reset. The core's flags and counters are not cleared,
       so error bits set before the reset show again.
   * - 37
     - Both resets, overlapping in any phase
     - Each domain behaves as if its own reset came alone, and both
       transfers restart when the later reset ends.
   * - 38
     - rst_n during an APB access
     - The access completes as usual. A write is carried to the core after
       the core reset (case 33).

7. Registers
============

7.1 APB transfers
-----------------

The APB port follows the AMBA APB protocol without wait states. pready is
high in every access phase once the APB domain is out of reset, and prdata
and pslverr are valid with it. An access to an address that is not in the
map below, or a write to a read-only register, completes with pslverr high
and has no effect. Such a read returns 0. Bits not named below read as 0
and ignore writes.

7.2 Register map
----------------

The registers are listed below by byte offset.

.. table:: Register map

   ======  =======  ======  ===========  ======================================================================================
   Offset  Name     Access  Reset        Fields
   ======  =======  ======  ===========  ======================================================================================
   0x000   CTRL     RW      0x00000000   [0] ENABLE: start new flits
   0x004   WEIGHT   RW      0x00000101   [7:0] WEIGHT_A, [15:8] WEIGHT_B
   0x008   ALLOT    RW      SLOTS/2 x2   [7:0] ALLOT_A, [15:8] ALLOT_B (0x00004040 at 128)
   0x010   STATUS   RO      0x00000000   See below
   0x014   FLITS    RO      0x00000000   [15:0] new flits started for A, [31:16] for B (replayed flits not counted, mod 65536)
   0x018   REPLAYS  RO      0x00000000   [15:0] replays started, restarts included (mod 65536)
   0x01C   PARAM    RO      SLOTS        [7:0] SLOTS
   ======  =======  ======  ===========  ======================================================================================

The STATUS bits are listed below. The error bits stay set until a core
reset.

.. table:: STATUS fields

   ====  ============  ==============================================================
   Bit   Name          Meaning
   ====  ============  ==============================================================
   0     CREDIT_ERR_A  Stack A offered a first half with no credit
   1     CREDIT_ERR_B  Stack B offered a first half with no credit
   2     ACK_ERR_A     A message for stack A fell outside the window
   3     ACK_ERR_B     A message for stack B fell outside the window
   4     ALLOT_ERR     An image with ENABLE set had ALLOT_A + ALLOT_B above SLOTS
   5     ENABLED       The core holds ENABLE set
   6     GRANTED       The credit grant has been made since the last core reset
   7     REPLAY        A replay is active or waiting
   ====  ============  ==============================================================

7.3 Transfers between the clocks
--------------------------------

CTRL, WEIGHT and ALLOT form the configuration image. An APB write completes
at once in the APB domain and never waits for the core. The whole image is
carried into the core by a request and acknowledge handshake, and the core
acts on it within 12 pclk cycles of the write's access phase while both
domains are out of reset.

STATUS, FLITS and REPLAYS are snapshots of core state, carried back by the
same kind of handshake. A snapshot is at most 12 pclk cycles old while both
domains are out of reset.

8. Resets
=========

8.1 Core reset (rst_n)
----------------------

rst_n is part of a link reset, in which the receive half, the far receiver
and both protocol layers restart too. The protocol layers withdraw valid,
discard any part-sent flit and all their credits, and start again with a
first half once the block grants credits.

While rst_n is low and for two clk edges after it rises:

* sa_ready and sb_ready are low. They fall as soon as rst_n falls, without
  a clock edge, so no beat is taken at the next edge.
* link_valid is low, and sa_credit and sb_credit are 0.
* ack_* is ignored.

At the end of the reset the replay buffer is empty, both sequence numbers
are 0, LA and LS are 255 for both stacks, credit balances are 0, the beat
phase of each port is first half, the core's status flags and counters are
0, and the credit grant waits for an image with ENABLE set. The APB
registers keep their values and the image is sent to the core again.
STATUS, FLITS and REPLAYS show the cleared values from the first snapshot
after the reset (case 34).

The minimum length of rst_n is 2 x SLOTS + 4 clk cycles (260 at SLOTS =
128). It covers every link round trip below 2 x SLOTS cycles, so every
message sent before the reset arrives while ack_* is ignored, and it covers
the synchroniser stages in both domains. A link whose round trip is
2 x SLOTS cycles or longer needs rst_n at least that round trip plus 5 clk
cycles.

8.2 APB reset (presetn)
-----------------------

While presetn is low and for two pclk edges after it rises, pready, prdata
and pslverr are low, so no APB transfer completes. pready falls as soon as
presetn falls. An access that starts in that time is held with pready low.
pready is a flop output, so it rises one pclk cycle after the domain leaves
reset, and the held access completes at the fourth rising edge of pclk after
presetn rises. An access in progress when presetn falls is held in the
same way. A write takes effect when it completes, and a read returns the
value after the reset.

The reset returns CTRL, WEIGHT and ALLOT to their reset values and clears
the snapshot of STATUS, FLITS and REPLAYS in the APB domain (case 36). The
core sees the reset within three clk cycles and stops starting flits
without waiting for the image with ENABLE low that follows. It keeps
serving acknowledgments and replays and returning credits. If the grant was
made before the APB reset, none is made when ENABLE is set again. An image
in flight when presetn falls can still make the grant (case 35).

The minimum length of presetn is 4 pclk cycles.

8.3 Both resets
---------------

Both resets may be asserted together or overlap in any way. Each domain
then behaves as if its own reset came alone, and the transfer of the image
restarts when the later of the two ends.

9. Testbench coverage of the cases
==================================

9.1 Cases shown
---------------

The testbench (tb/) selects a run with +test=NAME. Every run checks the
framing, header, CRC and payload of every link beat, the order of each
stack's flits including replays, and that the credits returned to a stack
never exceed the flits freed for it. The runs that drive each case of
section 6 on purpose are listed below, with what they check beyond that.

.. list-table:: Cases driven by the testbench
   :header-rows: 1
   :widths: 10 18 72

   * - Cases
     - Run
     - Stimulus and check
   * - 2
     - acks
     - Acknowledgment of A, then NAK of A in the next cycle. The replay must
       resend the flits after the NAK, and all credits must be returned
       once the replay ends.
   * - 3, 17
     - acks
     - NAK of B, then an acknowledgment of a flit that the replay resends.
       Every replayed flit must still be sent.
   * - 4, 8
     - acks
     - Acknowledgments alternating between the stacks in consecutive cycles,
       then repeated and overlapping ones. The credits must settle at the
       acknowledged flits of each stack.
   * - 6, 18
     - acks
     - NAK of A, then acknowledgments of B, A and B in the next three
       cycles.
   * - 7, 14, 17
     - replay_end
     - NAK A9, NAK B19 and acknowledgment B20 in consecutive cycles, and
       NAKs of both stacks one to four cycles apart in back-to-back traffic.
       A replay that runs before one whose NAK came first is an error.
   * - 7
     - credits
     - NAK A255 and NAK B255 in consecutive cycles with both stacks out of
       credit.
   * - 9
     - acks
     - Messages behind LA_A, one past LS_A and far past LS_B. STATUS must
       show the error bit of each stack.
   * - 9
     - replay_latency, replay_end
     - An out-of-window NAK of the stack of the next replay read, taken
       1 to 13 edges after an in-window NAK: at the first read with the
       arbiter register holding either half, inside a running replay of
       24 flits, and at the first read of a replay that waited behind the
       other stack. The first replayed beat must leave at the latency of
       section 5.6 and the replayed flits must follow with no idle cycle.
   * - 10, 11
     - nak_restart
     - A second NAK of stack A 1 to 14 cycles after the first, naming the
       same flit, the flit three after it, the flit before LS_A, or LS_A,
       with flits of stack B waiting in every other pass.
   * - 11, 15
     - replay_end
     - NAKs of LS_B while B is idle, while B's NAK waits and after a
       restart of A, and a NAK of LS_A while B's NAK waits, each at six
       delays.
   * - 13, 15
     - replay_end
     - During A's wait for its last admitted beat, a second NAK of A, or a
       NAK of B followed by a NAK of LS_B, at four delays.
   * - 19
     - replay_end
     - A replay of A ends with acknowledgments kept for both stacks and a
       new message, swept over 16 cycles around the end.
   * - 24, 27
     - credits
     - Weights 3:1, 1:2, 0:3, 2:2, 5:1 and 255:2 (WEIGHT_A:WEIGHT_B), set
       while ENABLE is low, with both stacks eligible at every boundary.
       Every grant is checked against the rules of section 5.3, over at
       least 1,000 flits.
   * - 24
     - reset_apb
     - The 1:1 order after each APB reset.
   * - 28
     - config
     - A write to each read-only register while snapshots run. It must
       complete with pslverr and change nothing.
   * - 29
     - config
     - Eight reads of FLITS in traffic at different pclk offsets. Each must
       be one snapshot at most 12 pclk cycles old.
   * - 30, 31
     - config
     - CTRL written low and high again 0 to 12 pclk cycles apart, in both
       orders, with a WEIGHT write between. The core must act on the last
       value.
   * - 32
     - config, random
     - ENABLE set low and high again in traffic.
   * - 33, 35, 37
     - reset_both
     - An ALLOT write, then rst_n, presetn or both at each of 0 to 13 pclk
       cycles after it. After rst_n the grant must carry the new allotment.
       After presetn no flit may start until ENABLE is written, and no
       second grant may come.
   * - 37
     - reset_both
     - Both resets from random traffic, together, with presetn up to 200 ns
       after rst_n or 120 ns before it, and with presetn held longer.
   * - 38
     - reset_core
     - WEIGHT and CTRL written while the core is in reset.

The runs reset_core and reset_apb also check that ready and pready fall
without a clock edge, that messages are ignored until the third clk edge
after rst_n rises, and that an access held over presetn completes at the
fourth pclk edge after presetn rises.

9.2 Cases not shown
-------------------

The cases below are not shown by the testbench, or only in part. Cases 1
and 23 cannot happen at the ports.

.. list-table:: Cases the testbench does not show
   :header-rows: 1
   :widths: 10 90

   * - Cases
     - Reason
   * - 2
     - The credit check is a bound, so the bench accepts the acknowledgment
       before a NAK whether it is kept or applied at once.
   * - 5
     - No run sends an acknowledgment of one stack and a NAK of the other in
       consecutive cycles on purpose. The random run can, but does not count
       it.
   * - 9
     - No run checks that a dropped NAK, or a NAK of LS_X, holds off a
       first half at the next edge.
   * - 10, 12
     - nak_restart restarts replays of stack A only. Restarts of stack B
       come only from the random run.
   * - 12
     - No run aims a NAK at the edge at which a replay starts its last flit.
       The receiver accepts either outcome when the random run does so.
   * - 16
     - A NAK that replaces a waiting NAK of the same stack, other than a NAK
       of LS_Y, comes only from the random run.
   * - 20, 21
     - Slots are not visible at the ports. The RTL asserts that a take uses
       the slot in the grant register and that a replay lookup finds
       exactly one slot, and the cycle-level Murphi model checks slot
       ownership.
   * - 22
     - The stack models never offer a first half in the cycle of the credit
       that ends a zero balance.
   * - 25, 26
     - The arbitration order is checked only while both stacks stay eligible
       and the weights are constant.
   * - 28
     - The write and the snapshot load are not aimed at the same edge.
   * - 34
     - No run reads STATUS during a core reset or in the first 12 pclk
       cycles after it.
   * - 35
     - presetn during the image that would make the grant is not run. The
       bench would count a grant from that image as an error.
   * - 36
     - After an APB reset the first access reads PARAM, and STATUS is read
       only 13 pclk cycles later.
