.. ============================================================================
.. eco_pass.rst : ECO stage and sign-off of the clean build
.. ============================================================================

===================================================
d2d_tx ECO stage of the clean build (runs 19 to 45)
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
iterations ended with 9,726, 1,308, 1,078, 39, 2, 2 and 0 violations
(DRT-0199) in 2 h 23 min, and the whole round took 9,510 s. ``make check-skew`` on the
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

Its route was much slower than the size of the change suggests. After
8 minutes of pin access, the router's first two iterations took 45 and 49
minutes and ended with 3,117 and 797 violations (DRT-0199), about as long
as the second round's (41 and 50 minutes) with 199 changed cells. The router's progress report steps
through every region of the die in each iteration, whatever the size of
the change. The run was stopped by hand in the router's second iteration,
so that the work could land within the session. No database came out of
it, so the third round has not yet been judged by sign-off, and run 24's
database is the newest routed one.

8. Held routes
==============

Run 27 resumed run 26's route from its global-route checkpoint in a fresh
session at 8 threads. Its first two iterations repeated run 26's exactly
(3,117 and 797 violations), and the third stopped with DRT-1231 on a pin
that no change had touched, after 1 h 55 min.

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress_b.g_entry\[0\].g_lane\[5\].lane_data\[49\]_reg/D does not have access point

The router rips up and reroutes kept wires across the whole die, so each
iteration costs as much as a full route, and each ripped-up kept wire can
end on a pin without a new access point. The ECO route therefore now holds
every net that keeps its wires as a special net, its path shapes, vias
and patches copied into special boxes and its guides set aside, and gives
each net its own wire and guides back after the route
(``flow/eco_hold.tcl``). Holding and releasing run 26's checkpoint without
a route gave a DEF identical byte for byte to the checkpoint's. The
dbWirePathItr that the copy uses leaves out patches (RECT), so they are
read from the wire's data.

Run 28 routed run 26's checkpoint (3,193 nets without wires) so, with
61,274 nets held as 1,115,690 special boxes. The first two iterations took
10 and 12 minutes (1,801 and 323 violations) instead of 45 and 49. The
count was down to 3 by the eighth iteration, stayed between 3 and 8 for
twenty more, and at the end of the route the session crashed.

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The same crash came with only 20 nets left to route on the database read
with read_db, while a session that read the same checkpoint from DEF, with
the guides from write_guides, routed those 20 nets and ended normally, as
the ECO section of ``signoff help closing`` also reports. The ECO stage
was changed accordingly (commit of this record). The edits session ends
with a DEF and a guide file instead of a database, and each route attempt
is a session of its own that reads them, holds the kept nets, routes for
at most ten iterations and releases the held nets. Violations left after
the tenth iteration stop the attempt like a DRT-1231, and the next attempt
routes the nets named in the router's report as well. With no ripped-up
kept wires there is no reason left for rerouting the SE and SI nets of
scan flops within 20 um of a change, so that rule was dropped, while the
nets of cells within 1 um of a change are still routed again. DEF keeps
no global connection rules, so the route session sets them before it
connects the fillers.

Run 29 is the third round with the new stage on run 24's database, started
with the commands of make's ECO recipe at 8 threads in a build folder of
its own that links the clean build's inputs. Its edits were the same as
run 26's (one buffer and one resized cell for slew, 16 hold buffers), and
624 nets were routed again instead of 3,193. Its report is below.

.. code-block:: text

   cells changed                        18
   nets rerouted                       624
   nets held                         63843
   special boxes held              1153842
   route attempt 1: 3 violations on 2 nets
   nets rerouted again                   2
   route attempts                        2
   router violations                     0
   detailed route                     1064 s
   setup WNS at ss after               7.6 ps
   hold WNS at ff after                4.5 ps
   slew violations after                 0
   capacitance violations after          0

The three violations of the first attempt (one metal spacing and two
end-of-line keep-out markers on M2 at x = 9.07 um, y = 76.85 um) lay
between the held net _08044_ and net10677, a net of 81 loads that was
being routed because one of its cells lies within 1 um of a changed one. The
router could not move the held wire, and the second attempt, which
routed _08044_ as well, ended with no violation. The route steps of the
two attempts are compared with the earlier ECO route below.

