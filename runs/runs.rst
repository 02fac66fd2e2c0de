.. ============================================================================
.. runs.rst : table of d2d_tx implementation runs
.. ============================================================================

================
d2d_tx run table
================

1. Runs
=======

Every run of the full-size design that decided something is listed below,
failed ones included. Slack is in ps at SS for setup and at FF for hold.
Clocks are ideal before the clock tree, and the fakeram_256x64 timing rests
on its typical-only view with a 10% derate, so slack before sign-off is an
estimate. Area is the Liberty area of cells, taps and macros.

.. table:: Runs

   ===  =================  =======  ===========  ======  ======  =======  ========  =====  ==========  ==========================
   No.  Run                Commit   Stage        WNS     TNS     Hold     Overflow  DRC    Area (um2)  Record
   ===  =================  =======  ===========  ======  ======  =======  ========  =====  ==========  ==========================
   1    first synthesis    ca91e98  synthesis    --      --      --       --        --     17,709      first_placement.rst
   2    first placement    ca91e98  placement    +91.9   0       +15.8    0         --     19,709      first_placement.rst
   3    placement          2d25c06  placement    +81.7   0       +17.0    0         --     --          first_placement.rst
   4    no early hold      75011d3  placement    +81.7   0       -16.0    --        --     19,266      placement_hold.rst
   5    clock tree         39e1b7e  clock tree   +0.2    0       -8.5     --        --     --          backend.rst
   6    congested route    --       global rt.   --      --      --       11,174    --     --          backend.rst
   7    global route       0a90319  global rt.   -1.0    -1.0    +19.5    0         --     --          backend.rst
   8    detailed route     eba00b0  det. route   --      --      --       0         0      --          full_pass.rst
   9    first full pass    51a042e  GDS          -5.7    -9.1    +1.7     0         0      21,212      full_pass.rst
   10   first sign-off     ea2808c  sign-off     -5.7    -9.1    -74.6    --        0      21,212      full_pass.rst
   11   IR at 3.5 mW       5690a8e  sign-off     --      --      --       --        --     21,212      full_pass.rst
   12   tree, as built     979b14b  clock tree   +0.2    --      -8.5     --        --     --          clock_tree_study.rst
   13   gate buffers       979b14b  clock tree   +0.7    --      -73.9    --        --     --          clock_tree_study.rst
   14   SLVT tree          979b14b  clock tree   +6.8    --      -6.9     --        --     --          clock_tree_study.rst
   15   gate buffers near  979b14b  clock tree   +1.7    --      -33.2    --        --     --          clock_tree_study.rst
   16   clean build        f773a69  GDS          -5.7    -11.9   +2.3     0         0      21,175      clean_pass.rst
   17   clean sign-off     d425e9b  sign-off     +4.8    0       -102.8   --        0      21,175      clean_pass.rst
   18   ECO, failed        979b14b  ECO          --      --      --       --        --     --          clean_pass.rst
   19   ECO repair trials  0aa3749  ECO repair   +0.3    --      +5.0     --        --     --          eco_pass.rst
   20   ECO, failed        0aa3749  ECO          --      --      --       --        --     --          eco_pass.rst
   21   ECO                65c2659  ECO          -11.6   --      -37.7    --        0      --          eco_pass.rst
   22   ECO timing         9354437  sign-off     -11.6   -24.9   -38.6    --        --     --          eco_pass.rst
   23   ECO sign-off       c11479e  sign-off     -11.6   -24.9   -38.6    --        0      21,195      eco_pass.rst
   24   ECO round 2        c063df4  ECO          +7.2    --      -5.0     --        0      21,212      eco_pass.rst
   25   round 2 sign-off   c063df4  sign-off     +7.2    0       -5.0     --        0      21,212      eco_pass.rst
   26   ECO round 3        a63a8f8  stopped      --      --      --       --        --     --          eco_pass.rst
   27   round 3 resumed    a63a8f8  stopped      --      --      --       --        --     --          eco_pass.rst
   28   held route         --       crashed      --      --      --       --        --     --          eco_pass.rst
   29   held round 3       964487c  ECO          +7.6    --      +4.5     --        0      21,214      eco_pass.rst
   30   round 3 sign-off   964487c  sign-off     +7.6    0       +1.5     --        13     21,214      eco_pass.rst
   31   held round 2       964487c  stopped      --      --      --       --        --     --          eco_pass.rst
   32   route margin       eb358bf  stopped      --      --      --       --        --     --          eco_pass.rst
   33   SLVT leaf buffers  eb358bf  stopped      --      --      --       --        --     --          eco_pass.rst
   35   held round 3       026d4ff  ECO          +7.4    --      +4.6     --        0      --          eco_pass.rst
   36   clocks and DRC     026d4ff  sign-off     --      --      --       --        14     --          eco_pass.rst
   37   clean rebuild      c620358  ECO, failed  -5.7    -11.9   +2.3     0         0      --          runs.rst
   38   touch-up           1e4c26e  ECO          +7.5    --      +4.8     --        0      --          eco_pass.rst
   39   touch-up sign-off  1e4c26e  sign-off     +7.5    0       +1.7     --        9      21,214      eco_pass.rst
   40   touch-up, margin   a079a57  stopped      --      --      --       --        --     --          eco_pass.rst
   41   touch-up loop      a079a57  stopped      --      --      --       --        --     --          eco_pass.rst
   42   touch-ups, union   d958acb  ECO          +7.5    --      +4.9     --        0      --          eco_pass.rst
   43   touch-up sign-off  d958acb  sign-off     +7.5    0       +1.2     --        1      21,214      eco_pass.rst
   44   last touch-up      d958acb  ECO          +7.5    --      +4.9     --        0      --          eco_pass.rst
   45   signed off         d958acb  sign-off     +7.5    0       +1.65    --        0      21,214      eco_pass.rst
   46   make ECO rounds    0671d6e  stopped      -2.0    --      +0.2     --        --     --          eco_pass.rst
   47   round 1 alone      f9d2847  ECO round 1  --      --      --       --        1      --          eco_pass.rst
   48   clean rebuild      2387aa7  sign-off     +1.6    0       -2.7     0         2      21,198      runs.rst
   49   corner patches     5ad721b  ECO round 3  -10.9   --      +4.1     --        6      --          eco_pass.rst
   50   edge patches       c2005c7  ECO round 3  -10.9   --      +4.1     --        0      --          eco_pass.rst
   51   fix list           bdf4ced  ECO round 1  --      --      --       --        0      --          eco_pass.rst
   52   ECO rounds, again  22baa31  stopped      +1.5    --      -0.5     --        --     --          runs.rst
   53   clock tree stage   8bfd744  clock tree   +2.2    0       -3.1     0         --     --          clock_stage.rst
   54   one ECO round      d7d4a99  stopped      +3.0    --      +8.1     --        --     --          clock_stage.rst
   55   clean rebuild      c371907  sign-off     +22.5   0       -3.5     0         0      20,189      runs.rst
   56   clean rebuild      9c977fd  ECO route    +35.7   0       +2.9     0         0      --          runs.rst
   57   clean rebuild      5d58719  sign-off     +20.5   0       +8.1     0         0      20,181      runs.rst
   ===  =================  =======  ===========  ======  ======  =======  ========  =====  ==========  ==========================

