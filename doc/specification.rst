.. ============================================================================
.. specification.rst : d2d_tx design specification
.. ============================================================================

===========================
d2d_tx design specification
===========================

1. Design
=========

1.1 Function and data flow
--------------------------

d2d_tx is the transmit half of a UCIe die-to-die adapter. One instance serves
one x64 advanced-package module at 16 GT/s. Two protocol stacks (A and B)
deliver 256-byte flits as two 128-byte beats, and the block sends one beat per
cycle on the link. At 1.1 GHz (0.909 ns) this is 1024 bits per cycle, or
1.126 Tb/s. The ports, the flit format, the registers and the behaviour seen
at them are given in the d2d_tx interface datasheet and are not repeated here.

A beat enters on the west edge into the ingress buffer of its stack. At each
flit boundary the arbiter chooses a stack, writes the stack and sequence
number into the first half, and takes a replay slot from the free list. The
CRC stage computes the CRC-16 of each half and places it in bytes 126 and
127. The final beat is loaded into write registers beside each macro of the
replay buffer, and at the next edge it is written into the buffer and driven
onto link_* by the egress register on the east edge.

Acknowledgments and NAKs enter on the east edge. The coalescer frees the
slots that an acknowledgment covers and returns their credits to the west
edge. A NAK starts the replay engine, which reads the stored flits back
through the same macros and sends them through the egress register.

The block is written in SystemVerilog for the ASAP7 PDK. The replay buffer
uses sixteen fakeram_256x64 macros, since the 256x256 macro of the earlier
buffer is withdrawn. The technology set-up of the flow removes the
fakeram7_256x256 views from its run-time copy of the kit, so any reference
to that macro fails to link. The planned size is about 50,000 placed
instances (estimate).

1.2 Units
---------

Each unit is one module in its own file, rtl/NAME.sv. Kit cells appear only
inside the wrappers clock_gate (ICGx1_ASAP7_75t_R) and sram_256x64
(fakeram_256x64). The units are listed below.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 6 10 62

   * - Unit
     - Count
     - Clock
     - Function
   * - d2d_tx
     - 1
     - both
     - Top level with the reset synchronisers, STATUS flags and the FLITS
       and REPLAYS counters
   * - d2d_tx_ingress
     - 2
     - clk
     - Three-beat buffer per stack, registered ready, beat phase, credit
       balance
   * - d2d_tx_arbiter
     - 1
     - clk
     - Weighted round robin at flit boundaries, header stamp, slot take,
       sequence counters
   * - d2d_tx_crc
     - 1
     - clk
     - CRC-16 of each beat in two stages: 16 lane partials, then their XOR
   * - d2d_tx_buffer
     - 1
     - clk
     - Sixteen sram_256x64 with their address and write-data registers
   * - d2d_tx_coalescer
     - 1
     - clk
     - Slot tags, free list and grant, acknowledgment window and compare,
       release masks, freed counts, credit grant
   * - d2d_tx_replay
     - 1
     - clk
     - NAK handling, tag lookup by sequence number, read sequencing
   * - d2d_tx_egress
     - 1
     - clk
     - Registered egress mux onto link_*
   * - d2d_tx_regs
     - 1
     - pclk
     - APB registers
   * - d2d_tx_cdc
     - 1
     - both
     - Configuration image into clk and status back, by handshake
   * - sram_256x64
     - 16
     - clk
     - Wrapper of fakeram_256x64
   * - clock_gate
     - 160
     - clk
     - Wrapper of ICGx1_ASAP7_75t_R, test enable on scan_en
   * - sync_2ff
     - several
     - both
     - Two-flop synchroniser with asynchronous reset
   * - reset_sync
     - 2
     - both
     - Asynchronous assertion, release on the second edge
   * - counter_6_3
     - about 50
     - none
     - Six-input bit-stacking counter for the freed counts

The clock_gate and counter_6_3 counts are estimates, from the gated stages of
section 7.2 and the counter tree of section 3.3.

1.3 Parameter
-------------

SLOTS is the number of flits that the replay buffer holds. Its default is 128
and the accepted range is 96 to 128. It scales the tags, the free list, the
acknowledgment compares and the freed-count adders. The macros stay at 256
words for any SLOTS. A slot is taken at a first half and freed when the
acknowledgment that covers the flit arrives. One flit starts every second
cycle at full rate, so SLOTS slots cover a credit loop of 2 x SLOTS cycles,
and full rate holds while that loop is at most 2 x SLOTS cycles. Of the
loop, 12 cycles lie in the block and the stack when the halves of a flit
come in consecutive cycles: 5 from the stack port to the link, 6 from the
acknowledgment to the credit, and the edge at which the credit counts.
Section 12 sets the value and gives the link round trip at the ports that
keeps full rate.

2. Data path
============

2.1 Pipeline
------------

The data path has five register stages after the stack port. The edges in
the table below count from E0, the edge that takes the first half of a flit
into its ingress buffer. The second half follows one edge behind at every
stage.

