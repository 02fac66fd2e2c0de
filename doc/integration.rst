.. ============================================================================
.. integration.rst : d2d_tx integration notes for the I/O die
.. ============================================================================

=========================
d2d_tx integration notes
=========================

1. The block on the I/O die
===========================

The I/O die holds four instances of d2d_tx, one for each x64
advanced-package module at 16 GT/s. Every instance is the same hard block
with its own clocks, resets, APB port and scan chains, so the instances
share no signal and can be reset one module at a time. Each instance is
placed with its west edge toward the two protocol stacks of its module and
its east edge toward the module's link and receive half. The behaviour at
the ports is given in the d2d_tx interface datasheet, and the design in the
d2d_tx design specification.

The views are drawn for orientation R0, and an instance may also be placed
MX. MX keeps the stack ports on the west edge and the link on the east
edge, reverses the order of the pins along both edges, and moves the south
pins to the north edge. MY and R180 would put the stack ports on the east
edge and are not used. The block uses every layer from M1 to M7 for
signals, so top-level signals must not be routed over it, and M8 and M9
over it carry only its own power mesh. The fixed items of one instance are
listed below.

.. table:: Block summary

   ===========================  ===========================================
   Item                         Value
   ===========================  ===========================================
   Macros                       16 x fakeram_256x64
   Core clock                   clk, 1.1 GHz (0.909 ns) at SS, 0.63 V
   APB clock                    pclk, 100 MHz, asynchronous to clk
   Scan                         16 chains, 15 on clk and 1 on pclk
   Shift mode                   clk and pclk at 100 MHz, scan_en at 1
   Signal layers                M1 to M7
   Power layers                 M8 and M9
   Supplies                     VDD and VSS
   ===========================  ===========================================

2. Measured figures
===================

The figures that the chip needs from the block are collected in the table
below, each with the run of the run table that made it. Run 61 is the
ECO stage of commit 6922e76 on the layout that ``make signoff`` built from
a clean checkout of commit 76681dd (run 60), and its figures are those of
its final database after the ECO.
Timing figures rest on the typical-only timing view of fakeram_256x64 with
a 10% derate, and the power and IR figures on the specification's 3.5 mW
for each macro, so both kinds are estimates. The outline, pins and bumps
are exact.

.. table:: Integration figures

   ======================================  =====================  ============================  ==========
   Figure                                  Value                  Run, source                   Basis
   ======================================  =====================  ============================  ==========
   Die outline                             226.476 x 188.730 um   run 4, fixed at RTL freeze    exact
   Cell area                               8,920.5 um2            run 61, sign-off              exact
   Power at full rate, both stacks         106.55 mW              run 61, sign-off              estimate
   clk insertion at port registers, SS     312.7 ps (mean)        run 61, make check-skew       estimate
   clk insertion at port registers, FF     206.9 ps (mean)        run 61, make check-skew       estimate
   Port-register spread, SS                37.8 ps                run 61, make check-skew       estimate
   Port-register spread, FF                33.8 ps                run 61, make check-skew       estimate
   link_data[0] clock-to-output, SS        574.5 ps               run 61, block read-back       estimate
   Setup slack, func mode, SS              +6.8 ps                run 61, sign-off              estimate
   Hold slack, both modes, FF              +8.0 ps                run 61, sign-off              estimate
   Hold slack, both modes, SS              +18.8 ps               run 61, sign-off              estimate
   Static IR drop, VDD                     2.77%                  run 61, sign-off              estimate
   Static IR drop, VSS                     2.84%                  run 61, sign-off              estimate
   ======================================  =====================  ============================  ==========

The clock-to-output figure is the block's own with 4 fF on the port, from
the read-back of run 61's views, whose SS model gives within 0.3 ps of it.

3. Pins
=======

3.1 Sides and layers
--------------------

The pins of each edge are listed below for orientation R0.