Run 1 counted 41,894 cells at synthesis with SLOTS at 128, the top of the
accepted range. Run 4 places 50,694 instances, of which 6,186 are taps, so
the 44,508 placed cells stay below the planned 50,000 and fewer slots would
only move the count further away. SLOTS therefore stays at 128.

Runs 5 to 10 start from the scan-stitched placement of run 3, which still
held the ideal-clock hold buffers. The clock tree stage replaces them with
delay cells sized against the built tree. Slack from run 5 to run 8 is with
propagated clocks and estimated parasitics, and from run 9 on with
extracted parasitics. Run 10 is ``signoff run`` on the database of run 9,
whose hold figure is the worst over both modes (shift mode at SS). Its DRC
count is that of the sign-off deck, and the router's count is 0 in runs 8
and 9. Run 11 repeated only the power and IR checks of run 10, with each
macro at 3.5 mW, and read 2.58% of drop on VDD and 2.70% on VSS.

Runs 12 to 15 study the clock tree stage alone. Run 16 rebuilt every stage
from synthesis to GDS in an empty build folder with ``make signoff``, and
run 17 is the whole sign-off run on its final database, recorded in
``runs/signoff.csv``. Its hold figure is that of shift mode at SS, and its
functional hold is +2.3 ps at FF. Run 18, the ECO stage of run 16, stopped
in detailed routing on two pins without an access point (DRT-1231). Run 19
tried the repair part of the ECO stage three ways on the same database,
and its row holds the committed trial's figures as the ECO session
estimates them. Run 20, the whole ECO stage with those moves, stopped in
detailed routing on scan pins twice more. Run 21, which also reroutes the
scan nets, routed clean, and its figures are the flow's own with scan_en
free. Run 22 is sign-off's timing check alone on run 21's database, whose
hold figure is that of shift mode at FF. Run 23 is the whole sign-off run
on that database. Run 24 is the second ECO round on it, with the flow's
own figures, and run 25 the whole sign-off run on run 24's database,
whose hold figure is the same in both modes at FF. Run 26, the third ECO
round, was stopped in detailed routing, and run 27, its route resumed
from the checkpoint, stopped with DRT-1231. Run 28 routed that checkpoint
with the kept nets held as special wires and crashed at the end of the
route. Run 29 is the third round with held routes from a DEF checkpoint,
and run 30 the whole sign-off run on its database, whose hold figure is
the worst over both modes and all corners and whose DRC count is that of
the sign-off deck. Run 31 tried held routes on the second round and was
stopped by hand. Runs 32 and 33 are the third round with a route margin,
run 33 also with SLVT leaf buffers. Run 32 ran out of memory beside run
33, and run 33 met DRT-1231 in both its route attempts. Run 35 is the
third round with held routes and SLVT leaf buffers, and run 36 sign-off's
clocks, routing and DRC checks alone on its database. Run 38 routed the
nets of run 35's corner markers again on its routed result, and run 39 is
the whole sign-off run on run 38's database, whose hold figure is the
worst over both modes and all corners. Run 40 tried the same with regular
nets around the touched-up ones and was stopped. Run 41 ran the stage's
touch-up loop on run 38's route and was stopped after its first attempt,
and run 42 went on from there with every marker of the round touched up.
Run 43 is the whole sign-off run on run 42's database. Run 44 is one
more touch-up of run 42's route, and run 45 the whole sign-off run on its
database, which gave SIGNOFF PASS. Run 37, ``make
signoff`` from a clean checkout of commit c620358, stopped in its first
ECO round (section 3). Run 46 is ``make`` of the ECO rounds, the views
and the verdict in run 37's build folder at commit 0671d6e. Its figures
are the flow's own after the second round, and it was stopped in the
seventh route attempt of the third round. Run 47 is the first ECO round
alone on run 46's final database without the rerouted neighbours of
changed cells, at 6 threads, with one violation left after its third
attempt (section 3). Run 48 is ``make signoff`` at 12 threads from a
clean clone (section 3). Run 49 patched the corner markers of run 46's
sixth attempt and ran sign-off's routing, DRC and LVS checks on the
result, whose DRC column is the routing check's count, as is run 50's. Run 50 ran the
check passes with the patches on worker edges on the same route, and run
51 routed run 48's first-round result again from the nets of its last
violations (``runs/eco_pass.rst``, sections 14 and 15). The figures of
runs 49 and 50 are the flow's own on run 46's third-round route. Run 52
ran the ECO rounds and verdict of commit 22baa31 on a copy of run 48's
build folder. Its first round widened the fix list at its third attempt
and ended clean after five (4,618 s), its second ended clean with the
figures of its row (1,562 s), and its third was stopped in its second
route attempt by the end of that work. Run 53 rebuilt the clock tree
stage on run 48's placement one change at a time, with global routes of
its trees for the layer adjustments, and its row holds the last step's
figures (step e10 of ``runs/clock_stage.rst``, with the stage's own report
after repair). Run 54 is the one-round ECO on run 48's final database,
whose row holds the repair session's estimate. Its detailed route was
stopped by hand after its first pass to free memory for run 55, and the
stage's fill, views and extraction were run on its global-route
checkpoint without that route. Run 55 is ``make signoff`` at 12 threads
from a clean clone (section 4), judged on its final database before the
ECO, whose route was stopped. Run 56 is ``make signoff`` at 12 threads from a clean clone
(section 5), whose ECO stage stopped on a script fault after its route had
reached 0 violations. Its row holds the final database's figures as the
flow reports them. Run 57 is ``make signoff`` at 12 threads from an empty build
folder (section 6), with sign-off's figures on its ECO database.