.. list-table:: Pipeline by clock edge
   :header-rows: 1
   :widths: 8 26 18 48

   * - Edge
     - Register
     - Unit
     - Contents
   * - E0
     - Ingress buffer
     - d2d_tx_ingress
     - First half
   * - E1
     - Ingress buffer
     - d2d_tx_ingress
     - Second half. The flit is eligible during the cycle after E1.
   * - E2
     - Arbiter register
     - d2d_tx_arbiter
     - Stamped first half, slot, stack
   * - E3
     - CRC stage register
     - d2d_tx_crc
     - Beat, address {slot, half}, 16 lane partials
   * - E4
     - Write registers at each macro
     - d2d_tx_buffer
     - Final beat with CRC, address, write enable
   * - E5
     - Egress register
     - d2d_tx_egress
     - Beat on link_*. The macros write the beat at the same edge.

2.2 Ingress buffer and latency
------------------------------

A flit starts only when its ingress buffer holds both halves (design review
C4), so a stack that pauses between halves delays only itself. The buffer
holds three beats per stack. Two hold the next flit, and the third takes the
beat that the stack sends while ready is being lowered. ready is a flop
output and is set a cycle before the arbiter decides whether to take the
head, so a two-beat buffer would drop ready every other flit and lose full
rate.

The first half is taken at E0 and driven on link_data at E5, so the ingress
latency is 5 edges. The bound is 5 (interface datasheet, section 5.4). It is
met exactly, so no stage may be added between the stack port and the egress
register.

2.3 CRC
-------

The CRC follows the definition of the interface datasheet, section 4.2,
which cites UCIe Specification Revision 1.1, section 3.7. The header is
stamped at E2, before the CRC is formed. Because the CRC is linear, each
64-bit lane contributes a 16-bit partial that depends on that lane alone.
The 16 partials are registered with the beat at E3. Their XOR is formed from
the E3 registers and placed in bytes 126 and 127 on the way to the write
registers. Each partial fans each input bit into about half of its 16
outputs.

2.4 Replay buffer
-----------------

The replay buffer is sixteen fakeram_256x64 macros side by side. Macro i
holds lane i, which is bits 64i+63 to 64i of every word. The word address is
{slot, half}, so slot s occupies words 2s (first half) and 2s+1 (second half)
in every macro. Below SLOTS = 128 the upper words are unused. The
organisation is summarised below.

.. table:: Replay buffer organisation

   ===========================  ==========================================
   Item                         Value
   ===========================  ==========================================
   Macros                       16 x fakeram_256x64, single port
   Lane i                       Macro i, bits 64i+63 to 64i
   Address bits 7:1             Slot (0 to SLOTS-1)
   Address bit 0                Half (0 first, 1 second)
   Capacity                     128 flits of 2 x 1024 bits
   Access time                  218 ps (typical-only view)
   Setup and hold of inputs     50 ps each
   ===========================  ==========================================

Each macro has its own copy of the address, write-data, write-enable and
chip-enable registers (E4), placed beside it. These registers load either a
final beat from the CRC stage or a read address from the replay engine, and
never both in one cycle (an assertion in d2d_tx_buffer). Because the macros
are single-port, a read and a write never share an edge. The 2:1 egress mux
of each lane selects the write registers or the macro read data and sits
beside its macro, so one 64-bit bus per lane runs to the egress register.

3. Slots and credits
====================

3.1 Free list and grant
-----------------------

The coalescer keeps one free bit per slot and a grant register that holds
the lowest free slot and a valid bit. When the arbiter takes the grant with
a first half, the slot's bit is cleared and the next lowest free slot is
found in the same cycle, from the free bits less the slot just taken and
plus the slots released at that edge. The grant-and-release loop is
therefore one register stage, and flits from both stacks can follow back to
back. The search for the lowest set bit over 128 bits is built as a
prefix-OR tree of seven levels. No flit starts while the grant is not valid.
At the take, the slot's tag is written with a valid bit, the stack and the
sequence number.

3.2 Acknowledgment compare
--------------------------

A message is judged against the window of its stack, LA_X to LS_X inclusive
(interface datasheet, section 5.5). LA and LS reset to 255, so a NAK with
sequence 255 after a core reset replays from flit 0 (design review C2).
Every message in the window, and the acknowledgment part of every NAK,
updates the pending register of its stack, which keeps the latest value.

One compare array serves the two pending registers in turn, one stack a
cycle, so a stack waits at most one cycle. A tag t of stack X is covered
when (ack - t) mod 256 is below 128. This is exact because no stack has more
than 128 flits outstanding. The compare result clears the valid bits of the
covered tags at the same edge that loads the release mask, so the next
compare cannot release them again. The release mask returns the slots to the
free list one cycle later.