.. table:: ECO routes of the third round (router log, 8 threads)

   ==================  =============  =================  =================
   Step                Run 27         Run 29, attempt 1  Run 29, attempt 2
   ==================  =============  =================  =================
   Nets routed         3,193          624                626
   Pin access          8 min          5 min              5 min
   Iteration 0         45 min, 3,117  5 min, 602         5 min, 572
   Iteration 1         49 min, 797    5 min, 99          5 min, 104
   Last iteration      3rd, DRT-1231  10th, 3            6th, 0
   Detailed route      stopped        16 min             12 min
   ==================  =============  =================  =================

The whole round, edits, both attempts and the views, took 2,907 s, and
its GDS 21 s more.

9. Sign-off of held routes
==========================

Run 30 is the whole sign-off run on run 29's database, ``signoff run
signoff/d2d_tx.toml -D build=BUILD -D layout=6_eco3 -j 8 --record`` with
its own output folder, after the pending rows for hold and slew had been
dropped, since the round's own report showed both met. It ended as below.

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 1914 s
           fail rules/Corner_Spacing/M2: 9 in .../routing/violations.txt: _06981_ and net10677 at 13.668 66.321 um, ...
           fail rules/Corner_Spacing/M3: 32 in .../routing/violations.txt: _02184_ and _02415_ at 223.047 47.112 um, ...
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net8367 and net8796 at 101.219 47.700 um
   FAIL  drc          3 of 5 items passed, 2005 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  clocks       15 of 16 items passed, 2899 s
           fail port_skew/func/SS/clk: 0.045551 ns (at most 0.04545), u_egress.g_lane[1].lane_data[10]_reg/CLK at 0.4309, mean 0.3853; 2 of 7121 port registers over
   SIGNOFF FAIL d2d_tx (not signed off): 25 passed; failed: routing, drc, clocks; ...

Hold now passes in both modes (+4.5 ps in func mode at FF, +1.5 ps in
shift mode at SS, scan_in[8] to its first flop) and so does slew, and
setup is +7.6 ps at SS. Two misses are new. Each of the 42 corner-spacing
markers pairs a net that the round routed with a held net, none two held
nets, and run 25 had none. The router does not check corner spacing
against special wires, so every net with a shape within 1 um of a guide
of a net to route now stays a regular net during the route
(``eco_hold_margin``), which leaves 45,045 nets held on run 29's
checkpoint instead of 63,843. The far egress registers of lane 1 came out
1.9 ps later than in run 25 (430.9 against 429.0 ps), 0.1 ps over the
port-skew limit, while their own clock nets were held. The round had also
rerouted 33 clock nets, of neighbours of its new buffers, so clock nets of
neighbours now keep their wires.

10. Route margin and SLVT leaf buffers
======================================

Run 31 tried the held route on the second round, which moves clock
inputs, from run 21's database at 6 threads in a build folder of its own.
Its edits matched run 24's (199 cells changed), and without the 20 um
scan rule it routed 3,687 nets instead of 9,868. Its first six
iterations took 13, 20, 6, 5, 3 and 2 minutes after 8 minutes of pin
access and ended with 4,072, 829, 623, 100, 64 and 64 violations, where
run 24's first took 41 minutes. It was stopped by hand in the seventh
iteration, once run 30 had shown that held routes need a margin.

Run 32 was the third round with the margin and with neighbours' clock
nets kept. Run 33, started beside it, also has the SLVT leaf buffers. Its
session swapped six leaf buffers and then repaired hold with 15 buffers,
as below.

.. code-block:: text

   clkbuf_3_0__f_u_ingress_a.g_entry[0].g_lane[1].lane_clk BUFx12_ASAP7_75t_L to SLVT, latest 41.5 to 36.9 ps
   clkbuf_3_0__f_u_ingress_a.g_entry[1].g_lane[1].lane_clk BUFx12_ASAP7_75t_L to SLVT, latest 41.7 to 37.1 ps
   clkbuf_3_0__f_u_ingress_a.g_entry[2].g_lane[1].lane_clk BUFx12_ASAP7_75t_L to SLVT, latest 42.5 to 37.9 ps
   clkbuf_far_11210                         BUFx12_ASAP7_75t_L to SLVT, latest 45.8 to 36.4 ps
   clkbuf_port_1_25909                      BUFx2_ASAP7_75t_L to SLVT, latest 41.1 to 34.0 ps
   clkbuf_port_1_25910                      BUFx2_ASAP7_75t_L to SLVT, latest 41.2 to 34.0 ps
   leaf buffers to SLVT                  6
   latest port register               41.1 ps
   cells changed                        17
   nets rerouted                       584