2. RTL freeze
=============

The RTL is frozen at commit ca91e98, the last commit that changed rtl/.
The first full pass (runs 9 and 10) called for no RTL change, because every
miss it found lies in the layout, the clock tree or the ECO stage. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit and its run record. Coverage runs in CI with the
bench (99.2% of lines and 97.6% of branches in run 10, against 90% each).

The outline is fixed at the figures below, which the first placed area
gave at 46% utilization of cells and macros over the core with the die
1.2 times as wide as it is high (runs 2 to 4). The floorplan stage takes the
die height from the settings since commit 2c964b3, and gives the same
outline report as before.

.. table:: Fixed outline

   ========================  ========================
   Item                      Value
   ========================  ========================
   Die                       226.476 x 188.730 um
   Die area                  42,742.8 um2
   Core                      222.156 x 184.410 um
   Core area                 40,967.8 um2
   Utilization at floorplan  46.0%
   ========================  ========================

3. Rebuild from a clean checkout
================================

Run 37 is ``make signoff THREADS=8`` in a fresh clone of commit c620358
with an empty build folder, started at the beginning of the work recorded
here. That commit's ECO stage routes without the corner check, and its
rounds make up to three route attempts. The stage times up to the first
ECO round are listed below.

.. table:: Stage times of run 37

   ======================  ==========  ======================================
   Stage                   Time        Result
   ======================  ==========  ======================================
   Kit copy                5 s         --
   Synthesis               90 s        --
   Floorplan and grid      107 s       --
   Global placement        253 s       --
   Placement               108 s       --
   Scan stitching          79 s        16 chains
   Clock tree              335 s       --
   Global route            343 s       --
   Detailed route          8,736 s     0 violations
   Finish and GDS          323 s       -5.7 ps at SS, +2.3 ps at FF
   ======================  ==========  ======================================

