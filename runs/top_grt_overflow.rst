..
   ============================================================================
   top_grt_overflow.rst : the top's global-route overflow, 1.2 and 1.3
   ============================================================================

Top, global-route overflow
==========================

1. Result
---------

The global route of the release 1.2 top ends with no overflow. That of the
first release 1.3 builds did not, and its fix is given in section 4. The one
track of the release record is the router's figure before its last round of
rip-up and reroute, and that round cleared it. The figures below come from
a trial build of the release 1.2 partitions, in which the top was taken
again from its macro placement to global routing with the release views of
the slice and the front end. Its tree and global-route databases are
identical to those of the release build.

``make grt-pme_top`` now prints the overflow of the final routes and fails
if the router wrote no final congestion report. No layout script or setting
was changed.

2. Cause
--------

The router reports the overflow left after each round except the last. It
stops when a round leaves no overflow or when rounds stop gaining, and then
gives the overflow of the routes for each layer in its final congestion
report. It writes ``congestion.rpt`` only when routes still exceed
capacity. In the release build the round before the last left 1 track, the
last round left none, and the final report reads 0 on every layer. Its
reports folder holds the files of every fifth round but no
``congestion.rpt``. A scratch route of the same tree database with 60% of
M4 kept back shows the other case: its last rounds left 2 tracks, the final
report gave 2 on M4 and ``congestion.rpt`` was written. The grt-pme_top
target searched for a message that this version of the router does not
print, so it showed only the final report's Total row and the wirelength.
The lines are kept in ``tools/logs/global_route.txt``.

Release 1.1 was rebuilt from ``717f07f`` in a scratch folder, partitions
included. It reached 12,377 cells after routing, as its release run did,
and its global route read the same way: 1 track after the round before the
last, at (140.2, 126.5) um in the central channel, and 0 in the final
report. The 0 of release 1.1 and the 1 track of release 1.2 are therefore
the same state read from two different lines.

From the tenth round on, every overflowed edge lay on or beside a column of
the top grid's M5 straps in the west half of the central channel, between
x = 113 and 265 um. The grid's stacks from M2 to M5 take M4 tracks there, so
the routes use about 6 M4 tracks in each gcell row of these columns against
8 to 9 between them, and the last track moved from column to column with any
change. The edge of the release record, at (118.6, 131.1) um under the pin
edge of ``u_slice2``, carried 16 nets in the 20th round: ten bits of the
front end's force data on their buffered way east to the registers of
``u_force_write``, one bit of the output FIFO's read bus going west to its
head, one broadcast bit, one net from ``u_slice2``, two register outputs
that also carry scan links, and a branch of ``scan_en``.

The spare clusters, the return leg of the clock trunk and the front end's
views of release 1.2 were taken out one at a time on the trial build. The
repair with a 25 ps setup margin runs after detailed routing and cannot
bear on the global route. The table below gives the overflow left by the
round before the last and that of the final routes in each trial. None of
them changed the outcome, and without the return leg one track stayed in
the final routes.

==============================================  ============  ============
Trial                                           Round before  Final routes
                                                the last
==============================================  ============  ============
Release 1.2 as built                            1 track       0
Cluster c14 left out                            1 track       0
Clusters c14 and c27 left out                   1 track       0
Port clusters alone                             1 track       0
Return leg left out                             1 track       1 track
No spares and no return leg                     1 track       0
As above, with release 1.1's scan reorder       2 tracks      0
Release 1.1's front end views                   1 track       0
Release 1.1 rebuilt from its commit             1 track       0
==============================================  ============  ============

3. Fix
------

The grt-pme_top target in ``tools/top.mk`` reads the Total row of the final
congestion report and prints its last column, and it fails where that row
is missing. On the trial build the row and the target's line read as
follows.

.. code-block:: text

    Total          9218282        678754            7.36%             0 /  0 /  0
    global route overflow 0 tracks

``make grt-pme_top NUM_CORES=8`` reran the stages from ``2_2_floorplan_macro``
to ``5_1_grt``. The macro placement and grid scripts of a fresh checkout are
newer than the release databases, and the changed ``tools/top.mk`` alone
would have rerun the tree step through its stamp. The tree and global-route
databases came out with the digests of the release build (``f1a3871f`` and
``c9204ba0``), and every report of both steps is unchanged. The figures
before and after the change are given below. Hold at FF is repaired after
detailed routing.

