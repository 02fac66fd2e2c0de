.. ============================================================================
.. handoff.rst : hand-off views of d2d_tx and their read-back
.. ============================================================================

=========================================
d2d_tx hand-off views and their read-back
=========================================

1. Views
========

``make handoff`` writes the views for chip integration into ``handoff/``
of the build folder. They are made from the final database
(``HANDOFF_SOURCE``, 6_eco by default), its parasitics, netlist and GDS
and the committed scripts alone, and none of them is committed. The views
are listed below.

.. table:: Hand-off views

   ====================  ===========================  ===========================================================
   File                  Made by                      Content
   ====================  ===========================  ===========================================================
   d2d_tx.gds            copy of the stage's GDS      Layout that sign-off judges, every cell kept as an instance
   d2d_tx.lef            write_abstract_lef           Outline, signal pins, obstructions, VDD and VSS on M8 and M9
   d2d_tx_ss.lib         write_timing_model           Timing model at SS, 0.63 V, 100 C
   d2d_tx_ff.lib         write_timing_model           Timing model at FF
   d2d_tx.v              copy of the stage's netlist  Final netlist with scan, without fill and tap cells
   d2d_tx.spef           copy of the stage's SPEF     Parasitics, read at both corners
   d2d_tx_func.sdc       write_sdc                    Constraints of mode func
   d2d_tx_shift.sdc      write_sdc                    Constraints of mode shift
   pin_order_west.txt    views.tcl                    sa_* and sb_* pins for the two protocol stacks
   pin_order_east.txt    views.tcl                    link_* and ack_* pins for the link and the receive half
   ====================  ===========================  ===========================================================

The GDS is streamed by the ECO stage from its DEF with the kit's cell
layouts, so the standard cells stay instances and fakeram_256x64 is a cell
without layout. It is copied unchanged, so the chip receives the file that
sign-off checked.

pdngen gives the supply terminals pins on M9 only, and write_abstract_lef
writes no other supply shape. The abstract session therefore adds the M8
straps of VDD and VSS to their terminals as a second port before the LEF is
written, and does not write the database back. The top can then join the
block's mesh on either layer.

Each timing model is written in a session that loads only its own corner,
from the functional SDC without its set_driving_cell and set_load lines.
write_timing_model counts a port's driving cell into the arcs, and it also
counts the SDC's port load into every clock-to-output arc before adding
its own load table (section 4).

The kit has one set of extraction rules, so the slow and fast corners read
the same parasitics and one SPEF serves both. Two identical files named for
the corners would suggest a difference that does not exist.

Each mode's SDC is written by write_sdc from the database with both corners
loaded. The port delays then name the register that was picked for the
mean clock arrival on this layout, so the file is read without the sign-off
tool's procedures. The clk register differs between the modes
(u_arbiter.g_lane[13].lane_data[63]_reg in func and u_coalescer.tag_seq[836]_reg
in shift on run 48's database). The files keep the block's driving cells,
loads and derates.

Each pin order file lists the ports of its edge in the order of the port
table of the interface datasheet, each bus from bit 0 upwards. A line
gives the pin, its layer, the index of its track on that layer's track grid
and its centre along the edge in um at R0.

2. Read-back
============

``make handoff-check`` reads every view once, in seven sessions of
``flow/views_check.tcl``. A session prints a PASS or FAIL line for each
item and exits with an error when an item failed, and make stops there. A view
that is missing or does not load fails its session. The sessions are
listed below.

.. table:: Read-back sessions

   ====================  ========  ==========================================  =====================================================
   Session               Tool      Reads                                       Fails when
   ====================  ========  ==========================================  =====================================================
   block, SS and FF      OpenROAD  final database, its SPEF, one corner        the database cannot be timed
   model, SS and FF      OpenROAD  tech LEF, d2d_tx.lef, the corner's Liberty  a view does not load or link, an arc is off by 2 ps
   abstract              OpenROAD  database, d2d_tx.lef, pin order, GDS        size, pins, supply layers, pin order or GDS differ
   netlist, func, shift  OpenSTA   d2d_tx.v, d2d_tx.spef, the mode's SDC       a view does not load, annotation differs
   ====================  ========  ==========================================  =====================================================

The model session writes a top netlist that instantiates d2d_tx once with
every signal pin of the abstract on a port of the same name, and links it
against the abstract and one Liberty model. Both the block session and the
model session then time 18 sample ports alike, with propagated clocks from
the clock ports, scan_en at 0, ideal input edges at time 0, 4 fF on each
output and no derate, since the top derates the model's arcs itself. The
samples are sa_valid, sa_data[0], sa_data[1007], sb_valid, sb_data[512],
sa_ready, sa_credit[0] and sb_credit[7] on the west edge, ack_valid,
ack_seq[0], ack_nak, link_valid, link_data[0] and link_data[1023] on the
east edge, and psel, paddr[0], prdata[0] and pready on the south edge. The
bits sa_data[1008] to [1023] carry the CRC field and are not read, so they
have no arc. A setup or hold arc is taken as write_timing_model defines it,
the data delay less the capture clock's latency plus the register's
margin. A clock-to-output arc is the arrival at the port. Rise and fall are
compared apart, which gives 56 judged arcs at each corner.

The tolerance is 2 ps. The model adds the top's load to its driver's
lumped load table and is read between its loads of 2.88 and 5.76 fF, while
the block drives the 4 fF through the extracted port net, which leaves up
to 1.4 ps (section 3). A driving cell counted into the arcs (25 ps in the
sign-off tool's notes on levels), a port load counted twice (8 to 12 ps,
section 4) or the other corner's tables lie far outside it.

The model has one clock-to-output arc for each edge, taken from the latest
path. The block's early arrival is printed beside it and not judged
(section 3).

3. Results on run 48's database
===============================

The read-back ran on copies of run 48's final database (6_eco3 of its
third ECO round), with its parasitics, netlist, GDS and kit copy, in a
build folder of its own at 4 threads. The copied stamps name run 48's
build folder and the ECO scripts have changed since, so make would have
rebuilt every stage. The four database files were therefore named old on
the command line, and make ran its own rules for the views and the
read-back.