From the edge that takes a NAK for stack X until X's replay ends, X's
pending register is not served. This holds while the NAK waits behind a
replay of the other stack, so an acknowledgment can never free a flit that a
waiting NAK must resend (design review C1). The held value is applied when
the replay ends. A NAK with sequence equal to LS_X has nothing to resend and
is served as an acknowledgment at once.

3.3 Freed counts and credits
----------------------------

The freed count is the population count of the release mask, from 0 to
SLOTS. It is built from counter_6_3, which stacks its six inputs into two
three-bit stacks, merges them, and converts the stack into a binary count,
as in the reference paper on bit-stacking 6:3 counters, sections 2.2 and
2.3. The first level takes the mask in groups of six bits (21 counters at
SLOTS = 128, with two bits left over), and further levels of counters and a
short adder sum the group counts into an 8-bit count. The count is labelled
with its stack and registered twice on its way to the west edge, where it
drives sa_credit or sb_credit and the credit input of that stack's ingress.
The credits returned to a stack always equal the slots freed for it.

After a core reset, the coalescer grants each stack its allotment as one
credit return, on the first configuration image with ENABLE set and a legal
sum (interface datasheet, section 5.2).

4. Replay
=========

4.1 Sequencing
--------------

A NAK with sequence s for stack X asks for flits s+1 to LS_X again, in
order. The replay engine finds the slot of each flit by an equality compare
of stack and sequence over the tags. This compare is separate from the
acknowledgment compare and never waits for it. Each flit is read as two
words, {slot, 0} and then {slot, 1}, and the next flit follows in the next
cycle, so a replay runs at one beat per cycle.

The NAK is taken into the acknowledgment register at edge N. From N+1 the
replay engine holds the arbiter stopped, except for the second half of a
flit whose first half was admitted at N. A read may start in a cycle only
if the CRC stage register will be empty in that cycle. This holds when the
arbiter register was empty in the cycle before and the arbiter is stopped.
Flits started before the NAK are completed and sent, and are included in the
replay when the NAK names them. New flits wait until the replay ends.

While a replay of X runs, a NAK for the other stack waits until it ends. A
second NAK for X restarts the replay, but only after the flit that the
replay has started is sent whole, so the link carries whole flits only
(design review R2).

4.2 Replay latency
------------------

The replay latency counts edges from N to the edge at which the egress
register drives the first replayed beat. On an idle pipeline the lookup is
registered at N+1, the address registers at the macros load the address at
N+2, the macros read at N+3 and the egress register takes the beat at N+4.
In traffic the first read address can only be loaded once the last admitted
beat has been written. The cases depend on what the arbiter register holds
at N and are listed below.

.. table:: Replay latency by case

   ==========================  ==============  =======  ======  =======
   Arbiter register at edge N  Last write      Address  Read    Latency
   ==========================  ==============  =======  ======  =======
   Empty                       N+2 or earlier  N+2      N+3     4
   Second half                 N+3             N+3      N+4     5
   First half                  N+4             N+4      N+5     6
   ==========================  ==============  =======  ======  =======

In the worst phase the first half admitted at N has its second half admitted
at N+1, loaded into the write registers at N+3 and written at N+4. The first
replay address is loaded into the same registers at N+4, read at N+5 and
sent at N+6. The bound is 6 (interface datasheet, section 5.6) and is met
exactly, so no transport stage may be added to the write or the read path.

5. Clock-domain crossing
========================

clk and pclk are unrelated. The configuration image (CTRL.ENABLE, WEIGHT and
ALLOT, 33 bits) is held in pclk registers and carried into clk whole by a
four-phase request and acknowledge handshake. The core loads the image only
under the synchronised request and pulses core_image_load for one cycle.
APB writes complete at once in the pclk registers and never wait for the
core. A write that comes during a transfer is carried by the next one.
Status (the eight STATUS flags, FLITS and REPLAYS, 56 bits) comes back by a
handshake of the same kind, as a snapshot taken whole in clk.

Each domain's reset state is synchronised into the other. The handshake on
each side returns to idle in its own reset, and the pclk side sends the
whole image again after either reset ends. core_enable is cleared as soon as
the core sees the APB domain in reset, so the core stops starting flits at
the next flit boundary and keeps serving acknowledgments and replays. The
signals that cross are listed below.

.. table:: Crossings

   ================================  ==========  ==========  =====================================
   Signal                            From        To          Scheme
   ================================  ==========  ==========  =====================================
   Image request, status request     pclk, clk   clk, pclk   sync_2ff
   Image and status acknowledge      clk, pclk   pclk, clk   sync_2ff
   Configuration image (33 bits)     pclk        clk         Held stable, loaded under request
   Status snapshot (56 bits)         clk         pclk        Held stable, loaded under request
   Core reset state                  clk         pclk        sync_2ff
   APB reset state                   pclk        clk         sync_2ff
   rst_n                             port        clk         reset_sync
   presetn                           port        pclk        reset_sync
   ================================  ==========  ==========  =====================================