The final database gave the same setup and hold as run 16's (-5.7 ps of
setup with -11.9 ps TNS at SS, +2.3 ps of hold at FF). The first ECO
round rerouted 3,897 nets with 60,381 held. Its first route attempt left
13 violations on 7 nets, its second 1 on 1 net, and its third the same
one, a short between net25912 and VSS on M3 at (148.31, 49.12) um, so the
round stopped and ``make signoff`` ended with exit code 2 after 19,166 s,
before ``signoff run`` and the project's own checks.

.. code-block:: text

   Error: eco_route.tcl, 130 detailed route of the ECO: 1 violations after attempt 3
   make signoff exit 2 after 19166 s

Run 46 went on in the same build folder after updating its checkout to
commit 0671d6e, in which a leftover violation is routed again from the
routed result and a violation after the last attempt is left for
sign-off. It ran the two steps of ``make signoff`` without emptying the
folder (``make BUILD=build/flow gds handoff THREADS=8``, then ``make
verdict``), so every stage up to the final GDS, whose inputs had not
changed, was kept from run 37, and the ECO rounds ran from the start. The
first round took 3,638 s and its second attempt cleared run 37's
violations in a 185 s route, the second round took 2,564 s, and the third
found 394 corner markers after its fourth attempt, so it was stopped in
its seventh (``runs/eco_pass.rst``, section 13). ``signoff run`` and the
project's checks were not reached.

Run 48 is ``make signoff THREADS=12`` in a fresh clone of commit 97f3006
with an empty build folder, started at 04:42 UTC. It was stopped in its
detailed route by the end of that work, and went on from its global-route
checkpoint in the same folder, with the clone brought to each later
commit and the two steps of ``make signoff`` run without emptying the
folder, as in run 46. Every stage before the ECO rounds kept or redid its
work by the content of its inputs, which no later commit changed. The
stage times are listed below.

.. table:: Stage times of run 48

   ======================  ==========  ==============================================
   Stage                   Time        Result
   ======================  ==========  ==============================================
   Synthesis               75 s        --
   Floorplan and grid      119 s       --
   Placement               403 s       global and detailed
   Scan stitching          111 s       16 chains
   Clock tree              466 s       --
   Global route            446 s       no overflow
   Detailed route          6,509 s     0 violations
   Finish and GDS          303 s       -5.7 ps at SS, +2.3 ps at FF
   ECO round 1             4,207 s     3 violations left, -3.5 ps, -27.3 ps
   ECO round 2             1,330 s     0 violations, +1.6 ps, -0.8 ps
   ECO round 3             2,200 s     98 corner markers patched, +1.6 ps, +5.4 ps
   Views                   346 s       LEF, SS and FF Liberty
   ======================  ==========  ==============================================

The picture shows run 48's final database after the third ECO round, as
``flow/eco_finish.tcl`` draws it (``6_eco3.png``), scaled to 700 pixels
wide with ImageMagick's ``convert``.

.. image:: make_layout.png
   :width: 480
   :alt: Run 48 after the third ECO round

The detailed route took 6,509 s at 12 threads against run 37's 8,736 s
at 8, with the same violation counts in its first two iterations and the
same final timing as runs 16 and 37. The ECO rounds ran at commit 2387aa7
(the clone was updated at 08:48 UTC, after the final GDS). The first round
rerouted 498 nets, the nets of changed cells alone, and kept three
end-of-line keep-out violations on M2 between net10611 and net26075 at
(15.86, 22.25) um through its last three attempts, which went to sign-off.
The second rerouted 75 nets. The third was first run at commit c2005c7,
which had lost ``add_to_list`` from ``flow/eco_hold.tcl``, and stopped when
its first route left two violations. The clone was set back to 2387aa7,
whose content the first two rounds' stamps held, so that ``make`` redid the
third round alone: two route attempts, then 98 corner markers inside the
workers, all patched in the first check and none left in the second.
Setup and hold in the table are the rounds' own figures at SS and FF.

