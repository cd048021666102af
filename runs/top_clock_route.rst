..
   ============================================================================
   top_clock_route.rst : scan, clock tree and routing of the top
   ============================================================================

Top scan, clock tree and routing
================================

1. Result
---------

The top was taken from its netlist through scan insertion, its own clock
trunk and tree, global and detailed routing to a GDS merged with the
partitions' GDS, against the partitions' final views (LEF, slow and fast
Liberty written from their routed databases). The router left no
violation. The top alone misses setup at the slow corner by 40.1 ps in the
sign-off's reading, on the output FIFO behind ``force_ready``, and meets
hold. The partitions were rebuilt while the top was, so two states are
given: the build that the one whole sign-off run judged (partition views of
04:50, slice latency 293 to 316 ps) and the last build (views of 05:40,
slice latency 361 to 385 ps).

The top's own figures are read alone against the partition views with
extracted parasitics, and the flat figures with all three levels
extracted. They are given below.

=====================================  ===================  ===================
Figure                                 Views of 04:50       Views of 05:40
=====================================  ===================  ===================
Sign-off, setup WNS / TNS (SS)         -38.3 / -2,567 ps    -40.1 / -3,293 ps
Sign-off, hold WNS                     +1.1 ps              +5.6 ps
Top alone, setup WNS / TNS (SS)        -75.9 / -4,141 ps    -47.7 / -4,842 ps
Clock port to slice clock pins (SS)    254.3 ps             221.9 ps
Clock port to front end pin (SS)       337.1 ps             406.9 ps
Flat func, setup WNS / TNS (SS)        -79.5 / -5,269 ps    -38.9 / -713 ps
Flat func, hold WNS (SS / FF)          +14.7 / +2.1 ps      +13.9 / +4.5 ps
Flat shift, setup WNS (SS / FF)        +314.4 / +359.7 ps   +288.4 / +346.9 ps
Flat shift, hold WNS (SS / FF)         +14.7 / +5.6 ps      +13.9 / +4.5 ps
Insertion, both levels (SS / FF)       569.2 / 396.2 ps     642.4 / 419.7 ps
Skew, both levels (SS / FF)            102.8 / 69.3 ps      132.2 / 66.8 ps
Port registers of the top from mean    +21.9 / +14.4 ps     -24.9 / -10.7 ps
=====================================  ===================  ===================

With the views of 05:40 the trunk reaches the slice pins in 222 ps, within
its 230 ps, and the slices add up to 389 ps against their 320 ps, which
takes the insertion past 600 ps. The top holds 13,946 standard cells (taps
and fill aside, 2,179 um2), 21.3% of them SLVT. Global routing exceeds the
adjusted capacity by 374 tracks on 340 gcell edges (604 on the first
build), all with free tracks left, and the detailed router ends with no
violation.

2. Scan
-------

``flow/pme_top/scan_swap.tcl`` replaces the top's 3,177 flops by SDFH scan
flops after the floorplan. The three flops of ``u_reset_sync``, found by
their master (an asynchronous set and reset flop), stay plain and off the
chains. ``flow/pme_top/scan_stitch.tcl`` stitches two chains after global
placement, on ``scan_in[20]``/``scan_out[20]`` (1,589 flops) and
``scan_in[21]``/``scan_out[21]`` (1,588 flops). Each chain takes the
nearest free flop from its ``scan_in`` pin, since strips across the die
would cut the narrow channels into short runs. No synchronizer flop is on
a chain, so none can end one. ``scan_en`` reaches every scan flop through
the placement repair's buffer tree. The floorplan check's scan item passes
on the routed DEF:

.. code-block:: text

    PASS pme_top   scan chains   2 of 2 chains stitched (1588 to 1589 flops),
                                 40 of 40 partition scan pins on their ports

3. Clock tree
-------------

``flow/pme_top/clock_trunk.tcl`` builds the trunk before the tree builder
runs: six INVx13 inverters about 80 um apart, from beside the port in the
south-west corner along the south edge channel, north through the west
channel and east along the central channel to the point where the slices'
clock pins meet. The inverters and their nets are held by dont_touch. The
tree builder then starts from the port, keeps the trunk and builds one
tree below the tap, to the four slices, the front end and the top's
registers, balanced against the partitions' insertion delays (293 to
316 ps in the slice's slow view, 178 to 203 ps in the front end's). It is
built without regard to the data paths. After the tree, a leaf whose
registers lie more than 12 ps before the mean gets delay buffers ahead of
its driver (46 leaves in two rounds).

The steps that led there are listed below, with the top's slow figures
after the tree (placement estimates) unless marked.

=========================================  ====================================
Setting                                    Result
=========================================  ====================================
Tree builder with -clk_nets on the tap     gated branches not balanced, 45 to
and the 34 gated nets                      240 ps behind their gates, 372 ps
                                           setup skew, 3,821 hold buffers
Trunk held, tree from the port             one tree, 56 ps of skew at the top
BUFx16f every 130 um, routed               slice pins at 270 ps
Six INVx13 inverters, routed               slice pins at 258 ps
Tree for timing, routed                    density FIFO 33 ps before the
                                           mean, WNS -31.6 ps