A level crosses into clk in at most three clk cycles (2.7 ns), which is less
than one pclk cycle, and into pclk in at most three pclk cycles. A full
four-phase cycle therefore takes about 6 pclk cycles, and a write that just
misses the start of one reaches the core with the next, about 7 pclk cycles
after the write (estimate). The interface bound is 12 pclk cycles (interface
datasheet, section 7.3). The paths between the clocks are constrained to one
core period (0.909 ns), measured without clock latency, so the held data
settles well within the synchroniser delay.

6. Resets
=========

6.1 Scheme
----------

Each reset is asserted asynchronously and released through a reset_sync of
its own domain on the second rising edge of that clock. Only the reset_sync
and sync_2ff flops have an asynchronous reset, because the kit's scan flops
have none. Control registers use a synchronous reset from the reset_sync
output, and data registers have no reset. sa_ready and sb_ready are flop
outputs gated by the core reset_sync output, and pready by the APB one, so
they fall as soon as the reset is asserted and no transfer is taken at the
next edge (design review R6). What each reset does alone and together is
given in the interface datasheet, section 8.

6.2 Minimum lengths
-------------------

rst_n is part of a link reset, in which the receive half, the far receiver
and both protocol layers restart (design review C3). Its length must cover
every acknowledgment that was in flight when it was asserted, since ack_* is
ignored only while the core is in reset. It covers every link round trip
below 2 x SLOTS cycles. The terms are listed below.

.. table:: Terms of the minimum length of rst_n

   ==================================================  ======================
   Term                                                clk cycles
   ==================================================  ======================
   Longest link round trip covered                     2 x SLOTS - 1
   Assertion between two edges                         1
   Core reset seen in the pclk domain (3 pclk cycles)  33, within the above
   Synchronous resets and the clk side of handshakes   1, within the above
   Sum                                                 2 x SLOTS
   Minimum length specified                            2 x SLOTS + 4
   ==================================================  ======================

The specified minimum is 260 clk cycles at SLOTS = 128 and leaves four
cycles spare. The two edges for which the core stays in reset after rst_n
rises are not counted.

presetn must last until the APB domain has taken its synchronous resets and
the core has seen it, so that core_enable falls. The terms are listed below.

.. table:: Terms of the minimum length of presetn

   ==================================================  ======================
   Term                                                pclk cycles
   ==================================================  ======================
   Assertion between two edges                         1
   Synchronous resets and the pclk side of handshakes  1
   APB reset seen in the core (3 clk cycles, 2.7 ns)   1
   Sum                                                 3
   Minimum length specified                            4
   ==================================================  ======================

7. Scan and clock gating
========================

7.1 Scan
--------

The block has full scan in 16 chains. Fifteen chains hold the clk flops and
one holds the pclk flops, so no chain mixes clocks. Synchroniser and
reset_sync flops are not scanned, and no chain ends on the first stage of a
synchroniser. Synthesis keeps DFFHQx4 out, since it has no scan twin. The
flow swaps each remaining flop for its scan twin at the floorplan, so
placement sees the scan flops, and stitches the chains by location after
global placement. Until then scan_in is unread and scan_out is driven low.
Each chain runs through the flops of one clock gate before it moves to the
next gate's, so that a shift path crosses between branches of the clock
tree only once per gate.

Note that the kit's scan flop has only an inverted output, so a chain
inverts at every stage. The scan shift check predicts the output pattern
from the length of each chain.

The block holds about 12,600 clk flops and 160 pclk flops (estimate), most
of them in ten 1024-bit register stages. The clk chains are therefore about
840 flops long and the pclk chain about 160. The stitched lengths are
measured in the first scan run, see runs/. In mode shift, clk and pclk both
run at 100 MHz and scan_en is held at 1. In mode func scan_en is held at 0.

7.2 Clock gating
----------------

Register banks that load together are clocked through clock_gate, one gate
per 64-bit lane and stage, with the test enable on scan_en. The gated stages
are the six ingress entries, the arbiter register, the CRC stage register,
the write registers at the macros and the egress register, which gives 160
gates (estimate). Registers that load every cycle are left ungated rather
than given a gate with its enable tied high. Note that the flow's timer
passes no clock through a gate whose enable or test enable is held at 1, so
in mode shift the registers behind the gates are timed only at sign-off.

8. Clocking
===========

The clk tree is built from the clk pin on the south edge for about 12,600
flops, 160 clock gates and 16 macros. Its insertion target is 300 ps, and
the skew among port registers must stay within 30 ps. Clock wires are routed
on M5 and M6, and the tree is estimated with those layers' resistance, which
is far below the platform's default for clock wires. The pclk tree is small
and stays in the south-west corner with d2d_tx_regs and the pclk side of
d2d_tx_cdc.

