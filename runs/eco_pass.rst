.. ============================================================================
.. eco_pass.rst : ECO stage and sign-off of the clean build
.. ============================================================================

===================================================
d2d_tx ECO stage of the clean build (runs 19 to 21)
===================================================

1. Port-register clock groups
=============================

Run 17 read 77.2 ps of port skew at SS against the tool's 45.5 ps, and
run 18's ECO stage would not have closed it, because it only delayed early
registers. The arrivals of run 16's final database, grouped by the clock
gate above each register, show the cause. The 7,121 clk port registers sit
in groups of 64 behind the lane gates, each group within about 5 ps, and
whole groups lie far from the mean. The worst groups are listed below.

.. table:: Port-register groups off the mean at SS (run 16, make check-skew)

   ==========================================  ==========  ==============
   Clock gate                                  Registers   Offset (ps)
   ==========================================  ==========  ==============
   u_ingress_a, entry 0, lane 1                64          +75.6 to +78.9
   u_ingress_a, entries 0 to 2, lane 0 and 1   5 x 64      +48.3 to +53.1
   u_egress, lane 5                            64          +48.0 to +51.3
   u_ingress_b, entries 0 to 2, lane 1         3 x 64      +44.2 to +48.0
   u_egress, lane 2                            64          -40.7 to -36.3
   u_ingress_b, entries 0 to 2, lane 0         3 x 64      -57.5 to -53.1
   u_ingress_a, entry 2, lane 0                64          -56.6 to -50.9
   ==========================================  ==========  ==============

The clock path of entry 0, lane 1 of stack A runs through five balancing
buffers (delaybuf_13 to delaybuf_17) between the root and the gate, placed
up to 90 um away from it, while the gate of entry 0, lane 0 of stack B
takes its clock from clkbuf_2_3_0 with none. The tree builder balanced the
gated lanes against the latest one with whole buffers, and a few
registers that the builder split off as far sinks (clkbuf_far_11210, seven
egress registers of lane 1 placed at x = 32 um) hang one buffer deeper
than their lane.

The ECO stage therefore moves clock inputs before anything else
(``flow/eco_clock.tcl``). A gate whose group is more than 30 ps off the
mean takes its clock from the buffer of the ungated tree that brings the
group to 25 ps off the mean on its own side, and a leaf buffer whose
registers are still that far off takes its clock from its gate or an inner
buffer of its gate's subtree. Buffers left without a load are removed. Early
registers that remain more than 35 ps ahead of the mean get a BUFx2 on
their leaf net, as in run 18.

Run 19 is three trials of the ECO stage's repair part on run 16's final
database, stopped before detailed routing, which set the limits above. The
figures are the ECO session's own, with the moved nets unextracted.

.. table:: ECO repair trials (run 19)

   =====================================  ======  =======  =============  ======  =========================
   Trial                                  Gates   Leaves   Hold buffers   Setup   Port registers from mean
   =====================================  ======  =======  =============  ======  =========================
   Groups moved to the mean               27      --       325            +1.3    -31.7 to +56.5 ps
   Groups moved to 15 ps, leaf moves      30      8        235            +1.1    -39.7 to +67.8 ps
   Groups moved to 25 ps, inner sources   17      7        182            +0.3    -27.9 to +33.1 ps
   =====================================  ======  =======  =============  ======  =========================

Every picosecond that an early input group moves later is hold that its
port paths lose against the minimum input delay of 0 ps, and the first
trial paid for it with 325 hold buffers, most of them in the west strip.
The second let leaf buffers take their clock from other leaves, which
chained the leaves of egress lane 3 and spread that lane over 107 ps. The
third is the committed stage.

2. ECO stage
============

Run 20 is the ECO stage of commit 0aa3749 on run 16's final database,
started with the stage's own command (``openroad -no_init -exit
flow/eco.tcl`` with ``BUILD``, ``SDC`` and ``THREADS=8`` as make sets
them) in the clean build, whose earlier stamps date from commit f773a69.
Its repair part repeated the third trial exactly. The stage destroyed the
wires of 3,692 nets, those on the 233 changed cells, on the cells within
1 um of them and the clock nets that the moves changed, and routed them
again. The first route attempt ended its first two iterations with 5,965
and 1,461 violations, and stopped at the start of the third on the pin
that had stopped run 18.

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.g_lane\[15\].lane_data\[42\]_reg/SE does not have access point

