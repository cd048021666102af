..
   ============================================================================
   release_1_3.rst : spare reach, top routing and scan wire, release 1.3
   ============================================================================

Release 1.3
===========

1. Result
---------

Release 1.3 plans the front end's spare clusters again from its own rows,
checks every level's cluster table against its floorplan before anything is
placed, ends the top's global route with no overflow, runs the scan wire
check in ``make signoff`` and records a trial of lock-up latches on the
top's scan chains. The RTL, the late changes' patches and the testbench are
those of release 1.2.

``make signoff SIGNOFF_RECORD=--record`` was run on a clean clone of commit
``aaa448e`` with an empty build folder, starting at 02:53 UTC on
2026-12-26. The clone stood beside the project's lock folder, and
``signoff lock`` passed. The run checked the three levels' spare tables
against their floorplans, rebuilt the slice, the front end and the top to
GDS, made the saturation ECO on the routed slice and the counter ECO in
metal on the routed top, ran the sign-off command on the six configurations
one at a time and then every check of the project's own. It ended after 73
minutes 0 seconds with exit status 2, because the top's scan wire missed its
limit, as its row in ``signoff/pending`` states. Every other check passed.
The run recorded its figures in ``runs/signoff.csv``, which was committed
from it. ``make handoff`` and ``make handoff-flat`` then passed on the same
build for all six configurations. The final DEFs of the slice, the front
end, the top, the ECO slice and the metal top are byte-identical to those of
the workspace build from which the trials below were read, and the slice and
the ECO slice are byte-identical to those of release 1.2.

The table gives each step of the release run and its result.

============================  =============================================
Step                          Result
============================  =============================================
Spare plan at floorplan       pass at every level (33.1, 47.1 and 47.0 um,
                              limit 47.5 um)
``pme_slice`` sign-off        SIGNOFF PASS, 28 checks
``pme_front`` sign-off        SIGNOFF PASS, 28 checks
``pme_top`` sign-off          SIGNOFF PASS, 29 checks (power goal included)
``pme_slice_eco`` sign-off    SIGNOFF PASS, 29 checks (frozen included)
``pme_top_eco`` sign-off      SIGNOFF PASS, 29 checks (power goal included)
``pme_top_metal`` sign-off    SIGNOFF PASS, 30 checks (frozen and power
                              goal included)
Flat timing and clock         pass in func and shift at SS and FF for the
                              frozen, ECO and metal databases