The clock buffers and the lane gates are SLVT cells (BUFx12 and ICGx2),
which took about 13% off the lanes' clock arrival against the flop flavour
(run 53 of the run table). The tree builder balances the lane gates
by the latency of their subtrees and reaches the later gates through chains
of delay buffers, so the port registers behind different gates arrive up to
80 ps apart. Each group of port registers therefore gets a clock buffer of
its own after the tree is built. A group is one lane gate of ingress A,
ingress B or the egress, or the ungated port registers of one 20 um tile,
117 groups in all. The buffer stands midway between its loads and a tap,
which is any buffer of the ungated tree, and the tap is chosen so that the
group's mean arrival meets one target. The target is the latest of the
groups' earliest reachable arrivals, so that every group can meet it. The
choice is measured and repeated in seven passes, with the far sinks of
each net given their own buffer after the fifth, which keeps the clock pin
slew within 60 ps at SS.

The tree builder places macro clock pins on a tree of their own, which is
not balanced against the registers. The macro clock pins are therefore
disconnected before the tree is built. Each macro then gets a clock buffer
of its own beside its clock pin, driven from the tap of the register tree
that puts the macro edge 40 ps at SS ahead of the median arrival at the
registers that write the macro.

The lead is needed for the 50 ps hold of the macro inputs. At FF the write
register's clock-to-output is about 35 ps, and the hold uncertainty is 8 ps,
so the macro clock must lead by at least 23 ps at FF to need no hold
buffers, and the lead at FF is about half of that at SS. The write path has
several hundred picoseconds to spare at SS, so a larger lead costs nothing,
and the read path gains the lead. The lead is reported after the clock tree
at each corner.

Hold is repaired in both modes at the clock tree stage and again at global
route, to a margin of 12 ps at SS and FF. The scan inputs and outputs are
repaired against the shift mode's port delays, which the functional SDC
leaves without a hold check. A shift path between two flops of one leaf
buffer keeps about 15 ps of hold at FF without a buffer, so it needs none
at this margin. The ECO stage repairs the rest to 8 ps on the extracted
parasitics of the routed database, which leaves the margin that flat timing
at the top needs (hold inside a block reads 4 to 6 ps worse there).

The ECO stage is one round on the routed database. It first moves apart
port-group buffers that stand with more than two other clock cells within
2 um in a channel between macros, where the static drop of the die is
highest, then repairs slew and capacitance, then setup by Vt swap and
sizing ahead of new buffers, then hold. Only new, resized and moved cells move in legalization, their nets
lose their wires, and an incremental global route and a detailed route
follow. A route that stops on a pin without access point (DRT-1231) is run
again with the nets of that cell and its neighbours also freed, up to
three times.

9. Floorplan
============

9.1 Outline
-----------

The die is a rectangle 1.2 times as wide as it is high, sized for 46%
utilization of cells and macros over the core. The core lies 2.16 um (eight
rows) inside the die. The derivation is given below.

.. table:: Outline derivation

   ==============================  ==================  ================================
   Item                            Value               Basis
   ==============================  ==================  ================================
   Macro area                      11,236 um2          16 x 16.72 x 42.0 um
   Cell area                       9,000 um2           Estimate for 50,000 instances
   Core area                       43,991 um2          20,236 um2 at 46%
   Die                             234.5 x 195.4 um    1.2:1, core plus 2 x 2.16 um
   Core                            230.2 x 191.1 um
   ==============================  ==================  ================================

The outline is fixed at RTL freeze from the first placed area. The fixed
outline is recorded in runs/ at RTL freeze, and the strip widths below are
derived again from it.

The first synthesis of the full-size RTL gave 7,606 um2 of cells after the
scan swap, against the 9,000 um2 of the estimate. The flow sizes the core
from that figure, which gives the outline below (run 4 of the run table).

.. table:: Outline of the first placed run

   ==============================  ==================
   Item                            Value
   ==============================  ==================
   Die                             226.476 x 188.730 um
   Core                            222.156 x 184.410 um
   Utilization at floorplan        46.0%
   West strip                      32.4 um
   East strip                      16.0 um
   Band between the rows           100.4 um
   ==============================  ==================

The smaller core left only 28.4 um for the west strip with a 20 um east
strip. The east strip holds only the egress and acknowledgment registers, so
it was narrowed to 16 um and the west strip keeps more than 30 um.

9.2 Macro rows
--------------

The macros stand in two rows of eight, one along the south edge of the core
holding lanes 0 to 7 and one along the north edge holding lanes 8 to 15,
west to east. The macros of a pair are placed MY and R0, so that their pin
edges face a common vertical channel 10 um wide. Pairs abut at their edges
without pins. A pair is 2 x 16.72 + 10 = 43.44 um wide and a row of four
pairs 173.76 um, with a halo of 1.08 um around each macro. The regions that
follow from the estimated core are listed below.