The session's offsets are its own, with the mean of its timing; sign-off
read the far register 45.6 ps after its mean on run 29's database where
this session reads 45.8 on run 24's. With both routes running, memory ran
out, and run 32, which had been given the higher OOM score, was killed in
its first iteration. In run 33 the margin made the route much slower. Its
first iteration took 29 minutes and ended with 2,116 violations, against
5 minutes and 602 without the margin, since 18,798 routed nets near the
rerouted ones stayed regular and the router checked and reworked them.
The second took 22 minutes (1,289 violations), and in the third the
router stopped with DRT-1231 on a kept regular net, as the full-die
routes had.

.. code-block:: text

   route attempt 1: no access point on u_ingress_b.g_entry\[2\].g_lane\[5\].lane_data\[34\]_reg/SE

Its first attempt ended after 3,910 s. The second, which also routed
that pin's nets and its neighbours' nets (75 more), took 2,349 and 1,289
violations through its first two iterations and stopped with DRT-1231 in
the third, on the D pin that had stopped run 27, after 7,574 s in all.
The run was stopped there, and the margin was taken out of the stage
again (commit 026d4ff), while the SLVT leaf buffers and the kept clock
nets of neighbours stay.

.. code-block:: text

   route attempt 2: no access point on u_ingress_b.g_entry\[0\].g_lane\[5\].lane_data\[49\]_reg/D

11. SLVT leaf buffers with held routes
======================================

