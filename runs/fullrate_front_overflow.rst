..
   ============================================================================
   fullrate_front_overflow.rst : derivative front end's global-route overflow
   ============================================================================

Full-rate front end, global-route overflow
==========================================

1. Result
---------

On the frozen outline (26.256 x 256.080 um) with the release pin edges, the
front end's global route ended with 25 tracks of overflow in the final
report, 9 on M3 and 16 on M5, and 23 tracks after the repairs. Every
overflowed gcell edge was vertical and lay between x = 17.67 and 24.51 um
and y = 95.19 and 96.90 um, at the foot of the row buffer stack. Each had
free tracks. The first full pass, on the trial outline, had left one M3
track at the same place. Why the frozen outline leaves more was not traced.
Its stack foot is 1.08 um lower and its placement differs.

With the particle, event and test pins moved below the stack's foot, the
global route ends with no overflow, before and after the repairs, and the
detailed router finishes with no violation.

.. code-block:: text

    FAIL pme_front overflow 25 tracks in the final report, 23 after the repairs
    PASS pme_front overflow 0 tracks in the final report, 0 after the repairs

The router's own lines for both builds and for the trials of section 4 are
kept in ``tools/logs/global_route.txt``.

2. Cause
--------

The three row buffers stand flush with the west core edge from y = 95.95 um
up to 252.19 um, each 16.72 um wide. East of them lies a column of 6.36 um
up to the core edge, with no rows, because it is narrower than a tapped row.
The macros block M1 to M4, so M5 is the only layer over them. A route that
leaves a buffer pin, an east pin above the foot or a cell in the rows
between or above the buffers can go south only down that column or, through
those rows, on M5 over a buffer. The column from the buffers' edge to the die edge
(8.46 um) holds 234 M3 tracks and about 139 M5 tracks beside two strap
pairs, some 355 tracks after the 5% reserve of the flow's global-route
settings. The gcells there hold no cell and no via stack of the grid, and
their capacities in the congestion report (22 to 26 tracks on a 0.57 um
gcell, 14 and 17 under the straps) match these pitches.

The global routes that cross the column at the foot were counted by their
source. The table below gives the count for each.

======================================  ==========  ==========
Source of the vertical route            Before      After
======================================  ==========  ==========
Row buffer pins                         143         140
East pins above the foot                114         75
Cells in rows between or above buffers  116         126
East pins below the foot                0           1
Total (M3 and M5)                       373         342
======================================  ==========  ==========

The south pin groups (particle outputs, events and test, 220 pins) were
spread from the bottom of the core to 2 um below its middle, 3.7 to 123.4 um at a
pitch of 0.528 um. That put 46 of them beside buffer 2, above the stack's
foot, and their drivers all sit in the rows below it, so 47 routes climbed
the column only to reach their pins. The control and force write pins above
the middle face the same column and were left where the release puts them,
next to the gradient unit. The rows just below the foot were at most 83%
full in 2.16 um bins, no denser than the rest of the south rows, and the
overflowed gcells held no cell.

3. Fix
------

The derivative's front end has its own pin script,
``flow/fullrate/pme_front/pins.tcl``, which its ``config.mk`` stages as the
floorplan's footprint script. It keeps every release edge except that the
south groups end at the stack's foot less its 1 um halo, 94.95 um. They now
run from 3.9 to 92.1 um at a pitch of 0.384 um (eight M4 tracks). The clock
pin, the control and force write groups, the west particle inputs and the
north potential pins keep their places. The shared pin script and the
grade's settings are unchanged.

The pin map ``flow/fullrate/pme_front/pin_map.csv`` was written again with
the command in its header, from the new floorplan and placement. 220 east
pins changed their place. The floorplan check passes against the new map and
fails against the placement of the release edges (220 pins off their place).
The top of the derivative has not been built on the new front end views.

4. Trials at global route
-------------------------

Each candidate was taken through placement, clock tree and global route on
the frozen outline, except the reserve trial, which routed the tree database
of the release edges once without the repairs. The density strip covered
19.8 to 25.16 um by 84.0 to 95.95 um, beside the east pins below the
stack. The last column gives the demand of the tightest gcells against what
detailed routing can fill. Only the moved pins end with no overflow both in
the final report and after the repairs, with the reserve kept.