That flop lies 7.9 um from the nearest changed cell, so the nets beside
the changed cells were not the cause. The router raises this error when a
region's worker holds a pin that a route in the region touches while every
access point of the pin lies outside the region. The ECO session computes
pin access anew, so a kept route can end on a pin where no new access
point lies, and that shows only when a later iteration rips up the net
near the pin.

The stage's second attempt destroyed the wires of that flop's nets and of
its neighbours' and called the router again in the same session. The
router kept its state between the two calls (the second began with the
first one's 1,461 violations) and ended its first two iterations with 7,442
and 2,913 violations, then stopped in the third on another untouched scan
pin. The third attempt was stopped by hand, 3 h 30 min after the stage
began.

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress_b.g_entry\[1\].g_lane\[3\].lane_data\[36\]_reg/SI does not have access point

All four pins named in runs 18 and 20 are SE or SI pins of scan flops, far
from any change. The ECO stage therefore also destroys the wires of every
net on a scan flop's SE or SI pin (commit 65c2659), which are the leaf
nets of the scan_en tree and the output nets of the flops ahead in each
chain. Each route attempt costs over an hour at
8 threads before its third iteration, where all four stops came.

3. ECO stage with the scan nets rerouted
=========================================

Run 21 is the ECO stage of commit 65c2659 on run 16's final database,
started the same way. Its repair part repeated the third trial, and it
destroyed the wires of 15,786 nets, the scan nets included. The route
needed one attempt and met no DRT-1231. It ended its iterations with
15,123, 2,089 and 1,765 violations and then 0, and the whole stage took
10,306 s at 8 threads. The stage's own report after extraction is below.

.. code-block:: text

   setup WNS at ss before             -5.7 ps
   hold WNS at ff before             -59.9 ps
   slew violations before               63
   nets rerouted                     15786
   route attempts                        1
   router violations                     0
   setup WNS at ss after             -11.6 ps
   hold WNS at ff after              -37.7 ps
   slew violations after                 6

A plain report on the extracted ECO database with scan_en free reads
-11.6 ps of setup at SS into lane 3 of the arbiter register, and -22.0 ps
of hold at FF on the SI pins of egress lane 2, whose gate the ECO moved.
``make check-skew`` on it (with its SPEF) is compared with run 16's final
database below.

.. table:: Port registers on clk before and after the ECO stage

   ==========================  ================  =================
   Figure                      Run 16 (final)    Run 21 (ECO)
   ==========================  ================  =================
   Spread at SS                137.3 ps          91.9 ps
   Spread at FF                76.4 ps           71.3 ps
   Offset from mean at SS      -58 to +79 ps     -32.5 to +59.4 ps
   Mean insertion at SS        384.1 ps          382.8 ps
   ==========================  ================  =================

The early side now lies within the tool's 45.5 ps, and the late side does
not. The worst group, entry 0 of stack A's lane 0, sits at +59.4 ps where
the ECO session estimated +17. The session times a moved clock net without
its wire, and the branch allowance of 0.002 ps/um2 undercounts a long
branch, so groups fed from distant buffers land late. The setup and hold
misses above come from the same error on the moved lanes.

Run 22 is ``signoff run signoff/d2d_tx.toml -D build=build/clean --only
timing -j 8`` on run 21's database, with its own output folder. Its
timing results by mode and corner are listed below, in ps.

.. table:: Sign-off timing of the ECO database (run 22)

   ==================  ==========  ==========  ==============================================
   Item                Run 17      Run 22      Worst path in run 22
   ==================  ==========  ==========  ==============================================
   Setup, func, SS     +4.8        -11.6       u_arbiter.current_stack_reg to arbiter lane 3
   Hold, func, FF      +2.3        -22.0       egress lane 5 QN to an SI pin of egress lane 2
   Hold, shift, SS     -102.8      -19.4       scan_in[0] to an SI pin of stack A entry 1
   Hold, shift, FF     -63.3       -38.6       the same path
   Slew, SS            63 pins     6 pins      0.492 ns on lane 15's write register D pin
   ==================  ==========  ==========  ==============================================

The ECO stage cut the shift-mode hold miss and the slew misses but did
not close them, and it opened setup and functional hold on the lanes whose
clock it moved. Run 22 was stopped by hand before it reported its clock
checks, so sign-off's port skew was not read on the ECO database.

4. Not done
===========

Run 21's database was signed off only for timing (run 22), and no
hand-off views were written from it. Its GDS was streamed with the stage's command (22 s). ``make signoff`` has therefore
still not run through. The next step is a second ECO round on run 21's
database that reads its extracted parasitics, judges the moved groups by
them, and repairs the remaining setup, hold and slew misses.
