.. ============================================================================
.. eco_pass.rst : ECO stage and sign-off of the clean build
.. ============================================================================

===================================================
d2d_tx ECO stage of the clean build (runs 19 to 25)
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

4. Sign-off of the first round
==============================

Run 23 is the whole sign-off run on run 21's database, ``signoff run
signoff/d2d_tx.toml -D build=build/clean -D layout=6_eco -j 6 --record``
with its own output folder, at commit c11479e. It recorded its figures in
``runs/signoff.csv`` and ended as below.

.. code-block:: text

   SIGNOFF FAIL d2d_tx (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC, LVS, equivalence, IR drop, routing and the bench passed. Its timing
figures equal run 22's. The clock-pin slew of run 17 no longer fails, so
its pending row failed as stale, and port skew failed at every corner on
the lanes of section 3.

.. table:: Port skew in sign-off (runs 17 and 23)

   ======  ==========  ==========  ==========================================  ============
   Corner  Run 17      Run 23      Worst register in run 23                    Over (23)
   ======  ==========  ==========  ==========================================  ============
   SS      77.2 ps     57.5 ps     stack A entry 0 lane 0, 442.2 ps            512
   TT      55.2 ps     51.4 ps     the same register, 340.4 ps                 319
   FF      within      47.5 ps     the same register, 283.6 ps                 79
   ======  ==========  ==========  ==========================================  ============

The limit is 45.5 ps (5% of the period) from the mean at each corner. The
late lanes are those that the first round hung on delaybuf_0_clk. A
timing session on run 21's database with its extracted parasitics, from a
script that was not committed, shows the cause. The round moved eight
lane gates (lane 0 of stack A, entries 0 and 1, and lane 1 of both stacks,
entries 0 to 2) onto that one buffer, 76 to 100 um away, and the shared
branch put each gate 48 to 53 ps behind the buffer's output, where the
session had counted 12 to 20 ps. The other gates moved over 55 to 90 um
came out 10 to 15 ps behind their new source, close to the allowance.

5. Second ECO round
===================

The second round (commit c063df4) runs the ECO stage again on the first
round's database and reads its extracted parasitics, so every group is
judged by its routed clock. Three changes to the clock moves came from the
diagnosis above. Gates off the limit that share one source net first get
a BUFx4 tap at their centre, so that a long branch carries one load. A
source's delay is taken to rise by 0.05 ps for each um of branch wire hung
on it, the figure that the eight gates on delaybuf_0_clk give. Leaf
buffers no longer take their clock from an ICGx1. The stage also reroutes
the SE and SI nets only of scan flops within 20 um of a change, and a
route attempt that DRT-1231 stops now ends its session, so that the next
one starts from the round's global-route checkpoint.

Run 24 is that round on run 21's database in the clean build, started
with the commands of make's ECO recipe at 8 threads. Its report is below.

.. code-block:: text

   setup WNS at ss before            -11.6 ps
   hold WNS at ff before             -38.3 ps
   slew violations before                6
     clkbuf_tap_0_26113 for 8 gates on delaynet_0_clk late
     clkbuf_tap_0_26113       from clkbuf_leaf_37_clk, 58 um, 0.3 ps off target
     clkbuf_tap_1_26114 for 3 gates on delaynet_20_clk late
     clkbuf_tap_1_26114       from delaybuf_40_clk, 96 um, 0.9 ps off target
     clkbuf_tap_2_26115 for 3 gates on clknet_leaf_5_clk early
     clkbuf_tap_2_26115       from delaybuf_43_clk, 64 um, 0.3 ps off target
   port gates moved                      4
   port leaf buffers moved               7
   port clock buffers                   12
   cells changed                       199
   scan flops near changes            6915
   nets rerouted                      9868
   route attempts                        1
   router violations                     0
   setup WNS at ss after               7.2 ps
   hold WNS at ff after               -5.0 ps
   slew violations after                 3

The session repaired setup with 9 threshold-voltage swaps and hold with
166 buffers. The route needed one attempt and met no DRT-1231. Its
iterations ended with 7,573, 1,005, 846, 25, 2, 2 and 0 violations in
2 h 23 min, and the whole round took 9,510 s. ``make check-skew`` on the
new database is compared with the earlier ones below.

.. table:: Port registers on clk after each round (make check-skew)

   ==========================  ================  =================  =================
   Figure                      Run 16 (final)    Run 21 (round 1)   Run 24 (round 2)
   ==========================  ================  =================  =================
   Spread at SS                137.3 ps          91.9 ps            75.5 ps
   Spread at FF                76.4 ps           71.3 ps            50.6 ps
   Offset from mean at SS      -58 to +79 ps     -32.5 to +59.4 ps  -30.2 to +45.3 ps
   Mean insertion at SS        384.1 ps          382.8 ps           383.7 ps
   ==========================  ================  =================  =================

The routed block of run 24 is shown in ``runs/eco_layout.png``, drawn
with the final stage's save_image options in a session of its own and
scaled to 700 pixels. The ECO route now draws the same picture itself.

The worst register is now one of the seven far egress registers of lane
1, at +45.3 ps. A timing session on run 24's database with its SPEF (the
uncommitted script of section 4) puts the eight gates behind the first
tap 36 to 40 ps late as groups, where the ECO session had estimated 15 to
16 ps. The session counted the trunk to the tap, but not the tap's own
wire to its gates, 10 to 20 um each, so a new branch still lands about
20 ps later than estimated. A third round with the same clock moves would
have replaced that tap with another on the same source, as its trial on
run 24's database showed, so the third round moves no clock input.

