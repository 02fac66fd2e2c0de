.. ============================================================================
.. integration.rst : d2d_tx integration notes for the I/O die
.. ============================================================================

=========================
d2d_tx integration notes
=========================

1. The block on the I/O die
===========================

The I/O die holds four instances of d2d_tx, one for each x64
advanced-package module at 16 GT/s. Every instance is the same hard block,
with its own clocks, resets, APB port and scan chains. Each is placed with
its west edge toward its two protocol stacks and its east edge toward its
module's link and receive half. The behaviour at the ports is given in the
d2d_tx interface datasheet, and the design in the d2d_tx design
specification. The main figures of one instance are given below.

.. table:: Block summary

   ===========================  ===========================================
   Item                         Value
   ===========================  ===========================================
   Outline                      234.5 x 195.4 um (estimate)
   Macros                       16 x fakeram_256x64
   Placed instances             about 50,000 (estimate)
   Core clock                   clk, 1.1 GHz (0.909 ns)
   APB clock                    pclk, 100 MHz, asynchronous to clk
   Scan                         16 chains, shift at 100 MHz
   Signal layers                M1 to M7
   Power layers                 M8 and M9
   Power at full rate           about 116 mW (estimate)
   ===========================  ===========================================

The outline is fixed at RTL freeze from the first placed area and is then
recorded in runs/. The power is the estimate of the design specification,
section 10.2, and the measured figure of the first full pass is recorded in
runs/.

2. Pins
=======

2.1 Sides and layers
--------------------

The views are drawn for orientation R0. The pins of each edge are listed
below.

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

Bit k of every bus rises from south to north on both the west and the east
edge, and sa_data[k] and sb_data[k] lie on neighbouring tracks. The
neighbours should order their pins the same way, so that each 64-bit lane
runs straight. The south pins lie within the west 38.6 um of the south
edge. An instance placed MX keeps the stack ports west and the link east,
but reverses the order of the pins along those edges and moves the south
pins to the north edge.

The block uses every layer from M1 to M7 for signals. Top-level signals
must not be routed over the block, and M8 and M9 over it carry only its
power mesh.

2.2 Pin order files
-------------------

The flow writes a pin order file for each neighbour with the hand-off
views. The west file lists the pins that face the two protocol stacks, and
the east file the pins that face the link and the receive half. Each gives
every pin with its layer and its position along the edge, from the final
layout. The figures are written by the flow and are not given here.

3. Port budgets
===============

The delays outside the block, counted from the mean clock arrival at the
block's port registers, are given below. Each port is assumed to be driven
by BUFx4_ASAP7_75t_R and loaded with 4 fF. The neighbours must meet these
budgets, and the block meets the rest of the period.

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

Because the budgets count from the mean arrival at the registers, the clock
that the chip delivers to the clk pin must lead its neighbours' registers by
the block's insertion delay. The insertion target is 300 ps, and the
measured value stands in the Liberty views and in runs/. The skew budget
among the block's port registers is 30 ps, and the measured spread, which
is still above it, stands in runs/ and in the README.

4. Clocks and resets
====================

clk runs at 1.1 GHz and pclk at 100 MHz, with no phase relation between
them. In mode shift both run at 100 MHz and scan_en is held at 1. In
functional mode scan_en must be held at 0. The resets are asserted
asynchronously and released inside the block through its own synchronisers.
Their rules for the chip are listed below.

.. table:: Resets

   ========  ========  ================================  =====================================
   Reset     Domain    Minimum length                    Rule for the chip
   ========  ========  ================================  =====================================
   rst_n     clk       2 x SLOTS + 4 clk cycles          Part of the link reset
   presetn   pclk      4 pclk cycles                     Any time, alone or with rst_n
   ========  ========  ================================  =====================================

rst_n must be asserted only as part of a link reset, in which the receive
half, the far receiver and both protocol layers restart. The protocol layers
withdraw valid, discard any part-sent flit and all their credits, and start
again with a first half once the block grants credits (interface datasheet,
section 8.1). The minimum length is 260 clk cycles at SLOTS = 128.

The scan ports carry 16 chains, fifteen on clk and one on pclk. The chain
lengths are measured when the chains are stitched and recorded in runs/.

5. Power and IR drop
====================

In a hierarchy the static drops of the levels add. The block takes 3% of the
supply on each rail (21 mV at 0.7 V), measured from its feed points on its
own M9 straps to every cell and macro. The package, the bumps and any chip
grid up to those feed points must stay within the rest of the die's
budget.

The block's figure assumes that each rail is fed by bumps over the block,
at most 32 um apart over the two macro rows and at most 40 um apart over
the band between them, each fed over a pad of 16 um on the M9 straps. The
feed points are listed in signoff/d2d_tx.toml (power.sources). The chip's
bump map must place power bumps at these points, or feed them at no higher
resistance. The estimated drop over the macro rows is 2.5% per rail, with
each macro counted twice over as margin (design specification, section
10.3). The measured drop of the first full pass is recorded in runs/.

6. Hand-off views
=================

The Makefile builds the hand-off views from the final database. They are
listed below.

.. table:: Hand-off views

   ==============  ===================  =============================================
   View            Corner or mode       Content
   ==============  ===================  =============================================
   GDS             none                 Layout with cells kept as instances
   LEF abstract    none                 Outline, pins, obstructions, M9 supply straps
   Liberty         SS, 0.63 V, 100 C    Timing model, slow corner
   Liberty         FF                   Timing model, fast corner
   Netlist         none                 Final Verilog with scan
   SPEF            SS and FF            Extracted parasitics
   SDC             func and shift       Block constraints
   Pin order       none                 West and east files (section 2.2)
   ==============  ===================  =============================================

Each Liberty view is written in a session that loads only its own corner,
since with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The views are written
from an SDC without driving cells, so that no arc includes the delay of a
port driver.

The kit ships no layout for fakeram_256x64, so the GDS holds the sixteen
macros as cells without layout, and the chip merge must supply or allow
them. The macro Liberty is typical-only, so every figure on a macro path is
an estimate. The sign-off tool's notes for ASAP7 (``signoff help closing``)
report hold inside a block 4 to 6 ps worse in flat timing at a top than in
the block alone, so the block closes hold with at least that margin.