The verdict step ran ``signoff run`` at 12 threads (2,421 s) and the
project's checks on the third round's database. Sign-off gave SIGNOFF
FAIL with 25 checks passed and three failed, each with a pending row.
Its record check passed, so run 48's main figures lie within 2% of run
45's.

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 555 s
           fail hold/shift/SS: -0.002691 ns (at least 0), scan_in[11] to u_egress.g_lane[1].lane_data[5]_reg/SI; 1 of 26598 endpoints miss
   FAIL  drc          3 of 4 items passed, 1079 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (3.99, 15.69) in d2d_tx, (3.99, 26.60) in d2d_tx
   FAIL  routing      5 of 7 items passed, 1813 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: ... at 3.987 15.690 um, net10712 and net26093 at 3.987 26.598 um
           fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: net10611 and net26075 at 15.876 22.248 um, ...
   SIGNOFF FAIL d2d_tx (not signed off): 25 passed; failed: routing, drc, slack

The two corner markers lie on the worker line at x = 3.99 um, where the
corner check of commit 2387aa7 dropped every marker, and the end-of-line
markers are the first round's leftover violations. Commit c2005c7 patches
markers on worker edges (run 50 passed routing and DRC with it), and
commit bdf4ced frees the nets around a violation that comes back. The
shift-mode hold path starts at a scan input whose hold the ECO rounds
repair against a port delay at the clock's mean arrival, and they report
hold at FF only. The lock check was not applicable, since the clone had no
lock folder beside it. Of the project's checks, utilization (51.3% of the
core at the final stage, reported only), SLVT share (4.3%), scan shift
(16 of 16 chains) and the four-state check passed, and the port-register
check failed with a spread of 66.2 ps at SS and 47.7 ps at FF against
30 ps and 384.9 ps of insertion against 300 ps, so ``make signoff`` ended
with exit code 2 after the verdicts.

.. table:: Sign-off figures of runs 45 and 48

   ============================  ==============  ==============
   Figure                        Run 45          Run 48
   ============================  ==============  ==============
   Setup slack, worst            +7.5 ps         +1.6 ps
   Hold slack, worst             +1.65 ps        -2.7 ps
   Cell area                     9,797.2 um2     9,782.1 um2
   Wire length                   562,607 um      560,940 um
   Power                         103.84 mW       103.86 mW
   Checks passed                 28              25
   ============================  ==============  ==============

4. Make signoff with the stages at their causes
===============================================

Run 55 is ``make signoff THREADS=12`` in a fresh clone of commit c371907
with an empty build folder, started at 16:30 UTC. That commit holds the
clock tree stage with the port groups, hold repair in both modes at a
12 ps margin, the new global-route layer adjustments and the one-round
ECO. Its clock tree stage is the one with each group buffer midway between
its tap and its loads, whose passes swung (``runs/clock_stage.rst``,
section 2), and the later commits' tree was judged at that stage only. The
stage times are listed below.

.. table:: Stage times of run 55

   ======================  ==========  ===========================================
   Stage                   Time        Result
   ======================  ==========  ===========================================
   Kit copy                5 s         --
   Synthesis               64 s        --
   Floorplan and grid      114 s       --
   Global placement        255 s       --
   Placement               114 s       --
   Scan stitching          92 s        16 chains
   Clock tree              449 s       +6.3 ps setup, +9.9 ps hold at FF
   Global route            676 s       +6.7 ps setup, +8.8 ps hold at FF, no overflow
   Detailed route          5,828 s     0 violations
   Finish                  225 s       +22.5 ps setup, -7.7 ps hold at FF
   ======================  ==========  ===========================================

The detailed route took 5,828 s against run 48's 6,509 s at the same thread
count. Its first pass left 16,459 violations against 18,571, 9,225 of them
on M2 against 10,930, and its second 1,945 against 2,659. Setup came out
15.8 ps better than at global route, and hold at FF 16.5 ps worse. The
final database holds 57,364 instances: 51,162 standard cells (1,822 clock
buffers, 160 clock gates and 10,915 timing repair buffers among them),
6,186 taps and 16 macros, against 66,713 at run 48's clock tree stage
alone. On the final database ``checks/port_skew.tcl`` read the port
registers at 323.0 ps of mean insertion at SS (384.9 ps in run 48) and a
spread of 79.1 ps at SS and 57.7 ps at FF, which the swinging passes left.