.. table:: Regions of the core

   ================  ====================  ==========================================================
   Region            Size                  Contents
   ================  ====================  ==========================================================
   West strip        36.4 x 191.1 um       Ingress buffers, arbiter, d2d_tx_regs by the south pins
   Macro rows        173.8 x 42.0 um each  Eight macros each, write registers and muxes in channels
   Band              173.8 x 107.1 um      CRC lane stage at its west end, coalescer, replay
   East strip        20.0 x 191.1 um       Egress and acknowledgment registers over the whole height
   ================  ====================  ==========================================================

The west strip is the core width less the rows and the east strip
(230.2 - 173.8 - 20.0 = 36.4 um). The ingress buffers (6,144 scan flops,
2,239 um2), their read muxes (358 um2), the arbiter (513 um2) and their
clock gates (29 um2) fill about 3,140 um2 of its 6,960 um2, or 45%
(estimate). The band is 107.1 um high, or 104.9 um between the halos.

9.3 Pins
--------

West and east pins are on M4 and M6, the kit's horizontal layers, and south
pins on M5 and M7, its vertical layers. Bit k of every bus rises from south
to north on both the west and the east edge, and sa_data[k] and sb_data[k]
lie on neighbouring tracks, so each lane runs straight across the band.
APB, scan, clock and reset pins are on the south edge within the west strip.
The pin counts and the mean pitches along the 195.4 um side edges and the
38.6 um south span are given below.

.. table:: Pins per edge and layer

   =====  ======================  =====  ======  =========  =========  ==============================
   Edge   Ports                   Pins   Layers  Per layer  Pitch      Tracks per pin
   =====  ======================  =====  ======  =========  =========  ==============================
   West   sa_*, sb_*              2,068  M4, M6  1,034      0.189 um   3.9 on M4, 2.95 on M6
   East   link_*, ack_*           1,036  M4, M6  518        0.377 um   7.9 on M4, 5.9 on M6
   South  APB, scan, clk, resets  118    M5, M7  59         0.65 um    13.6 on M5, 10.2 on M7
   =====  ======================  =====  ======  =========  =========  ==============================

Spread evenly, the west pins leave at least one free track between
neighbours on both layers (M4 pitch 0.048 um, M6 pitch 0.064 um).

9.4 Routing layers
------------------

Signals route on M1 to M7, and M8 and M9 carry only power. The macros
obstruct M1 to M4 over their whole area, so the lanes cross the macro rows
on M5 and above.

10. Power grid
==============

10.1 Grid
---------

The grid has M1 and M2 rails, M5 and M6 straps tied to the macros' M4
supply bars, and an M8 and M9 mesh joined to the straps by via stacks
through M7. The mesh is fed at bumps over the block, each over its pad
area on the M9 straps. The M9 straps of each rail are 20 um apart, so a
16 um pad lies over one strap of its rail and is fed at nine points along
it, 2 um apart, because M9 is thin and a single feed point per bump drops
far more.

10.2 Power
----------

Static IR drop is judged at the typical corner, 0.7 V, where the limit of
3% per rail is 21 mV. The logic is estimated at 60 mW. The specification
takes each macro at 3.5 mW (56 mW in all). The sign-off tool adds its
power.macro_mw of 3.5 mW to what the fakeram_256x64 Liberty already states.
That view gives the clock pin 1.345 pJ for each rising and each falling
transition, which is 2.96 mW at 1.1 GHz, plus 0.13 mW of leakage, so each
macro would count 6.59 mW. The technology set-up step therefore writes a
run-time copy of the macro Liberty without its power groups, and sign-off
reads that copy, so each macro counts the specification's 3.5 mW. Timing is
the same in both views. The power densities of both counts are given below.

.. table:: Power density (estimate)

   ===============================  ===========  ==============  ==============
   Region                           Area         3.5 mW a macro  6.59 mW a macro
   ===============================  ===========  ==============  ==============
   Core average                     43,991 um2   2.64 W/mm2      3.76 W/mm2
   Band and strips (logic only)     32,755 um2   1.83 W/mm2      1.83 W/mm2
   Macro pair with its channel      1,824 um2    4.26 W/mm2      7.64 W/mm2
   ===============================  ===========  ==============  ==============

The first full pass counted 6.59 mW a macro and read a drop of 3.79% on
VDD and 3.92% on VSS, worst at the north ends of the channels between the
north macros (runs/full_pass.rst).

10.3 IR drop and feed pitch
---------------------------

The static drop of a mesh fed at bumps grows with the power density and with
the square of the feed pitch. On this kit, with a mesh up to M9 and each
bump fed over a 16 um pad at 50 um per rail, the sign-off tool's notes for
ASAP7 (``signoff help closing``) give 1.3% at 1.6 W/mm2, and 2.7% for a
single point per bump. The estimate scales 1.3% by the density over
1.6 W/mm2 and by the square of the pitch over 50 um. It gives the figures
below for the macro pairs, where the density is highest, and for the band.