Run 35 is the third round of commit 026d4ff (held routes without a
margin, neighbours' clock nets kept, SLVT leaf buffers) on run 24's
database, started with the commands of make's ECO recipe at 8 threads in
a build folder of its own. Its session swapped the same six leaf buffers
as run 33 and repaired hold with 15 buffers. The first route attempt left
3 violations on 3 nets (_07052_, net10677 and _08044_), and the second
ended with none. The round took 2,598 s and its GDS 17 s more.

.. code-block:: text

   nets rerouted                       584
   nets held                         63871
   route attempt 1: 3 violations on 3 nets
   route attempts                        2
   router violations                     0
   detailed route                      931 s
   setup WNS at ss after               7.4 ps
   hold WNS at ff after                4.6 ps
   slew violations after                 0

Run 36 is ``signoff run ... --only clocks,routing,drc`` on run 35's
database, with its own output folder, since a whole run would not have
ended within the session. Corner spacing is as in run 30 (47 markers in
the routing check, 14 in the DRC deck's windows, all under the pending
rows). Port skew now passes at every corner. The far egress register of
lane 1 arrives at 425.6 ps at SS, 5.3 ps earlier than in run 30, and is
40.35 ps after the mean (limit 45.45 ps). The clocks check failed only on
the pending port-skew row, which no longer matched a miss and has been
removed.

.. code-block:: text

   port_skew/func/SS/clk | 0.040352 ns (at most 0.04545), u_egress.g_lane[1].lane_data[10]_reg/CLK at 0.4256, mean 0.3853; 0 of 7121 port registers over
   FAIL  clocks       16 of 17 items passed, 2341 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row d2d_tx:clocks:port_skew/func/SS/clk: remove the row

12. Corner check and touch-ups
==============================

The router's own check (drt::check_drc) was run on run 35's database in a
session of its own, in twelve tiles at 6 threads (446 s, 16.7 GB at
most). It reported 105 corner-spacing markers. 58 of them straddle a line
of the check's worker grid, seven GCells (3.99 um) apart from the origin,
where a wire cut at the worker's edge shows corners that are not there.
The other 47 are the 47 markers of sign-off's routing check in run 36,
pair for pair. On run 24's database the first four tiles showed 42
markers, all on worker lines (the check was stopped there). The stage
therefore drops markers that touch a worker line (``corner_markers`` in
``flow/eco_hold.tcl``).

Run 38 routed the 77 nets of those 47 markers again on run 35's routed
result, with every other net held, in a build folder of its own at 6
threads (commit 1e4c26e). The router ended with no violation after 975 s,
and the corner check, run in the same session after the held nets had
been released, found no marker. The round's own report gave +7.5 ps of
setup at SS and +4.8 ps of hold at FF.

.. code-block:: text

   nets touched up                      77
   nets held                         64389
   detailed route                      975 s
   corner markers                        0
   setup WNS at ss after               7.5 ps
   hold WNS at ff after                4.8 ps

Run 39 is the whole sign-off run on run 38's database at 6 threads, with
``--record``. Every check passed except routing and DRC, which found 23
and 9 corner-spacing markers, all under the pending rows, so the verdict
was SIGNOFF OPEN.

.. code-block:: text

   OPEN  routing      5 of 7 items passed, 2380 s
           fail rules/Corner_Spacing/M2: 9 in .../routing/violations.txt: _06983_ and net10702 at 13.025 65.169 um, ...
           fail rules/Corner_Spacing/M3: 14 in .../routing/violations.txt: _02410_ and net2181 at 129.735 47.081 um, ...
   OPEN  drc          3 of 5 items passed, 2426 s
           fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   SIGNOFF OPEN d2d_tx (not signed off): 26 passed; open: routing, drc; ...

The 23 markers are new ones. Each lies between a touched-up net and a
held net, and the two looked at end on a patch that the router added to
the touched-up net. net10702 has an M2 patch from x = 13.019 to 13.024 um
on the track above the VIA12 landing of _06983_, which starts at
13.027 um, 18 nm lower, so the corners are 18.2 nm apart against 20 nm.
net10677 has two such patches at (13.65, 77.36). The check in the route's
session had missed them because the router's data in that session still
held the other nets as special wires, so the check moved into a session of
its own that reads the routed database (``flow/eco_finish.tcl``, commit
a079a57). Run 39's other figures are below.

.. table:: Sign-off figures of run 39

   ==============================  ==========================
   Item                            Run 39
   ==============================  ==========================
   Setup, func, SS                 +7.5 ps
   Hold, func, FF                  +4.8 ps
   Hold, shift, SS                 +1.65 ps
   Port skew, clk, SS              40.9 ps (limit 45.45 ps)
   Static IR drop, VDD and VSS     2.47% and 2.50%
   Corner-spacing markers          23 (routing), 9 (DRC)
   ==============================  ==========================

Run 40 routed the 32 nets of run 38's 23 markers again and kept every net
with a shape within 0.5 um of their guides regular, so that the router
would check corners against them. The kept nets carried 133 mm of wire,
about a quarter of the block's, and the first iteration took 17 minutes
and ended with 1,008 violations, against 262 for the 77 nets of run 38
with all other nets held. It was stopped there, as run 33 had been.

Run 41 ran the stage's own touch-up loop (``eco_route.tcl`` and then
``eco_finish.tcl`` for each attempt, commit a079a57) on run 38's routed
result at 6 threads, starting with the 32 nets of its 23 markers. The
route took 869 s with no violation, and the corner check in its own
session took 622 s and found 12 markers on 17 nets.

.. code-block:: text

   nets touched up                      32
   detailed route                      869 s
   router violations                     0
   corner markers                       12
   route attempt 2: 12 corner markers on 17 nets

Five of the 12 pair net10677 with a net that had been held, and two of
them (with _07064_ and _10012_) lie where run 36 had found markers that
run 38, which had routed both nets, had cleared. With the other net held,
the router laid net10677 as in run 35 again. The loop was stopped before
its next attempt, and each touch-up now routes the nets of every marker
that the round has found so far (commit d958acb).

Run 42 went on from run 41's route with that change (commit d958acb), at
6 threads. Its first touch-up routed 108 nets (those of every marker since
run 35) and left 8 markers on 15 nets. The second routed 116 nets, and its
finish was run as the round's last attempt (ATTEMPTS=4 instead of 5) to
leave time for sign-off, so the 2 markers that it found stay in the
database. The attempts are compared below.

.. table:: Touch-ups on the third round (runs 38, 41 and 42)

   ========================  ========  ========  ========  ========
   Item                      Run 38    Run 41    Run 42    Run 42
   ========================  ========  ========  ========  ========
   Nets touched up           77        32        108       116
   Detailed route            975 s     869 s     1,130 s   1,154 s
   Corner markers after      23 [1]_   12        8         2
   Corner check              --        622 s     578 s     614 s
   ========================  ========  ========  ========  ========