The ECO stage repaired 34 cells, 6 slew violations remained after its
repair, and 67 nets lost their wires.

.. code-block:: text

   setup WNS at ss before                     22.5 ps
   hold WNS at ss before                      10.5 ps
   hold WNS at ff before                      -7.7 ps
   slew violations before                       37
   setup WNS at ss after repair               22.5 ps
   hold WNS at ss after repair                23.0 ps
   hold WNS at ff after repair                 8.0 ps
   slew violations after repair                  6

The ECO stage's detailed route then went over the whole die again. Its
first pass took 23 min and left 1,235 violations, and its second left
1,101, nearly all metal spacing on M1 (343) and M2 (754), which the
second pass did not reduce. The route was stopped by hand at 19:42 UTC in
its third pass, since at that pace its 64 passes would not end within the
work recorded here. Run 54 showed the same kind after its first pass on
run 48's database with other changed cells (426 on M1, 768 on M2), so the
violations follow from routing a reloaded routed database after an
incremental global route rather than from the 34 cells that the round
changed. After the work above, the first pass alone was run again on run
55's ECO checkpoint at 6 threads (``detailed_route -droute_end_iter 0``)
to read the markers. Of its 1,235 violations, 1,069 lie between two nets,
and the nets named are clock nets (830 clknet_* and 273 gated lane clock
nets) against VDD (493) and VSS (453) on M1 and M2, at the clock pins next
to the rails. The tree's nets carry the non-default rule of double spacing,
which sign-off's routing check does not apply (it holds those nets to the
LEF's spacing), so the markers point at that rule in a route of the
reloaded database. Taking the rule off the clock nets in the ECO's route
session was not tried.

``signoff run`` and the project's checks were then run by hand on the
final database before the ECO (``signoff run signoff/d2d_tx.toml -j 12
-D layout=6_final`` after ``make gds``, 2,553 s, and ``make checks
xcheck`` with that database). Sign-off gave SIGNOFF FAIL with 23 checks
passed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 477 s
           fail slew/func/SS: 37 pins over; worst u_buffer.g_lane[15].write_data[38]_reg/D 0.448 ns (at most 0.32)
   FAIL  slack        46 of 49 items passed, 480 s
           fail hold/func/FF: -0.003502 ns (at least 0), u_buffer.g_lane[14].chip_enable_reg/QN to u_buffer.g_lane[14].u_sram.u_ram/ce_in; 3 of 26582 endpoints miss
   FAIL  clocks       14 of 16 items passed, 2513 s
           fail slew/func/TT: 72.397 ps (at most 60), u_ingress_a.write_select[1]_reg/CLK; 22 of 12639 pins over
   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 8773.2, recorded as 9797.2 (within 196)
   SIGNOFF FAIL d2d_tx (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical, record

Routing and DRC failed only on pending rows of run 48 under which nothing
failed any more, which were removed. The hold and slew misses are those
that the ECO repairs in its own session (+8.0 ps of hold at FF, 6 slew
pins left). The clock-pin slew is that of the ungated port registers
behind the midway group buffers, which the later tree stage avoids. The
record check compared with run 45's figures: the cell area fell by 10%
with the timing repair buffers, and power rose by 2.7%. The figures were
recorded again from this database with ``signoff run --record``. Setup at
SS was +22.5 ps in func mode and +352.4 ps in shift mode, and the hold at
SS +10.3 ps in both modes. The static IR drop was 2.59% on VDD and 2.66%
on VSS, and the bench gave one beat per cycle and latencies of 5 and 6
cycles. Of the project's checks, utilization (48.8% at the final stage,
reported only), SLVT share (8.9%), scan shift (16 of 16 chains) and the
four-state check passed, and the port-register check failed.

.. table:: Sign-off figures of runs 48 and 55

   ============================  ==============  ==============
   Figure                        Run 48          Run 55
   ============================  ==============  ==============
   Setup slack, worst            +1.6 ps         +22.5 ps
   Hold slack, worst             -2.7 ps         -3.5 ps
   Cell area                     9,782.1 um2     8,773.2 um2
   Wire length                   560,940 um      550,960 um
   Power                         103.86 mW       106.69 mW
   Port-register spread at SS    66.2 ps         79.1 ps
   Insertion at SS               384.9 ps        323.0 ps
   Checks passed                 25              23
   ============================  ==============  ==============

Run 48's figures are those of its third ECO round's database, and run
55's those of its final database before the ECO.

5. The ECO route without the clock nets' rule
=============================================