.. table:: Pin sides and layers

   =====  =============================================  =====  ======
   Edge   Ports                                          Pins   Layers
   =====  =============================================  =====  ======
   West   sa_valid, sa_data, sa_ready, sa_credit         2,068  M4, M6
          sb_valid, sb_data, sb_ready, sb_credit
   East   link_valid, link_data                          1,036  M4, M6
          ack_valid, ack_nak, ack_stack, ack_seq
   South  APB, clk, pclk, rst_n, presetn, scan ports     118    M5, M7
   =====  =============================================  =====  ======

Bit k of every bus rises from south to north on both side edges, and
sa_data[k] and sb_data[k] lie on neighbouring tracks, so that each 64-bit
lane runs straight across the block. The valid, ready and credit pins of
the west edge, and the valid and acknowledgment pins of the east edge, lie
between bits 511 and 512. The neighbours should order their pins the same
way. The south pins lie over the west strip, from x = 3.2 um to 33.6 um,
with clk at the east end of the group.

3.2 Pin order files
-------------------

``make handoff`` writes a pin order file for each neighbour from the final
database. ``pin_order_west.txt`` lists the sa_* and sb_* pins for the
protocol stacks, and ``pin_order_east.txt`` the link_* and ack_* pins for
the link and the receive half. Each line gives one pin with its layer and
its place along the edge in um, in die coordinates at R0. The south pins
are given by the LEF abstract alone.

4. Clocks and port timing
=========================

4.1 Port budgets
----------------

The delays outside the block are counted from the mean clock arrival at the
block's port registers. Each port is assumed to be driven by
BUFx4_ASAP7_75t_R and loaded with 4 fF. The neighbours must meet the
budgets below, and the block meets the rest of the period.

.. table:: Delays outside the block

   ===========================================  =====  ======  ================
   Ports                                        Edge   Clock   Outside delay
   ===========================================  =====  ======  ================
   sa_valid, sa_data                            west   clk     320 ps
   sb_valid, sb_data                            west   clk     455 ps
   sa_ready, sa_credit, sb_ready, sb_credit     west   clk     410 ps
   link_valid, link_data                        east   clk     365 ps
   ack_valid, ack_nak, ack_stack, ack_seq       east   clk     455 ps
   APB inputs and outputs                       south  pclk    4.5 ns
   Every port in mode shift                     all    both    2.5 ns
   ===========================================  =====  ======  ================

4.2 Clock balance
-----------------

Because the budgets count from the mean arrival at the port registers, the
chip's clock tree must deliver clk to the block's clk pin earlier than to
the neighbours' registers by the block's insertion at the port registers
(section 2), at SS and at FF. The insertion is over the specification's
target of 300 ps, and the spread among the port registers is over its
30 ps, so the block is not signed off on these two figures. The Liberty
views carry the insertion in their arcs, so timing at the top with the
views accounts for it. A top tree balanced to the 300 ps target instead
would clock the block's port registers about 23 ps after its neighbours at
SS, which costs the block's outputs that much setup and its inputs that
much hold.

4.3 Hold at the top
-------------------

The sign-off tool's notes on closing (``signoff help closing``) report
hold inside a block 4 to 6 ps worse in flat timing at a top than in the
block alone. The flow repairs hold in both modes to 12 ps at the clock
tree and global route stages and to 8 ps at the ECO, on the extracted
parasitics, so that the block leaves at least 6 ps at sign-off. Run 61
leaves +8.0 ps at FF and +18.8 ps at SS in both modes (section 2). The
top must still run flat timing through the block, in both modes at SS
and FF, before it relies on the block's hold. The timing models give only the
late clock-to-output, so hold at the block's outputs can be judged at the
top only with flat timing.

5. Resets
=========

Each reset is asserted asynchronously and released inside the block
through a synchroniser of its own domain. The rules for the chip are
listed below.

.. table:: Resets

   ========  ========  ==========================  =============================================
   Reset     Domain    Minimum length              Rule for the chip
   ========  ========  ==========================  =============================================
   rst_n     clk       260 clk cycles (236 ns)     Only as part of the module's link reset
   presetn   pclk      4 pclk cycles (40 ns)       Any time, alone or overlapping rst_n
   ========  ========  ==========================  =============================================