.. [1] sign-off's count in run 39; the check in the route's own session found none.

The loop removes about half of the markers with each attempt and brings a
few new ones, each between a touched-up net and a held one, at about
30 minutes an attempt. The database of run 42 gave +7.5 ps of setup at SS
and +4.9 ps of hold at FF in the stage's own report, with no slew or
capacitance violation. Its two markers are below.

.. code-block:: text

   net:net15624 net:rd_data\[357\] bbox = (146.8620, 45.0590) - (146.8800, 45.0620) on Layer M3
   net:net2181 net:net8503 bbox = (148.8420, 49.2290) - (148.8600, 49.2290) on Layer M3

Run 43 is the whole sign-off run on run 42's database at 6 threads, with
``--record``. It passed 26 checks and left routing and DRC open on the two
markers, one of which lies in the DRC deck's windows.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2825 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: net15624 and rd_data[357] at 146.871 45.060 um, net2181 and net8503 at 148.851 49.229 um
   OPEN  drc          3 of 4 items passed, 2985 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (148.85, 49.23) in d2d_tx; stock blocks have none
   SIGNOFF OPEN d2d_tx (not signed off): 26 passed; open: routing, drc; ...

The hand-off views (``make handoff``'s files) were written from run 42's
database with the views stage's own commands. The slow model's
clock-to-output for link_data[0] is 685 ps and the fast model's 405 ps at
the smallest load.


Run 44 made one more touch-up on run 42's route, of the 118 nets of
every marker of the round (run 43's four added), as the round's fifth and
last attempt, at 8 threads in a build folder of its own. The route took
679 s with no violation, and the corner check found no marker.

.. code-block:: text

   nets touched up                     118
   detailed route                      679 s
   router violations                     0
   corner markers                        0
   setup WNS at ss after               7.5 ps
   hold WNS at ff after                4.9 ps
   slew violations after                 0

The two corner-spacing rows were then taken out of ``signoff/pending``,
and run 45 is the whole sign-off run on run 44's database at 8 threads,
with ``--record``. Every check passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1381 s
   PASS  routing      6 of 6 items passed, 1555 s
   PASS  clocks       16 of 16 items passed, 2476 s
   SIGNOFF PASS d2d_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of runs 39, 43 and 45

   ==============================  ==============  ==============  ==============
   Item                            Run 39          Run 43          Run 45
   ==============================  ==============  ==============  ==============
   Setup, func, SS                 +7.5 ps         +7.5 ps         +7.5 ps
   Hold, func, FF                  +4.8 ps         +4.9 ps         +4.9 ps
   Hold, shift, SS                 +1.65 ps        +1.21 ps        +1.65 ps
   Port skew, clk, SS              40.9 ps         40.9 ps         40.9 ps
   Static IR drop, VSS             2.50%           2.50%           2.50%
   Corner markers, routing         23              2               0
   Corner markers, DRC windows     9               1               0
   Verdict                         SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF PASS
   ==============================  ==============  ==============  ==============

Run 45's database is the one that the project hands over. Its layout
picture is ``runs/touchup_layout.png``.

.. image:: touchup_layout.png
   :width: 420
   :alt: Routed d2d_tx after the last touch-up (run 44)

The project's own checks on run 44's database (``make -k checks xcheck``
with the database, netlist and parasitics of run 44 and the scan chains of
run 16) passed utilization (51.3% of the core), SLVT share (4.3%), scan
shift through all 16 chains and the four-state check, and failed the
port-register spread as before (72.7 ps at SS and 52.1 ps at FF against
30 ps, 383.7 ps of insertion at SS against 300 ps), which stays in
``signoff/pending``. The hand-off views were written again from run 44's
database with the views stage's own commands, one session for each timing
corner, in its build folder and not through make.

13. ECO rounds by make (runs 46 and 47)
=======================================

Run 46 ran the ECO rounds with ``make`` at commit 0671d6e, at 8 threads,
in the build folder of run 37 (``runs/runs.rst``, section 3), whose stages
up to the final GDS were kept since their inputs had not changed. In that
commit a violation left by the router is routed again from the routed
result, a violation after the last attempt stays for sign-off, and the
corner check runs in the third round only, over the whole die, in up to
eight attempts. The rounds' own reports give the figures below.

.. table:: ECO rounds of run 46 (flow's figures)

   ============================  ==========  ==========  ==============
   Figure                        Round 1     Round 2     Round 3
   ============================  ==========  ==========  ==============
   Cells changed or moved        244         36          6
   Nets rerouted                 3,897       891         334
   Route attempts                2           2           7, stopped
   Violations, first attempt     13          5           32
   Corner markers                --          --          394, then 197
   Setup WNS at SS after         -4.9 ps     -2.0 ps     --
   Hold WNS at FF after          -27.3 ps    +0.2 ps     --
   Slew violations after         6           0           --
   Time                          3,638 s     2,564 s     stopped at 3 h 19 min
   ============================  ==========  ==========  ==============

The first round repeated run 37's first attempt exactly (13 violations on
7 nets), and its second attempt routed those 7 nets again from the routed
result with 64,271 held, clean in a 185 s route, where run 37 had rerouted
all 3,897 twice and kept one short. The third round needed four attempts
to clear its violations (32, 4, 1, then 0), all near the clock roots of
lane gates of u_ingress_a at the west edge. Its corner check then found
394 markers on 599 nets, 268 on M3, 120 on M2 and 6 above, and 230 of
them within 20 um of the west edge, among the input ports' wires and the
ingress lane clocks. The fifth attempt routed 623 nets again and left 5
violations; the sixth routed 626 again, because those 5 joined the
round's touch-up list, for 2,528 s, and the check then found 197 markers
on 324 nets. With half the markers gone an attempt, the two attempts left
could not clear them, and the seventh, on 820 nets, was stopped at
04:29 UTC so that the work could be recorded. ``signoff run`` and the
project's checks were not reached.

The two marker reports of the third round (``6_eco3_corner_4.rpt`` and
``6_eco3_corner_6.rpt``) were compared by net pair and place. None of the
197 later markers repeats a pair of the 394 earlier ones, 194 pair a
touched-up net with a held one, none pairs two touched-up nets, and 99
lie within 1 um of an earlier marker. A touched-up net thus moves off its
old neighbour and meets the next held one, which the router does not
check for corner spacing, while it does check it between the nets that it
routes. The sixth attempt rerouted 626 nets for 197 markers, one for
about three nets, against one for thirteen in the rounds' own routes,
since the touched-up nets all lie where the markers were, most of them at
the west edge. Two ways out were not tried at this size: touching up only
the nets of the latest markers, as run 41 did on run 38's 23, which keeps
the rerouted set from growing but brought two cleared markers back there,
and showing the router the held wires near the rerouted nets as
obstructions widened by the corner spacing, so that it keeps the distance
itself.

The markers follow the number of rerouted nets: 47 after the 584 nets of
run 35's third round and 394 after the 5,122 of run 46's three rounds,
both about 8%. The first round's count came from the nets of every cell
within 1 um of a changed one, which were rerouted against DRT-1231 before
a route attempt could route a stuck pin's nets again. Run 47 ran the first
round alone on run 46's final database without them, at 6 threads, with
the scripts that commit f9d2847 then took in (its first attempt with the
route script of commit 0671d6e). It rerouted 498 nets, met no DRT-1231,
and left 24, 7 and 1 violations in three attempts (1,950, 807 and 517 s);
its corner check found 85 markers on 131 nets over the whole die, 17% of
the rerouted nets, so the first round's own nets give more markers than
the average. Commit
f9d2847 takes out the neighbours and keeps the nets of violations in a fix
list of their own, so that a violation no longer sends the round's whole
touch-up list back to the router. Neither change has run through three
rounds.

14. Not done
============

Run 44's database passes sign-off (run 45), but it was not made by
``make signoff``. Runs 38, 41, 42 and 44 ran the stage's scripts by hand
in build folders of their own, from run 35's routed result with its fill
taken out, and their attempts add up to six (run 42's fourth attempt was
run as a last one, and run 44 as a fifth). ``make signoff`` has not yet
run through from a clean checkout: run 37 (commit c620358) stopped in its
first ECO round, and run 46 (commit 0671d6e, on run 37's stages up to
GDS) was stopped in the third round with 197 corner markers left and one
attempt to go. The touch-up loop clears about half of the markers an
attempt, at 14 to 45 minutes a route and 6 to 8 minutes a check, so the
stage as committed still depends on how many markers the rounds leave;
with run 47's 85 after the first round the eight attempts of the last
round may still not be enough.