Before run 56, the ECO route session of commit 7285adc, which takes the
tree builder's non-default rule off every net that carries it, was run on
run 55's ECO checkpoint at 6 threads. Its first pass took 19 min and left
135 violations against 1,235 with the rule, none of them on M1 and 3 of
metal spacing on M2. The rest were shorts, end-of-line and recheck markers
of the kind that later passes clear. It was stopped in its second pass,
since its 27 GB beside run 56's detailed route (28 GB at its peak in run
55) would have run the machine out of memory.

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      3      0      1      0      2      0      1
   EOL                  1      0      0      0      2      0      1      0      4      0
   Metal Spacing        3      0      1      0      2      0      1      0      4      0
   Recheck             15      0      4      0      0      0      0      0      0      0
   Short               13      2      9      0     20      0      1      0      9      0
   eolKeepOut           9      0      0      0      6      0      6      0     15      0

Run 56 is ``make signoff THREADS=12`` in a fresh clone of commit 7285adc
with an empty build folder, started at 23:07 UTC. Commit 9c977fd, which
gives the global route stage's ``repair_design`` a margin of 20% on slew
and 10% on capacitance, was pulled into the clone while its scan stage
ran. Global route is the only stage that reads the changed script, so the
run's stages are those of a clean run of 9c977fd.

.. table:: Stage times of run 56

   ======================  ==========  ===========================================
   Stage                   Time        Result
   ======================  ==========  ===========================================
   Kit copy                5 s         --
   Synthesis               69 s        --
   Floorplan and grid      123 s       --
   Global placement        299 s       --
   Placement               134 s       --
   Scan stitching          113 s       16 chains
   Clock tree              435 s       +2.2 ps setup, -3.1 ps hold at FF
   Global route            352 s       +13.5 ps setup, +11.5 ps hold at FF, no overflow
   Detailed route          4,921 s     0 violations
   Finish                  315 s       +35.7 ps setup, +2.9 ps hold at FF
   ECO                     about 25 m  0 violations, stopped on ODB-0269
   ======================  ==========  ===========================================

The clock tree stage is that of commit 8bfd744 (``runs/clock_stage.rst``,
section 2). Its report put the clk sinks at 351.3 to 465.3 ps at SS on
estimated parasitics, and the final database put the mean arrival at
329.8 ps at SS and 217.3 ps at FF. Global route took 352 s against run
55's 676 s. The detailed route's first pass left 16,125 violations
(16,459 in run 55) and its second 1,962 (1,945), and the route took
4,921 s against 5,828 s. The final database had 2 pins over the slew
limit in the flow's report, against 37 in run 55.

The ECO stage repaired 32 cells with 30 hold buffers and routed 64 nets
again. Its route's first pass took 11 min and left 28 violations, and its
second took 9 min and left none.

.. code-block:: text

   hold WNS at ff before                       2.9 ps
   slew violations before                        2
   hold WNS at ff after repair                 8.1 ps
   slew violations after repair                  0
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR ODB-0269] Unable to open $reports/6_eco_drc.rpt to write markers

The route then failed to write its marker file. OpenROAD's ``tee`` runs a
command given in braces without substituting its variables, so the router
was handed the literal path ``$reports/6_eco_drc.rpt``. The stage wrote no
database and ``make signoff`` ended with exit code 2 after 8,636 s.
Commit 5d58719 builds the command as a list. Run 55 never reached this
line, since its route was stopped. The same form in the global route
stage's ``-congestion_report_file`` leaves that report unwritten. It was
not changed, since the change would rebuild that stage.

``make signoff`` was then started again in the same clone at commit
5d58719, expecting it to redo only the ECO. Its full-flow target empties
the build folder first, so it rebuilt every stage from clean, as run 57.

6. Make signoff through the ECO
===============================

Run 57 is ``make signoff THREADS=12`` at commit 5d58719 with an empty
build folder, started at 02:02 UTC. Every stage through the final
database gave the figures of run 56, as a fixed thread count should. The
detailed route took longer (5,230 s) because a CI run of 954 s shared the
machine during its first pass. The stage times are listed below.

.. table:: Stage times of run 57

   ======================  ==========  ===========================================
   Stage                   Time        Result
   ======================  ==========  ===========================================
   Kit copy                6 s         --
   Synthesis               77 s        --
   Floorplan and grid      105 s       --
   Global placement        229 s       --
   Placement               106 s       --
   Scan stitching          91 s        16 chains
   Clock tree              447 s       +2.2 ps setup, -3.1 ps hold at FF
   Global route            394 s       +13.5 ps setup, +11.5 ps hold at FF, no overflow
   Detailed route          5,230 s     0 violations
   Finish                  212 s       +35.7 ps setup, +2.9 ps hold at FF
   ECO                     2,050 s     +35.6 ps setup, +8.1 ps hold at FF, 0 violations
   ECO GDS                 17 s        --
   ======================  ==========  ===========================================