The minimum length of rst_n is 2 x SLOTS + 4 clk cycles at SLOTS = 128. It
covers every link round trip below 2 x SLOTS cycles, so every
acknowledgment in flight arrives while the block ignores ack_*. A link
whose round trip is 2 x SLOTS cycles or longer needs rst_n at least that
round trip plus 5 clk cycles. rst_n must
be asserted together with the reset of the receive half, the far receiver
and both protocol layers, which withdraw valid, drop any part-sent flit and
their credits, and start again once the block grants credits. The two
resets may be released in either order. The order of a start from power-up
is given below.

#. Assert rst_n and presetn together, each for at least its minimum length.
#. Release both, in either order.
#. Write WEIGHT and ALLOT if their reset values (1:1 and 64 slots each)
   are not wanted, then write 1 to CTRL.ENABLE.
#. The block grants each stack its allotment within 12 pclk cycles of the
   write, and the stacks may then send.

presetn alone stops new flits and returns the registers to their reset
values, while flits in flight and replays complete. Credits are granted
once per core reset, so software writes the registers again and sets
CTRL.ENABLE without waiting for a new grant.

6. Power
========

6.1 Supply pins and bumps
-------------------------

The block's supplies are VDD and VSS, whose pins in the LEF abstract are
the straps of its top mesh. The bumps land on the M9 straps, each 1.6 um
wide at a pitch of 20 um per rail. The VSS straps lie at x = 7.16 + 20k um and
the VDD straps at x = 10.36 + 20k um, for k from 0 to 10. The chip's bump
map must place a power bump over each of the feed points below, or feed
them at no higher resistance. Each bump is a 16 um pad over one strap of
its rail, fed at nine points 2 um apart along it.

.. table:: Bump rows

   ==========================  ====================================  ============
   Item                        Value                                 Count
   ==========================  ====================================  ============
   Rows (pad centre y)         12.66, 33.66, 64.00, 94.34, 124.69,   7
                               155.03, 176.03 um
   Bumps per row               one on every strap, rails alternate   11
   Shift between rows          one strap
   VDD bumps                                                         39
   VSS bumps                                                         38
   Nearest bump of one rail    29.0 um over the macro rows,
                               36.3 um over the band
   ==========================  ====================================  ============

The list of every feed point is ``signoff/d2d_tx.bumps.toml``, written by
``flow/bumps.py`` from the bump plan and the straps of the power grid.

6.2 IR drop share
-----------------

In a hierarchy the static drops of the levels add. The block takes 3% of
the supply on each rail (21 mV at 0.7 V, the typical corner), measured
from its feed points on its own M9 straps to every cell and macro. The
package, the bumps and any chip grid up to those feed points must stay
within the rest of the die's budget. The measured drop (section 2) rests
on the specification's 3.5 mW for each macro, counted once.

7. Hand-off views
=================

``make handoff`` writes the views below from the final database of the ECO
rounds.

.. table:: Hand-off views

   ==============  ===================  =============================================
   View            Corner or mode       Content
   ==============  ===================  =============================================
   GDS             none                 Layout with the macros as cells
   LEF abstract    none                 Outline, pins, obstructions, supply straps
   Liberty         SS, 0.63 V, 100 C    Timing model, slow corner
   Liberty         FF                   Timing model, fast corner
   Netlist         none                 Final Verilog with scan
   SPEF            none                 Extracted parasitics of the final database
   SDC             func and shift       Block constraints
   Pin order       none                 West and east files (section 3.2)
   ==============  ===================  =============================================

Each Liberty view is written in a session that loads only its own corner,
since with both corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The views are written
from an SDC without driving cells, so that no arc includes the delay of a
port driver. The kit ships no layout for fakeram_256x64, so the GDS holds
the sixteen macros as cells without layout, and the chip merge must supply
or allow them. Every arc of the Liberty views that passes a macro rests on
its typical-only view and is an estimate.
