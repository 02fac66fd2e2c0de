.. ============================================================================
.. clean_pass.rst : full pass of d2d_tx from a clean build
.. ============================================================================

===================================================
d2d_tx full pass from a clean build (runs 16 to 18)
===================================================

1. Run
======

Run 16 is ``make signoff THREADS=8`` started on a clean clone of commit
f773a69, which rebuilt every stage from synthesis to GDS in an empty build
folder and then failed in the ECO stage (run 18).
Before the ECO stage was reached, the clone was brought to commit 979b14b,
so the ECO stage runs with the scan-port hold repair and the clock changes
of ``flow/eco_clock.tcl``. The commits between them changed no command of
the stages from synthesis to GDS except the fixed outline, whose floorplan
report is the same (``runs/runs.rst``, section 2), and the technology
stage's extra Liberty copy for sign-off. The stage times at 8 threads are
listed below.

.. table:: Stage times of run 16

   ======================  ==========  ======================================
   Stage                   Time        Result
   ======================  ==========  ======================================
   Kit copy                7 s         --
   Synthesis               119 s       41,716 cells
   Floorplan and grid      152 s       226.476 x 188.730 um, 46.0%
   Global placement        354 s       --
   Placement               160 s       +81.7 ps at SS, ideal clocks
   Scan stitching          89 s        16 chains
   Clock tree              538 s       clk 453 ps mean at SS, hold -27.4 ps
   Global route            431 s       no overflow, -9.6 ps at SS
   Detailed route          2 h 52 min  0 violations, 560 mm of wire
   Finish and GDS          285 s       -5.7 ps at SS, +2.3 ps at FF
   ======================  ==========  ======================================

The placement figures equal those of run 4, so the rebuild repeats the
committed flow. Detailed routing took 40 minutes longer than in run 8,
with other runs sharing the machine, and ended with no violation. The
routed layout and the congestion map of its global route are
``runs/clean_layout.png`` and ``runs/clean_congestion.png``. The hot
places are again the west strip and the inner edges of both macro rows at
the channel mouths.

.. image:: clean_layout.png
   :width: 420
   :alt: Routed d2d_tx of the clean build

2. Sign-off of the final database
=================================

Run 17 is ``signoff run signoff/d2d_tx.toml -D build=build/clean -D
layout=6_final -j 6 --record`` on the final database of run 16, before its
ECO stage, at commit d425e9b. It was recorded, and ``runs/signoff.csv``
holds its figures. The verdict line was the following.

.. code-block:: text

   SIGNOFF FAIL d2d_tx (not signed off): 25 passed; failed: slack, record;
   open: clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults

The failures of slack and record were the pending rows of run 10 under
which nothing failed any more, and those rows were then removed. The worst
slack of each mode and corner is listed below, in ps.

.. table:: Worst slack by mode and corner (run 17)

   =====  ======  =======  ==============================================================
   Mode   Corner  Slack    Path
   =====  ======  =======  ==============================================================
   func   SS      +4.8     setup, sa_data[29] to u_ingress_a.g_entry[1].g_lane[0]
   func   SS      +29.2    hold, u_coalescer.partial_stack_reg to a CRC lane register SI
   func   TT      +112.3   setup, sb_valid to an ingress clock gate enable
   func   TT      +17.8    hold, CRC lane 7 to lane 7's write register
   func   FF      +171.5   setup, sb_valid to an ingress clock gate enable
   func   FF      +2.3     hold, CRC lane 15 to lane 15's write register
   shift  SS      +359.4   setup, u_core_reset.rst_n_out_reg to u_cdc.u_core_reset_sync
   shift  SS      -102.8   hold, scan_in[1] to u_ingress_a.g_entry[0].g_lane[1] SI
   shift  TT      -76.7    hold, scan_in[1] to the same register
   shift  FF      -63.3    hold, scan_in[1] to the same register
   =====  ======  =======  ==============================================================

The flow's own report read -5.7 ps of setup at SS, where sign-off reads
+4.8 ps. The flow leaves scan_en free, so its worst path is a scan path
that sign-off's functional mode holds off by case analysis.

The results by class are listed below, with their first diagnosis.

.. table:: Results of run 17

   ===============  ======  =====================================  ==============================================
   Class            Result  Figure                                 First diagnosis
   ===============  ======  =====================================  ==============================================
   Setup            pass    +4.8 ps at SS                          --
   Hold, func       pass    +2.3 ps at FF                          --
   Hold, shift      fail    -102.8 ps at SS, 6 endpoints           scan_in paths, untimed before the ECO stage
   Slew             open    448 ps at SS (limit 320), 63 pins      lane 15's write register D pins and nets
                                                                   buffered at placement, longer once routed
   Capacitance      pass    11.3 fF at SS (limit 23.0)             --
   Clock slew       open    62.5 ps at TT (limit 60), 3 pins       one leaf net of lane 14's address register
   Port skew        open    77.2 ps at SS, 55.2 at TT (limit       ingress registers of stack A lane 1 late,
                            45.5)                                  from the tree's balancing
   DRC              pass    0 violations                           42,949 markers in rules that stock blocks
                                                                   break too
   LVS              pass    --                                     --
   IR drop          pass    2.46% VDD, 2.51% VSS (limit 3%)        north channel ends, as in run 11
   Equivalence      pass    --                                     --
   Crossings        pass    7 items                                --
   Power            pass    103.9 mW, 56.9 mW of it macros         --
   ===============  ======  =====================================  ==============================================

The project's checks on the same database (``make -k checks`` with the
final database, SPEF and netlist) gave utilization 51.2% and SLVT 4.3%
(pass), and port-register spread 137.3 ps at SS and 76.4 ps at FF with
384.1 ps of insertion at SS (fail).

3. ECO stage
============

Run 18 is the ECO stage of run 16, and it failed. It delayed 320 early port
registers on 40 leaf nets with 60 clock buffers in four rounds, split one
slow clock leaf net, buffered 15 nets for slew, resized one cell for setup
and inserted 15 hold buffers, scan_in paths included. Its detailed route
then stopped in the second optimization iteration, after about 80 minutes
at 8 threads, with the error below.

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress_b.g_entry\[1\].g_lane\[1\].lane_data\[39\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_egress.g_lane\[15\].lane_data\[42\]_reg/SE does not have access point
   Error: eco.tcl, 128 DRT-1231

Both pins belong to scan flops that the ECO did not change, on the scan_en
nets. The diagnosis and the later attempts are recorded in
``runs/eco_pass.rst``. With run 18 failed, ``make signoff`` stops at the
ECO stage, so neither the hand-off views nor its sign-off step were made
from run 16. The sign-off run of section 2 and the project's checks were
started by hand on the final database instead.

4. Not done
===========

The ECO database, its sign-off run and the hand-off views of the clean
build were not made. The port registers of this tree are late as well as
early, and the ECO stage of run 18 delayed only the early ones. The ECO
stage that moves clock gates both ways is recorded in
``runs/eco_pass.rst``.