The ECO stage took the non-default rule off 335 nets, repaired 32 cells
with 30 hold buffers, and routed 64 nets again. Its route's first pass
left 28 violations and its second none, in 1,706 s with the database read
and the passes over the whole die. Extracted again, the stage's own
figures were setup +35.6 ps at SS, hold +8.1 ps at FF and +24.9 ps at SS,
and no slew or capacitance violation.

.. code-block:: text

   attempt 1 rules taken off                   335
   router violations                             0
   detailed route                             1706 s
   setup WNS at ss after                      35.6 ps
   hold WNS at ff after                        8.1 ps
   slew violations after                         0

The final database holds 57,211 instances: 51,009 standard cells (1,830
clock buffers, 160 clock gates and 10,754 timing repair buffers among
them), 6,186 taps and 16 macros. The standard cells' area is 8,764.8 um2
against run 55's 8,773.2 um2.

The verdict step ran ``signoff run`` at 12 threads (2,659 s for its
longest check) and the project's checks. Sign-off gave SIGNOFF FAIL with
26 checks passed.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 523 s
           fail pending/slew/*: nothing fails under the pending row d2d_tx:electrical:slew/*: remove the row
   FAIL  slack        48 of 49 items passed, 525 s
           fail pending/hold/*/FF: nothing fails under the pending row d2d_tx:slack:hold/*/FF: remove the row
   OPEN  clocks       14 of 16 items passed, 2659 s
           fail slew/func/TT: 69.793 ps (at most 60), u_buffer.g_lane[14].address[6]_reg/CLK; 3 of 12639 pins over
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL d2d_tx (not signed off): 26 passed; failed: slack, electrical; open: clocks

The two failures are pending rows of commit 5d58719 under which nothing
failed any more, since the ECO had repaired hold at FF and every slew
pin. Commit aca1349 removed them, and ``signoff run --release`` ran at
that commit on the same build folder at 6 threads, beside the verdict
step. It passed every check but the clock-pin slew, which a release
counts as failed although its row is pending.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 686 s
   PASS  electrical   13 of 13 items passed, 678 s
   FAIL  clocks       14 of 16 items passed, 2659 s
   SIGNOFF FAIL d2d_tx (not signed off): 28 passed; failed: clocks

The three clock pins over 60 ps at TT are registers of buffer lane 14,
against 22 port-register pins in run 55. They were not traced to their
buffer and net in this work. Setup at SS was +20.5 ps in func mode and
+396.0 ps in shift mode, and hold +8.1 ps at FF and +33.0 ps at SS in
both modes, so the 6 ps that a top's flat timing needs is left at both
corners. The static IR drop was 2.65% on VDD and 2.75% on VSS, the power
106.87 mW, the standard cells' area 8,764.9 um2 and the wire length
551,501 um, all within 2% of run 55's record. DRC, LVS and routing
passed with 0 violations.

Of the project's checks, utilization (48.8% at the final stage, reported
only), SLVT share (9.0%), scan shift (16 of 16 chains) and the four-state
check passed, and the port-register check failed. ``make signoff`` ended
with exit code 2 after 12,553 s, on the sign-off verdict and that check.
The port registers' mean insertion at SS was 319.9 ps against 300 ps and
their spread 63.1 ps at SS and 43.8 ps at FF against 30 ps. The clock
tree stage had estimated 27.7 ps of spread on this placement, and after
routing the group means ranged from 296.2 ps (u_egress.g_lane[7]) to
333.9 ps (u_egress.g_lane[3]), so the balance built on estimated
parasitics did not survive the route.

.. table:: Sign-off figures of runs 55 and 57

   ============================  ==============  ==============
   Figure                        Run 55          Run 57
   ============================  ==============  ==============
   Setup slack, worst            +22.5 ps        +20.5 ps
   Hold slack, worst             -3.5 ps         +8.1 ps
   Slew pins over the limit      37              0
   Clock-pin slew at TT          72.4 ps         69.8 ps
   Cell area                     8,773.2 um2     8,764.9 um2
   Wire length                   550,960 um      551,501 um
   Power                         106.69 mW       106.87 mW
   Static IR drop, VSS           2.66%           2.75%
   Port-register spread at SS    79.1 ps         63.1 ps
   Insertion at SS               323.0 ps        319.9 ps
   Checks passed                 23              26
   ============================  ==============  ==============

Run 55's figures are those of its final database before the ECO, and run
57's those of its ECO database.