.. code-block:: text

   make handoff-check handoff-check-fault BUILD=FOLDER HANDOFF_SOURCE=6_eco3 THREADS=4 \
       -o FOLDER/6_eco3.odb -o FOLDER/6_eco3.spef -o FOLDER/6_eco3.v -o FOLDER/6_eco3.gds

In the last run the views took 15 s for the abstract and 87 to 120 s for
each timing model and SDC. The read-back took 55 and 56 s for the block
sessions, under 1 s for each model session, 19 s for the abstract and 37 s
for each netlist session. Every session passed, and the run gave the same
arcs as the one before it. Some lines of the logs are given below.

.. code-block:: text

   PASS model ss: 56 arcs of d2d_tx_ss.lib within 2.0 ps of the block
   PASS model ff: 56 arcs of d2d_tx_ff.lib within 2.0 ps of the block
   PASS abstract size 226.476 x 188.73 um
   PASS abstract has 3222 signal pins, database 3222
   PASS supply pin VDD on M8 and M9
   PASS pin order west: 2068 pins of 2068, 0 errors
   PASS pin order east: 1036 pins of 1036, 0 errors
   PASS layout holds 711464 cell instances (16 fakeram_256x64), database 711464 (16)
   PASS netlist d2d_tx.v links with 61217 instances
   PASS parasitics leave 48 drivers unannotated, the database 48
   PASS constraints of shift load with clocks clk 10000.000000, pclk 10000.000000

The 48 unannotated drivers are the unread inputs sa_data[1008] to [1023],
sb_data[1008] to [1023] and pwdata[16] to [31], whose nets have no wire.
The rising arcs of the sample ports are given below in ps, each with the
block's own figure and the model's difference from it.

.. table:: Rising arcs on run 48's database

   ===============  ================  ==========  ==========  ==========  ==========
   Port             Arc               Block, SS   Difference  Block, FF   Difference
   ===============  ================  ==========  ==========  ==========  ==========
   sa_valid         setup             +72.69      +0.00       +3.85       +0.00
   sa_data[0]       setup             -125.48     +0.00       -115.67     +0.00
   sa_data[1007]    setup             -144.55     +0.00       -125.67     +0.00
   sb_valid         setup             -28.96      +0.00       -31.01      +0.00
   sb_data[512]     setup             -198.60     +0.00       -141.30     +0.00
   sa_ready         clock-to-output   607.02      -0.81       367.69      -0.76
   sa_credit[0]     clock-to-output   597.24      -1.42       360.44      -1.24
   sb_credit[7]     clock-to-output   656.78      -0.75       391.50      -0.64
   ack_valid        setup             -160.91     +0.00       -130.08     +0.00
   ack_seq[0]       setup             -188.09     +0.00       -140.13     +0.00
   ack_nak          setup             -173.09     +0.00       -131.96     +0.00
   link_valid       clock-to-output   649.17      -0.30       397.57      -0.32
   link_data[0]     clock-to-output   671.45      -0.31       398.30      -0.32
   link_data[1023]  clock-to-output   469.59      -0.31       286.40      -0.31
   psel             setup             +385.61     +0.00       +231.40     +0.00
   paddr[0]         setup             +540.21     +0.00       +280.38     +0.00
   prdata[0]        clock-to-output   428.29      -0.59       248.07      -0.57
   pready           clock-to-output   433.54      -0.26       259.32      -0.27
   ===============  ================  ==========  ==========  ==========  ==========