.. table:: Estimated static drop per rail

   ===========  ===================  ===================  ============
   Pitch        Rows, 3.5 mW         Rows, 6.59 mW        Band
   ===========  ===================  ===================  ============
   50 um        3.5%                 6.2%                 1.5%
   40 um        2.2%                 4.0%                 0.95%
   32 um        1.4%                 2.5%                 0.61%
   ===========  ===================  ===================  ============

The bumps of each rail are therefore placed at most 32 um apart over the
macro rows and at most 40 um apart over the band. Each macro row has two
rows of bumps, 10.5 um either side of its centre line, and the band has
three, evenly spaced. Along a row the two rails take alternate straps, and
each row is shifted by one strap against the next, so neighbouring pads
never overlap. This gives 39 VDD and 38 VSS bumps, with the nearest bump of
the same rail 29.0 um away over the macro rows and 36.3 um away over the
band. The estimate over the rows is then about 1.4% at 3.5 mW a macro and
2.5% at 6.59 mW, against the limit of 3%. A single feed point per bump at
40 um would give about 8% over the rows, which is why each bump is fed over
its pad area. The feed points are generated by flow/bumps.py into
signoff/d2d_tx.bumps.toml, which the sign-off configuration includes.

11. Timing budgets
==================

The budgets below are for logic and wire at SS (0.63 V, 100 C), with 27 ps
of setup uncertainty and 5% derate. A path between two flops has about
720 ps for logic and wire: 909 ps less the uncertainty, about 90 ps of
clock-to-output and 35 ps of setup for the scan flop, and the derate on the
rest. A port path has the period less the delay outside the block, the
uncertainty, and the setup or clock-to-output of its register.

.. table:: Timing budgets at SS

   =================================================================  =======  =================
   Path                                                               Budget   Distance
   =================================================================  =======  =================
   sb_* or ack_* input to the first register (455 ps outside)         390 ps   short
   sa_* input to the first register (320 ps outside)                  520 ps   short
   Register to sa_ready, sb_ready or credits (410 ps outside)         380 ps   short
   Egress register to link_* (365 ps outside)                         420 ps   short
   Ingress buffer to arbiter register (read mux, select, stamp)       600 ps   west strip
   CRC lane partial (64 inputs into 16 outputs)                       400 ps   band, west end
   Partial XOR and transport to the write registers                   600 ps   up to 170 um
   Macro clock or write register to egress register                   600 ps   up to 170 um
   Free-list grant loop (lowest set bit of 128)                       700 ps   band
   Acknowledgment fan-out to 128 tags and compare                     700 ps   band
   Registered NAK to the arbiter stop                                 700 ps   about 200 um
   Clock insertion (target)                                           300 ps
   Skew among port registers                                          30 ps
   =================================================================  =======  =================

The macro path includes 240 ps of access, which is 218 ps from the
typical-only Liberty view plus the 10% derate that the constraints put on
the macro. Every figure on a macro path therefore rests on that view and is
an estimate. The measured slack of each path is recorded in runs/.

12. Sizing of SLOTS
===================

Each slot costs a tag of ten bits, a free bit, a release bit, a window
compare and an equality compare, about 45 instances (estimate). The accepted
range of 96 to 128 therefore moves the size by about 1,400 instances, under
3% of the planned 50,000, and the 1024-bit stages set the size. The first
synthesis runs at SLOTS = 128. SLOTS is then set within 96 to 128 to come
nearest 50,000 placed instances, and the counts and the choice are recorded
in runs/. The figures that depend on SLOTS are given below.

.. table:: Figures that follow SLOTS

   =====  ======================================  ================  ============
   SLOTS  Link round trip at full rate, at ports  Minimum rst_n     ALLOT reset
   =====  ======================================  ================  ============
   96     180 clk cycles (164 ns)                 196 clk cycles    48 each
   128    244 clk cycles (222 ns)                 260 clk cycles    64 each
   =====  ======================================  ================  ============

13. Verification
================

13.1 Protocol models
--------------------

The acknowledgment and replay rules are model-checked in Murphi before the
coalescer and replay RTL is written. Two models stand under model/ and are
run by ``make model`` outside CI. Each must finish in under five minutes.
Both are built at the smallest size at which requests collide, with two
stacks, four slots and sequence numbers modulo 8. At that size the compare
covers tag t when (ack - t) mod 8 is below 4. This is exact for the same
reason as the full-size rule, since a stack has at most four flits
outstanding.

The message-level model has the two stacks, go-back-N acknowledgments and
NAKs from a receiver over a link with messages in flight, the common slots
and the credits. A message that a state does not expect is an error. The
cycle-level model has the tags, the free list and grant register, the
pending registers, the single compare array, the release masks and the
replay sequencer, with only the stalls and bypasses of sections 3 and 4.
Both check that no slot is held by two flits, that every flit reaches the
receiver once and in order per stack, that a replay resends the right flits,
and that the system cannot deadlock.

The states explored, the run times, what each model leaves out and the
decisions that the models force are entered in this section when the models
have run. Each counterexample becomes a directed case in the testbench.