Targets check                 pass (utilization, outline, channels, SLVT,
                              levels' IR, cells and hold buffers)
Floorplan, pin map and scan   pass at every level
SRAM clock check              pass
Spare check                   pass on the slice, front end, top, ECO slice
                              and metal top
Scan wire                     fails on the top (12.75 mm, limit 9.17 mm),
                              passes on the slice and the front end
Top's global-route overflow   pass, 0 tracks
Scan shift                    every chain of every level passes
Four-state run, reset starts  pass
Saturation bench, patched     every run passes, ``+test=saturate`` included
Saturation run, frozen RTL    fails, as it must
Counters bench, patched RTL   every run passes, ``+test=counters`` included
Counters run, metal netlist   passes
Counters run, frozen RTL and  fails, as it must
release netlist
============================  =============================================

2. Spare reach
--------------

In release 1.2 each level's cluster table (``flow/LEVEL/spares.csv``) had
been planned once from the level's routed DEF of release 1.1, and nothing
held it to the level's rows until the final spare check. The rows that 1.2
left above the front end's row buffer stack therefore lay beyond the reach
of its table, and the check failed at the end of the release run.

``scripts/check_spares.py --plan`` now holds a table to the rows of a
floorplan DEF. It fails when a planned centre lies more than 3 um from every
row, or when a point of the rows lies more than 47.5 um from every planned
centre, which leaves 2.5 um of the 50 um reach for legalization (the
largest move of a cluster in 1.2 was 0.81 um). ``make spare-plan`` writes
each level's floorplan DEF and runs it. The partitions' floorplans are those
that their layouts go on from, and the top's floorplan is made in a folder
of its own from views of the partitions' floorplans, whose outlines and
halos give the same rows as the final views. ``make signoff`` runs it on
each level before placement, and CI runs it on every level's floorplan. On
the front end's floorplan with the table of release 1.2
(``tests/spares/pme_front_1_2.csv``) it fails, as CI requires:

::

   plan: 6 clusters of pme_front_1_2.csv, farthest row point 50.2 um from a planned centre at (25.6, 240.7), limit 47.5 um
   FAIL a row point at (25.6, 240.7) is 50.2 um from the nearest planned centre
   FAIL: pme_front spare plan, 1 problems

The rows above the top row buffer lie 44 um or more above the rows below
it, and no row lies beside the row buffers, so one cluster under the SRAM's
halo could not reach both ends of those rows within 47.5 um. The front
end's table was planned again from its 1.2 rows by ``scripts/spare_plan.py
--keep --drop c01``: five clusters stay where they were, and the cluster
under the top row buffer is replaced by two near the ends of the rows under
its halo. Their room was cut from 1.2 to 0.7 um above and below the centre,
which the four or five rows of a front end cluster fill. The reach before
and after is given below, from the final spare check of each release run.

=============  ==============  ==============  ==============  ==============
Level          Clusters        Spare cells     Reach, 1.2      Reach, 1.3
=============  ==============  ==============  ==============  ==============
``pme_slice``  16              432             33.0 um         33.0 um
``pme_front``  6, now 7        108, now 126    50.2 um         47.1 um
``pme_top``    26 + 6          354             47.1 um         47.0 um
=============  ==============  ==============  ==============  ==============

The front end's spares are 1.5% of its 8,169 cells, the slice's 1.4% and
the top's 2.9%. The whole design holds 4 x 432 + 126 + 354 = 2,208 spare
cells. The pictures ``doc/images/pme_*_spares.png`` show each level with
its clusters and their reach.

The front end's tree came out 4 to 7 ps shorter with the new clusters, and
its sign-off setup rose from +34.8 to +41.9 ps, hold from +5.4 to +6.1 ps.

3. The top's global route
-------------------------

``runs/top_grt_overflow.rst`` gives the cause and the trials. The 1 track
recorded for release 1.2 was the router's figure before its last round, and
the final routes of 1.2 had none. The rebuilt top of 1.3 kept 1 track in its
final routes, at an M5 strap column of the central channel beside the force
FIFO's entries, where the grid's stacks take M3 and M4 tracks. The top's
global router now keeps 15% of M3 to M5 instead of a quarter, which ended
both the 1.2 and the 1.3 tops with no overflow. The release run's final
report reads ``0 /  0 /  0`` on every layer, ``make top-overflow-check``
passes, and detailed routing ended with no violation.

At the front end's particle inputs the top's hold repair after routing had
stopped at 3.9 ps by its own reading, because more delay would have taken
setup below its 25 ps margin, while sign-off read hold at -2.9 to -7.3 ps
and setup at +35 ps there. The repair's setup margin is now 15 ps. The top
signs off at +26.0 ps setup (1.2: +13.0) and +3.3 ps hold (1.2: +9.4), on
an input of the force FIFO.

4. Scan wire
------------

``make signoff`` now runs ``make scan-wire`` with the other checks of the
project's own, so the run's exit status reflects it. The figures are given
below with the scan-input hold buffers of ``scripts/hold_classes.py``.

===========  =========  =========  =========  =========  ========  ===================
Level        1.0        1.1        1.2        1.3        Limit     Scan-input hold,
                                                                   1.2 / 1.3
===========  =========  =========  =========  =========  ========  ===================
Slice        10.69 mm   9.40 mm    8.62 mm    8.62 mm    12.83 mm  27 / 27
Front end    4.22 mm    3.31 mm    3.27 mm    3.32 mm    5.06 mm   20 / 16
Top          7.64 mm    14.42 mm   10.97 mm   12.75 mm   9.17 mm   310 / 301
===========  =========  =========  =========  =========  ========  ===================

The top's chains follow the same reorder as in 1.2, on a placement that
changed with the front end's views, and came out 1.8 mm longer. The trial of
lock-up latches (``runs/top_scan_latch.rst``) ordered the top's two chains
by placement alone and put a latch clocked from the launching leaf on every
link that leaves a clock leaf. At the tree the link wire fell to 5.94 mm,
but the chains changed leaf at 1,933 of their 3,175 links, so the trial took
1,933 latches (422.9 um2, 1.66 mW at the timer's default activity) and 441
hold buffers, 2,374 scan-only cells against 1.1's 289. It meets the wire
limit and misses the cell count by eight times, so it was not taken into the
release, and the top's scan wire stays in ``signoff/pending``. The trial can
be built again with ``TOP_SCAN_LOCKUP=1``.

5. Counter ECO in metal
-----------------------

``make metal-eco`` made the counter change again by its script on the new
release top with the ECO slices. Its nearest choice of spares changed with
the top's placement, so ``eco/counters/spares_used.csv`` was written again
from the ECO's own list. It still takes 39 spares of the port clusters (24
NOR4, 6 NAND4, 3 OAI21, 3 AO22, 3 inverters), and the 26 plain clusters stay
untouched. The spares used and left in each port cluster are given below.

=======  ====  =============================================  ==========
Cluster  Used  Taken                                          Cells left
=======  ====  =============================================  ==========
c00      10    5 NOR4, 2 NAND4, 1 OAI21, 1 AO22, 1 inverter   10
c01      1     1 inverter                                     19
c02      4     4 NOR4                                         16
c03      9     5 NOR4, 1 NAND4, 1 OAI21, 1 AO22, 1 inverter   11
c04      6     5 NOR4, 1 NAND4                                14
c05      9     5 NOR4, 2 NAND4, 1 OAI21, 1 AO22               11
=======  ====  =============================================  ==========

The counters' paths on the layout's extraction are given below before and
after the change (``build/metal/start_*.txt`` and ``routed_*.txt``).

=============================  ==============  ==============  ==============  ==============
Counter                        Setup SS        Setup SS        Hold FF         Hold FF
                               before          after           before          after
=============================  ==============  ==============  ==============  ==============
PARTICLES                      +161.6 ps       +82.2 ps        +33.2 ps        +42.3 ps
CLIPPED                        +97.1 ps        +18.8 ps        +35.1 ps        +42.6 ps
OUTSIDE                        +127.1 ps       +39.3 ps        +30.4 ps        +43.9 ps
Paths through the spares                       +18.8 ps                        +63.5 ps
=============================  ==============  ==============  ==============  ==============

The worst path through the new gates is now that of CLIPPED, +18.8 ps at
SS against +22.9 ps for OUTSIDE in 1.2. Sign-off of ``pme_top_metal``
passes in all 30 of its checks: no cell added, removed, resized or moved,
154 nets rerouted (156 in 1.2), base layers, ports, pins, pin order and
outline held, 213 outputs and 3,180 registers proved equal to the patched
RTL's synthesis and to the patched RTL, +26.0 ps setup and +3.3 ps hold,
and 104.58 mW against the 175 mW goal. Flat timing of the metal database
gives +7.3 ps setup at SS and +5.1 ps hold at FF, as in 1.2. The counters
run passes on the patched RTL and the metal netlist and fails on the frozen
RTL and the release netlist.

6. Saturation ECO
-----------------

The slice is byte-identical to that of 1.2, and ``make eco`` gave the same
ECO slice: 1,769 cells added and 1,476 removed, none resized or moved, 5,784
nets rerouted by sign-off's count, an accumulate loop of 18.5 ps after the
change against a frozen reserve of 79.4 ps. ``pme_slice_eco`` signs off at
+15.5 ps setup and +4.3 ps hold, and ``pme_top_eco`` at +26.0 and +3.3 ps.

7. Clock and flat timing
------------------------

The flat figures of the frozen database are given below with those of 1.2,
from ``make targets-check`` and the clock tree check. Those of the ECO and
metal databases differ only where the table says.

==========================================  ================  ================
Figure                                      1.2               1.3
==========================================  ================  ================
Flat func setup SS / hold FF                +14.7 / +6.7 ps   +14.7 / +6.7 ps
Flat shift setup SS / hold FF               +317.9 / +6.7 ps  +320.0 / +6.7 ps
Flat ECO and metal, setup SS / hold FF      +7.3 / +5.1 ps    +7.3 / +5.1 ps
Insertion, SS / FF                          498.4 / 362.2 ps  512.6 / 364.6 ps
Skew, SS / FF                               66.8 / 56.6 ps    74.2 / 60.6 ps
Clock slew, worst pin, SS / FF              51.7 / 44.3 ps    53.4 / 42.3 ps
Slice registers spread, SS / FF             39.7 / 30.2 ps    39.7 / 30.2 ps
SRAM lead, slices, SS / FF                  -7.3 to 28.8 /    -7.3 to 28.8 /
                                            -11.9 to 20.5 ps  -11.9 to 20.5 ps
Front end after slices, SS / FF, swing      +1.7 / +7.8,      +9.0 / +11.6,
                                            -6.0 ps           -2.5 ps
Port registers from the top's mean          10.8 ps           21.7 ps
Top's mean from the die's, SS / FF          -5.3 / -4.4 ps    +5.7 / -1.4 ps
==========================================  ================  ================

The latest sink at SS is a register of the top's reset fan-out
(``rst_n_slice[1]``), and the earliest the force write registers, which is
where the skew grew. The worst port register sits 21.7 ps early at SS, in
the density FIFO, inside the 30 ps window. The ECO and metal databases give
a slice register spread of 40.8 and 28.9 ps and an SRAM lead of -6.9 to
29.6 and -11.7 to 21.1 ps at SS and FF.

8. Figures of the release
-------------------------

The README gives the table of release 1.2 against release 1.3. Every figure
of 1.2 that met its target meets it in 1.3. The top's hold at sign-off fell
from +9.4 to +3.3 ps, the port registers' offset rose from 10.8 to 21.7 ps
(window 30 ps), and the skew from 66.8 to 74.2 ps (limit 100 ps). The top's
scan wire, which missed its limit in 1.2, rose from 10.97 to 12.75 mm.

9. Not checked and open
-----------------------

* The top's scan wire misses its limit (``signoff/pending``).
* The reserve of 15% on M3 to M5 ended two placements of the top with no
  overflow, those of 1.2 and 1.3, and was not tried on others. The last
  track of the central channel comes and goes with small changes.
* The partitions' global routes end with overflow in their final reports
  (52 tracks in the slice, 485 in the front end), and both route in detail
  with no violation. Their targets print no overflow figure and no check
  reads it.
* The top's hold at sign-off is +3.3 ps at FF, on an input of the force
  FIFO. The repair's hold reading at the top's inputs lies about 8 ps above
  sign-off's.
* The spare plan check reads the rows and planned centres, not the room
  for each cluster's cells, which the final spare check covers.