Tree without timing, routed                WNS -31.6 ps, register port
                                           35 ps before the mean
Early leaves delayed, routed               all within +22 ps, WNS -75.9 ps
=========================================  ====================================

The partition views written at the partitions' clock tree step gave the
slice 370 to 390 ps of latency, and a top built against them reached the
slice flops at 650 ps. The first final views brought the insertion to
569 ps, with the skew across both levels 2.8 ps over at the slow corner:
the earliest sinks are SRAM clock pins inside the front end and the slices
(466 to 467 ps), and the slice alone spreads its sinks over 101.9 ps. The
last views put the slice's latency back at 361 to 385 ps (section 1).

4. Repair and routing
---------------------

Setup is repaired once the tree exists and the constraints are read again,
so that the port budgets count from the mean arrival. Hold is repaired
there with ``scan_en`` free, so that the shift paths along the chains are
covered, with a margin of 15 ps. The flow's repair after global routing is
left out. In one run a single slew miss made it buffer 1,334 long nets
over the partitions (6,565 buffers), and the hold repair after it added
6,066 more, which took setup from -29 to -149 ps. A hold repair alone at
that step, even without a margin, added 6,799 buffers, since the global
route estimate reads hold on the scan links far worse than extraction
does. A repair on the extracted routes follows detailed routing instead.

Guiding the output FIFO into a region where the west channel meets the
central channel, next to the force pins, was tried and dropped. The
placement then missed by 53.8 ps with ideal clocks, the top's registers
were clocked at 723 ps on average, setup fell to -161.2 ps and detailed
routing took 10.7 minutes in place of one.

5. Flat timing and targets
--------------------------

``scripts/flat_extract.tcl`` writes each level's netlist and SPEF from its
routed database, and ``scripts/flat_timing.tcl`` links the three
netlists hierarchically, reads the partitions' SPEF with ``-path`` for
each instance and times both modes at both corners with the top's
constraints. ``scripts/clock_tree_check.py`` judges the clock arrivals
that it writes. ``scripts/check_targets.py`` covers the partitions'
utilization, the outline and channels, the SLVT share of every level and
the IR drops of the levels added together. ``make targets-check`` runs
all of them.

The worst flat setup paths are the force outputs (``force_data[70]``,
-38.9 ps on the last build, -79.5 ps on the first), which leave the output
FIFO 177 um east of their pins in the central channel. On the first build
the density read data from the slices into ``u_density_mux`` (-54.0 ps)
and the broadcast into the east slices (-44.5 ps) followed. With ideal
clocks the top met setup by 13.6 ps after placement. The 5% derate on
about 600 ps of insertion takes some 60 ps from every port path. The
target check passes utilization (52.03% and 53.46%), the 2:1 outline, the
channels (6.000 to 12.000 um) and the SLVT shares (11.5%, 5.5%, 21.3%),
and fails the VSS drop of the levels added together (5.50%).

Each script was shown to fail: flat timing stops on a missing SPEF
(``FAIL flat timing func slow: no .../pme_slice_slow.spef``) and on a
netlist linked flat (STA-1644), the clock check fails when flat timing
has not run and on the 102.8 ps skew above, and the target check fails
on a missing final DEF and on a missing sign-off report.

6. Sign-off
-----------

One whole run was made, on the build of the views of 04:50. It ended in
SIGNOFF FAIL with 21 checks passed and structure, crossings, ir, drc, lvs,
slack, electrical, levels and record failed. The lines below are from it.

.. code-block:: text

    fail gds/cells: 1 cells differ between the GDS and the database: pme_slice is not drawn as in its library
    fail slew/func/SS: 2 pins over; worst load_slew12974/A 0.357 ns (at most 0.32)
    fail rule/M6.W.2: 578 of 'Max. vertical width of M6 : 640nm' at (140.70, 124.92) in pme_top
    fail drop/VSS: 5.0646 % (at most 1.5), 35.5 mV at u_front (18.96, 126.953)

The merge reads every partition's GDS into one layout, and cells of the
same name (vias, standard cells) took the shapes of each copy.
``scripts/gds_unique.py`` now removes the 47,000 repeated shapes, and lvs
passes. The two slow pins sat behind an HB1xp67 hold buffer that the repair
after routing chose for a 63 um wire, because the routing step does not
apply the barred cells. The repair hook now names them again, and the
electrical check passes. The M6 markers lie on the pads of the M5 to M8
power stacks, 1.6 um tall. The stacks are now held to two cuts each way,
and a 40 x 25 um clip of the new GDS that held 14 of them has none under
the flow's deck. The whole run was not repeated. Partial runs on the last
build pass electrical, clocks, routing and lvs, and fail slack (-40.1 ps)
and ir, which rose to 7.7% and 10.0% once the front end's own run gave its
power (17.1 mW). That current enters the top's grid at one point in the
front end's middle, and the smaller stacks give it fewer vias.

7. Not checked
--------------

The top was not rebuilt on the slice's views of its later database, which
were not yet written. Figures that rest on the SRAMs' typical view are
estimates.