13.2 Reference model
--------------------

The Python reference model (model/d2d_tx_model.py) computes the CRC, the
header stamp, the arbitration order, the credit and slot accounting, the
acknowledgment window and the go-back-N replay order. It runs its own
self-test with ``python3 model/d2d_tx_model.py --self-test``. Test inputs
that the project writes itself are kept in tests/cases/.

13.3 Testbench
--------------

The self-checking testbench (tb/) is written from the interface datasheet
alone, independently of the RTL. It drives only the ports. Its stack models
obey valid, ready, credits and the link-reset rule, and its link receiver
checks the framing of every beat, the CRC of each half, the header, the
order of each stack including replays, and the payload. It checks that the
credits returned to each stack equal the flits freed and never exceed the
allotment. It answers with acknowledgments and NAKs after a round trip
below 2 x SLOTS cycles. A figure is printed as a line FIGURE name value. The
runs are listed below by their plusargs.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - Cases
     - Figure
   * - +test=workload
     - Both stacks at full offered load, no NAKs. This run gives the
       activity for power.
     - beats_per_cycle, at least 1.0
   * - +test=latency
     - Single flits on an uncontended pipeline
     - ingress_latency_cycles, at most 5
   * - +test=replay_latency
     - NAKs on an idle pipeline and in back-to-back traffic in both flit
       phases
     - replay_latency_cycles, worst case, at most 6
   * - +test=nak_restart
     - A second NAK for the same stack at each cycle of a replayed flit
     -
   * - +test=acks
     - Acknowledgments in consecutive cycles, an acknowledgment followed by
       a NAK, repeated and overlapping acknowledgments, messages outside
       the window
     -
   * - +test=replay_end
     - A replay that ends with pending acknowledgments for both stacks and
       a new message in the same cycle, NAK A9 and NAK B19 followed by
       ACK B20, NAK 255 after a core reset, a NAK naming the last sent flit
     -
   * - +test=credits
     - Credit exhaustion, a first half offered without credit, allotments
       above SLOTS, weights, a stack that pauses between halves while the
       other stack and a replay go on
     -
   * - +test=config
     - APB access, configuration changes in traffic, writes during a
       transfer
     -
   * - +test=reset_core
     - rst_n alone in mid-traffic at its minimum length, asserted at random
       points in a cycle with valid held high, an access in the first cycle
       after it, the link and stack models reset with acknowledgments in
       flight and a second half pending, after an even and an odd number of
       writes
     -
   * - +test=reset_apb
     - presetn alone in mid-traffic at its minimum length, after an even and
       an odd number of writes, an access in the first cycle after it
     -
   * - +test=reset_both
     - Both resets from a random start state, and each reset in each cycle
       of a configuration transfer
     -
   * - +test=random +seed=1
     - Random traffic and pauses, random NAKs and out-of-order
       acknowledgments across stacks
     -

No contended run prints ingress_latency_cycles. The three figures are held
to their bounds by the goals of the specification's limits
(signoff/d2d_tx.limits.toml). All runs together take under 40 seconds, and
each has a watchdog.

13.4 Project scripts
--------------------

The sign-off command does not trace scan chains or measure the targets
below, so the project runs its own scripts for them. Each script is seen to
fail once on a bad input, and a script that cannot run fails. A miss stands
in signoff/pending with its figure. The scripts are listed below.

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - What it holds
     - Run by
   * - Scan shift
     - A pattern shifted through each of the 16 chains on the final netlist
       arrives at scan_out after the chain's length, with the inversion of
       each stage
     - ``make signoff``
   * - Four-state check
     - In an Icarus simulation (tb/xcheck_tb.sv), no control output is X or
       Z after reset: sa_ready, sb_ready, sa_credit, sb_credit, link_valid,
       pready, pslverr, and prdata while pready is high
     - ``make xcheck``
   * - Floorplan check
     - Utilization and aspect, the 16 macros in their rows and orientations,
       keep-outs, pin sides and layers, routing layers, scan flops and
       chains
     - ``make check-floorplan``
   * - Utilization
     - Cells and macros over the core, 46% at the floorplan
     - ``make signoff``
   * - SLVT share
     - SLVT instances at most 28% of all instances
     - ``make signoff``
   * - Port registers
     - Skew among port registers (30 ps) and clock insertion (300 ps) at
       each corner
     - ``make signoff``

13.5 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in
signoff/d2d_tx.toml with the specification's limits. It checks the
testbench on RTL and netlists, coverage and mutants, equivalence,
crossings, timing in modes func and shift at SS and FF, the layout, the
power grid and static IR drop, DRC and LVS. CI runs
``signoff run --only lock,design,bench`` with mutants, the flow through
global placement, ``signoff run --early`` on the placed database and the
floorplan check. ``make signoff`` rebuilds the block from a clean checkout to
GDS and runs the command and the scripts above.