=======================================  ============  ============  ============
Trial                                    Final report  After the     Tightest
                                                       repairs       gcells
=======================================  ============  ============  ============
Release pin edges                        25            23            128%
30% density strip below the foot         1             3             126%
Placement density 0.66 for 0.60          17            29            128%
No reserve on M3 and M5 (one route)      0             not run       133%
South pin groups below the foot          0             0             125%
=======================================  ============  ============  ============

The density strip thins cells that are not where the overflow is, and a
denser placement keeps more cells in the south rows but sends no fewer
routes up the column. Dropping the reserve only hides the shortage, since
the tightest gcells at the foot then ask for 133% of what detailed routing
can fill.

5. Before and after
-------------------

The figures below come from the stage reports of the two builds, at SS for
setup and at FF for hold.

=======================================  ==================  ==================
Figure                                   Before              After
=======================================  ==================  ==================
Global-route overflow, final report      25 (M3 9, M5 16)    0
Global-route overflow, after repairs     23                  0
Die above 100% of fillable               14.4%               7.5%
Global-route wirelength                  116,107 um          111,400 um
Detailed-route violations, first pass    1,602               1,462
Detailed-route violations, final         0                   0
Setup WNS, placed                        +58.2 ps            +30.3 ps
Setup WNS, tree                          +52.4 ps            +47.7 ps
Setup WNS, global route                  +39.7 ps            +40.5 ps
Setup WNS, routed                        +43.6 ps            +45.3 ps
Hold WNS at FF, tree                     +3.5 ps             +8.9 ps
Hold WNS at FF, global route             +9.2 ps             +10.6 ps
Hold WNS at FF, routed                   +8.2 ps             +11.0 ps
Clock insertion at SS, routed            209.3 ps            221.4 ps
Clock skew at SS, routed                 28.2 ps             36.3 ps
Utilization, placed                      54.2%               54.3%
Utilization, filled                      55%                 55%
Cells, placed                            7,951               7,950
Cells, tree                              8,295               8,372
Cells, global route                      8,535               8,546
Cells, routed                            8,535               8,569
=======================================  ==================  ==================

Setup TNS and hold TNS are 0 at every stage of both builds. The worst placed
path after the fix runs between registers of the particle unit
(``u_particle.low_low_q`` to ``pt_weight_q``), and the repair after the tree
takes it back to +47.7 ps. The clock tree
came out 12 ps later and 8 ps wider at SS after routing, with the clock pin
unchanged. The cause was not traced.

.. code-block:: text

    before, routed      after, routed
    wns_ps 43.6         wns_ps 45.3
    hold_fast_ps 8.2    hold_fast_ps 11.0
    hold_slow_ps 28.6   hold_slow_ps 34.8
    cells 8535          cells 8569

6. Commands
-----------

The fixed front end was built with the commands below. The release pin
edges were built with the same targets in a second build folder
(``BUILD=build/fullrate_before``), given a copy of the shared pin script as
``FOOTPRINT_TCL``.

.. code-block:: text

    make GRADE=fullrate NUM_CORES=4 place-pme_front
    make GRADE=fullrate NUM_CORES=4 grt-pme_front
    make GRADE=fullrate NUM_CORES=4 route-pme_front
    make GRADE=fullrate NUM_CORES=4 views-pme_front
    make GRADE=fullrate NUM_CORES=4 spare-plan-pme_front
    python3 scripts/pin_map.py pme_front --def build/fullrate/spare_plan/pme_front_floorplan.def --def build/fullrate/pme_front/3_place.def --release 'the full-rate derivative' -o flow/fullrate/pme_front/pin_map.csv
    python3 scripts/check_floorplan.py --grade fullrate pme_front

The placement of the release edges had the digest recorded in the old pin
map's header, so the build before the fix is the frozen one.

7. Not run
----------

The derivative's top was not rebuilt on the new front end views, and no
sign-off, equivalence or timing at TT was run on the front end. The placed
and routed pictures in ``doc/images/fullrate`` still show the release pin
edges.