=====================================  ================  ================
Figure                                 Before            After
=====================================  ================  ================
Overflow, round before the last        1 track           1 track
Overflow of the final routes           0                 0
Wirelength                             422,535 um        422,535 um
Setup WNS at SS, tree / global route   +19.8 / -95.0 ps  +19.8 / -95.0 ps
Hold WNS at FF, tree / global route    -3.0 / -16.3 ps   -3.0 / -16.3 ps
=====================================  ================  ================

4. Release 1.3
--------------

With the front end planned again (release 1.3), its clock tree came out 4
to 7 ps shorter, the top's repairs changed, and the top's final routes kept
1 track over on M4 at (129.4, 124.8) um, on the M5 strap column at
x = 129.9 um in the central channel. This time the final congestion report
read it (``1 /  0 /  1`` on M4) and ``congestion.rpt`` was written. The
cells around that edge are the force FIFO's entries and read multiplexers,
29 scan flops, 25 AO32 and OA332 gates and 15 repeaters in 6 x 6 um, with
two select nets of 38 pins running along the channel through them. The
demand on the edge was local (four-pin nets of those gates, two clock
leaves) together with repeater links of the buses buffered along the
channel's bottom rows.

The settings below were each judged at global route on the same tree
database of the 1.3 top, and the last two also on the release 1.2 top.

========================================================  ===================  ==============
Setting                                                   Final routes, 1.3    1.2 top
========================================================  ===================  ==============
As released in 1.2 (M2 5%, M3 to M7 a quarter but M6,     1 track on M4        0
M7 none)
M4 15%                                                    2 tracks on M2       not run
Repeater links of 80 um or more held to M6 and M7         2 tracks on M4       not run
(881 nets)
M3 and M4 15%                                             1 track on M4        not run
M2 0, M3 and M4 15%                                       0                    1 track
M3 to M5 15%                                              0                    0
Placement density 0.40 in place of 0.50                   0                    not run
========================================================  ===================  ==============

The last track moves from strap column to strap column with any change, as
in 1.2, and only the reserve of 15% on M3 to M5 ended both tops with no
overflow. The grid's stacks at every strap column already take M3 and M4
tracks and are counted as blockages, and the top's only pins above M1 are
the partitions' M5 pins along their edges, so the quarter kept on top of
the stacks for pin access was more than the top uses. That reserve is in
``flow/pme_top/route_layers.tcl``. The placement density of 0.40 also ended
with no overflow and signed off at +31.0 / +9.4 ps, but flat timing failed
(hold at FF -5.1 ps, the top's registers 16.4 ps from the die's mean clock
against 10 ps) and the top's scan wire rose to 18.0 mm, so it was not
kept. The densest 6 x 6 um spots at the two overflowed columns fell only
from 55 and 54% to 52 and 51% of their area at 0.40.

The route with 15% on M3 to M5 finished with no detailed-routing violation.
At the front end's particle inputs, whose clock branch had shifted with the
front end's tree, the hold repair after routing stopped at 3.9 ps by its own
reading, since more delay would have taken setup below its 25 ps margin,
and sign-off read -7.3 ps at FF (-2.9 ps with the quarter kept) while
setup there stood at +35 ps at SS. The margin of that repair is now 15 ps
(``tools/top.mk``). The trial build then gave the figures below, read by
``signoff run --only slack,clocks,electrical`` and ``make targets-check``
on the workspace build. The release run's figures are in
``runs/release_1_3.rst``.

==================================  ==============  ==============
Figure                              1.3, first      1.3, fixed
==================================  ==============  ==============
Global-route overflow               1 track         0
Sign-off setup SS / hold FF         +29.9 / -2.9    +26.0 / +3.3
                                    ps              ps
Flat func setup SS / hold FF        not run         +14.7 / +6.7 ps
Skew across levels, SS / FF         not run         74.2 / 60.6 ps
==================================  ==============  ==============

``make top-overflow-check`` reads the final report's Total row and fails on
any overflow or a missing report. It was seen failing on a report of 1
track, and ``make signoff`` runs it.

5. Not checked
--------------

Detailed routing, the final reports and sign-off were not run again, since
the global-route database is unchanged. The figures of release 1.0 and of
the reserve trials in ``flow/pme_top/route_layers.tcl`` were not read again,
and may rest on the same line. ``runs/release_1_2.rst`` still gives 1 track. The partitions' global routes end with real overflow in their
final reports (52 tracks in the slice, 309 in the front end of release 1.2
and 485 in that of release 1.3) and route in detail with no violation, and
their targets print no overflow figure. The reserve of 15% was not
tried on placements other than those of the 1.2 and 1.3 tops.