Over all 56 judged arcs of each corner, the setup and hold arcs agree
within 0.01 ps and the clock-to-output arcs lie 0.24 to 1.42 ps early. The
setup and hold arcs are scalars that write_timing_model takes from the same
timing engine, so their agreement shows mainly that the file holds the
right corner, no driving cell and the whole clock latency. The
clock-to-output arcs also test the load tables.

The early clock-to-output is not met by the models. At the sample outputs
the model's one arc lies 21.5 to 251.5 ps after the block's early arrival
at SS and 11.0 to 142.9 ps after it at FF, the most at pready and the least
at link_data[1023]. A top that checks hold against the FF model at these
ports is optimistic by that much, so hold at the block's outputs needs
flat timing at the top.

4. Port load counted twice
==========================

The first model of this read-back was written, as before, from the SDC
without its driving cells only. Its setup and hold arcs agreed with the
block, and all 16 clock-to-output arcs at SS were 8.05 to 12.18 ps late
(tolerance then 1 ps, every one also over 2 ps).

.. code-block:: text

   FAIL ss link_data[0] clock_to_output_rise_max: model 683.625323016912 ps, block 671.4473421709499 ps
   FAIL model ss: 56 arcs of d2d_tx_ss.lib within 1.0 ps of the block

The model's table at its smallest load of 2.88 fF held 679.77 ps for
link_data[0], while the block gives 671.45 ps with 4 fF. The arrival that
write_timing_model starts from thus already held the SDC's set_load of
4 fF, and the top's load was added on top of it. views.tcl now strips
set_load along with set_driving_cell, and the figures before and after
are listed below.

.. table:: Clock-to-output at SS with 4 fF, run 48's database

   ============  ====  ==========  ============  ===========
   Port          Edge  Block       Model before  Model after
   ============  ====  ==========  ============  ===========
   sa_ready      rise  607.02      617.45        606.21
   link_data[0]  rise  671.45      683.63        671.14
   prdata[0]     rise  428.29      439.05        427.70
   pready        fall  458.15      468.08        457.90
   ============  ====  ==========  ============  ===========

5. Bad input
============

``make handoff-check-fault`` cuts a copy of the slow model at half its
lines (38,171 of 76,342) and runs the model session on it, which must
fail. It did.

.. code-block:: text

   [ERROR STA-0164] .../handoff_check/fault/d2d_tx_ss.lib line 38172, syntax error
   FAIL .../handoff_check/fault/d2d_tx_ss.lib does not load: STA-0164

6. Results on run 57's database
===============================

Sections 3 to 5 ran on run 48's 6_eco3. Run 57 then built the views and
ran the read-back from its own 6_eco database as part of ``make signoff``
(``runs/runs.rst``, section 6). All seven sessions passed, and the 56
judged arcs lay within 1.58 ps of the block at SS and 1.30 ps at FF, the
largest at sb_credit[7] in both. The block's link_data[0] clock-to-output
at SS was 610.4 ps against run 48's 671.5 ps.

7. Results on runs 58 and 61
============================

Run 58 and run 61 built the views and ran the read-back from their own
6_eco databases (``runs/runs.rst``, sections 8 and 9). All seven sessions
passed in both. The 56 judged arcs a corner lay within the figures below,
the largest at sa_credit[0] in both runs and at both corners.

.. table:: Read-back on runs 58 and 61

   ===  ==================  ==================  =============================
   Run  Largest diff., SS   Largest diff., FF   link_data[0] clock-to-output
   ===  ==================  ==================  =============================
   58   1.32 ps             1.09 ps             617.3 ps at SS
   61   1.17 ps             1.01 ps             574.5 ps at SS
   ===  ==================  ==================  =============================

8. Not done
===========

The following points are open or were not checked:

* The early clock-to-output of the timing models (section 3).
* The obstructions of the abstract cover 0 to 187.979 um in y on every
  layer, 0.751 um short of the outline's top edge, as write_abstract_lef
  wrote them. They were left unchanged.
* The Liberty models give the cell area as 20,796 um2, the sum of the
  cells, and not the outline's 42,743 um2.
* No top was routed to the abstract's pins, the GDS was not merged into a
  chip, and the SPEF was not read with a top's parasitics.
* ``signoff run`` was not run for this record. The block's sign-off
  judges the GDS, which is copied unchanged, and none of the other views.