6. Sign-off of the second round
===============================

Run 25 is the whole sign-off run on run 24's database, ``signoff run
signoff/d2d_tx.toml -D build=build/clean -D layout=6_eco2 -j 8 --record``
with its own output folder, at commit c063df4. It recorded its figures in
``runs/signoff.csv`` and ended as below.

.. code-block:: text

   SIGNOFF FAIL d2d_tx (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew now passes at every corner, and so does clock-pin slew, so the
clocks check failed only on its three pending rows, which no longer match a
miss. Setup passes, and the slack check failed on its stale setup row and
on hold. The results that changed from run 23 are listed below.

.. table:: Sign-off of the first and second ECO rounds (runs 23 and 25)

   =======================  ==========  ==========  ==================================================
   Item                     Run 23      Run 25      Worst in run 25
   =======================  ==========  ==========  ==================================================
   Setup, func, SS          -11.6 ps    +7.2 ps     --
   Hold, func, FF           -22.0 ps    -5.0 ps     u_coalescer.tag_seq[116]_reg to egress lane 2 SI
   Hold, shift, FF          -38.6 ps    -5.0 ps     the same path, 3 endpoints
   Slew, SS                 6 pins      3 pins      367.4 ps on lane 15's write_data[26] D pin
   Port skew, clk, SS       57.5 ps     43.8 ps     egress lane 1, lane_data[10], 429.0 ps
   Port skew, clk, TT       51.4 ps     36.1 ps     the same register
   Port skew, clk, FF       47.5 ps     31.2 ps     the same register
   Clock-pin slew, TT       within      53.7 ps     stack A entry 2 lane 0, against 60 ps
   =======================  ==========  ==========  ==================================================

The port-skew limit is 45.5 ps. DRC, LVS, equivalence, IR drop, routing,
power, the bench and gate-level simulation passed as in run 23. The
project's checks on run 24's database passed utilization (51.3% of the
core, final stage, not judged), SLVT share (4.3%), scan shift through all
16 chains and the four-state check, and ``make check-skew`` failed on the
specification's 30 ps spread and 300 ps insertion (table of section 5).
The hand-off views (both timing models, the LEF abstract, the SDC and the
pin order files) were written from run 24's database, each in a session
of its own, in 2 to 3 minutes each.

7. Third ECO round
==================

The third round (commit a63a8f8) runs the ECO stage on the second round's
database with the clock moves left out (``ECO_CLOCK=0``), so it repairs
slew and timing only. Run 26 is that round on run 24's database in the
clean build, started with the commands of make's ECO recipe at 8 threads.
Its session found setup met, repaired slew on two nets with one buffer
and one resized cell, and repaired hold on 16 SI endpoints with 16
buffers, against its 5 ps margin.

Its route was much slower than the size of the change suggests. The
router's first two iterations took 55 and 46 minutes and ended with 2,398
and 657 violations, about as long as the second round's (41 and 50
minutes) with 199 changed cells. The router's progress report steps
through every region of the die in each iteration, whatever the size of
the change. The run was stopped by hand in the router's second iteration,
so that the work could land within the session. No database came out of
it, so the third round has not yet been judged by sign-off, and run 24's
database is the newest routed one.

8. Not done
===========

The third round has not run to the end, and sign-off has not read its
database. The hand-off views (both timing models, the LEF abstract, the
SDC, the pin order files, the GDS, the netlist and the SPEF) were written
from run 24's database with the views stage's own commands in the clean
build, not through make. ``make signoff`` has not run through from a clean
checkout with the three ECO rounds, which at about 2.5 h of routing each
would take near 11 h at 8 threads to the last GDS. A last round that
keeps the routes of unchanged nets as special wires, as the ECO section of
``signoff help closing`` describes, could shorten it, and was not tried.
