..
   ============================================================================
   review_1_3_findings.rst : four findings read on release 1.3's databases
   ============================================================================

Review of release 1.3
=====================

1. Result
---------

Four open points of release 1.3 were traced to their causes on the release
databases of ``aaa448e``, copied into a work folder, and each cause was
checked by changing one setting and running the step again. Release 1.2 was
rebuilt from ``57d1219`` in a scratch clone for the comparisons (front end
and top, the slice being identical). The rebuild gave release 1.2's figures
again: 8,288 front-end cells, +19.8 / -95.0 ps setup at the tree and global
route, -16.3 ps hold at global route and 10.967 mm of top scan wire. Stages
were run at 3 threads. At that count the partitions' global routes and the
top's tree gave databases identical to the release ones.

The table gives each finding with its cause and the proposed change for the
1.3 GHz grade. The changes touch the layout settings and the router's
include, and are not committed here.

============================  ===================================  ===================================
Finding                       Cause                                Proposed change
============================  ===================================  ===================================
Partitions' overflow          Layer reserve of a quarter on the    Front end: 5% on M3 and M5.
                              channel beside the row buffers and   Slice: 10% on M2 and M4.
                              on the slice's SRAM corridors        Overflow printed by the targets
Top's setup at global route   Wire model of the estimate, and      Estimates from the extraction
                              global routes longer than the final  rules at global route, judged
                              ones on the broadcast links          against the routed figure
Top's hold repair reading     Port budgets counted from the        Constraints read again after an
                              register chosen at the tree, whose   extraction, before the repair
                              clock is 11 ps late once routed
Top's scan wire, +1.79 mm     Tree leaves of the force FIFO and    No setting tried brings it back
                              the entries' spread                  (section 5)
============================  ===================================  ===================================

2. Partitions' global-route overflow
------------------------------------

2.1 Figures of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The final congestion reports of the release build read as follows.

.. code-block:: text

    pme_slice   M2  424726   84291  19.85%   1 / 0 / 14
                M3  580874  159685  27.49%   0 / 1 /  5
                M4  440505  147520  33.49%   1 / 0 / 33
                Total                        2 / 1 / 52
    pme_front   M2  114644   13459  11.74%   2 / 0 /   5
                M3  158703   70354  44.33%   0 / 3 / 289
                M4  113450   28021  24.70%   1 / 0 /   4
                M5  138424   59543  43.01%   0 / 2 / 187
                Total                        3 / 5 / 485

The release record is right, with 52 tracks in the slice and 485 in the
front end. The 309 tracks given for the front end in the record of the top's
global-route overflow (section 5) belong to the release 1.2 front end, as the
rebuild of ``57d1219`` shows (172 on M3, 132 on M5), and that record is
corrected. Each partition's global-route stage then repairs timing on the
global routes and routes the changed nets again. The routes handed to the
detailed router carry 53 tracks over in the slice and 449 in the front end.
Every overflowed edge still has free tracks within the reserve, and both
partitions route in detail with no violation.

2.2 Where and why
~~~~~~~~~~~~~~~~~

In the front end, 476 of the 485 tracks are on vertical edges between
x = 17.7 and 27.7 um and y = 78.7 and 123.1 um. That is the channel east of
the row buffer stack and its mouth above the logic rows. The channel, about
8 um wide between the SRAMs' halo and the core edge, holds no rows, so only
wires pass there. Three buses climb it from the logic below to the
SRAMs' pins (faced east) and to the east pins: the 126 bits of ``fw_data``,
whose pins lie at y = 133.7 to 229.7 um and whose registers sit at the top
of the logic rows (median y = 79.1 um), the ``pt_wz`` outputs at y = 81.3
to 103.9 um, and the read and write buses of buffers 0 and 1. The router's
tightest spot lies at the mouth, (18.2, 80.9) to (20.5, 83.2) um. The rows
above the stack are not involved.

In the slice, 47 of the 52 tracks are on horizontal edges, one or two
tracks each, in two kinds of place. The first is the 6.48 um corridor under
the SRAM row, where it passes the force SRAMs of banks 1 and 3
(x = 53 to 73 and 166 to 183 um). The second is two gcell columns at
x = 71 and 114 um in the 22 um of rows above the force SRAMs of banks 1 and
2, next to the corners of those SRAMs. Horizontal wires between the banks
can use only these rows, since M2 and M4 are blocked over the SRAMs.

2.3 Settings tried
~~~~~~~~~~~~~~~~~~

Each setting was put in a hook read before global routing and judged at
global route on the release netlist and placement. The table gives the
overflow of the final report and of the routes after the stage's repairs.

========================================  ==============  ==============
Setting                                   Final report    After repairs
========================================  ==============  ==============
Front end, a quarter on M2 to M5          485             449
Front end, 15% on M2 to M5                57              50
Front end, 15% on M3 and M5               65              35
Front end, 10% on M3 and M5               1               1
Front end, 5% on M3 and M5                0               0
Slice, a quarter on M2 to M5              52              53
Slice, 20% on M2 and M4                   23              28
Slice, 15% on M2 and M4                   6               14
Slice, 10% on M2 to M5                    4               6
Slice, M2 5%, M3 to M5 15% (the top's)    3               19
Slice, 10% on M2 and M4                   0               9
Slice, 5% on M2 and M4                    0               7
========================================  ==============  ==============

The proposed settings are 5% on M3 and M5 for the front end, and 10% on M2
and M4 for the slice. Both were routed in detail. The figures are given
below against the release.

=======================================  =============  =============  =============  =============
Figure                                   Front end,     Front end,     Slice,         Slice,
                                         release        5% M3, M5      release        10% M2, M4
=======================================  =============  =============  =============  =============
Overflow, final report                   485            0              52             0
Overflow after the stage's repairs       449            0              53             9
Slack after the stage's repairs          +42.2 ps       +39.7 ps       +9.1 ps        +12.5 ps
Detailed-route violations, first pass    1,105          1,410          2,476          2,628
Detailed-route violations, last pass     0              0              0              0
Detailed-route wire                      94,890 um      94,787 um      285,771 um     285,521 um
=======================================  =============  =============  =============  =============

The front end ends with no overflow at any point. The slice's final report
is clean, but its hold buffers and resizing leave 7 to 9 tracks after the
repairs at every reserve tried, at the top corners of bank 2's force SRAM
(x = 110 to 131 um, y = 91 to 103 um). That remainder comes from placement
density next to the SRAM corner and is left open. The router still rates
the front end's mouth at 117% of what detailed routing can fill, the same
as before, so the settings remove the reserve there without freeing any
tracks. The grid-stage targets print no overflow figure. The grade's targets
should print the last column of the final report's Total row and the
overflow left after the repairs, and fail where the report is missing, as
the top's target does.

3. The top's setup at global route
----------------------------------

3.1 Figures
~~~~~~~~~~~

The top's setup at the slow corner was read at each step on the same
databases with the slow views of the partitions, from the top's constraints
read again on each database. The "routed" rows use the flow's extraction.
The table gives the worst slack of each reading.

=============================================  ============  ============
Reading                                        Release 1.3   Release 1.2
=============================================  ============  ============
Tree, placement estimate                       +15.2 ps      +19.8 ps
Global route, estimate as released             -117.2 ps     -95.0 ps
Global route, estimate from extraction rules   -36.6 ps      -38.6 ps
Routed, before the repair after routing        +1.6 ps       +24.8 ps
Routed, after the repair                       +16.8 ps      +28.5 ps
Sign-off                                       +26.0 ps      +13.0 ps
=============================================  ============  ============

The placement estimate tracks the routed figure before repair within 14 ps
on the 1.3 top, 2% of the grade's 769 ps period. The estimate at global
route is 119 ps (15%) below it, and 143 ps below sign-off.

3.2 Worst path
~~~~~~~~~~~~~~

The worst path at global route runs from ``u_broadcast.bc_mass[9]`` to
slice 3 over five BUFx2 repeaters. The same path read four ways is given
below.

================================  =============  =============  =============  =============
Figure                            Global route,  Global route,  Routed,        Sign-off
                                  as released    with rules     before repair  parasitics
================================  =============  =============  =============  =============
Slack                             -117.2 ps      -32.2 ps       +75.5 ps       +62.4 ps
Clock at the launching register   529.9 ps       461.2 ps       478.0 ps       485.2 ps
Data path                         678.8 ps       641.2 ps       545.0 ps       558.5 ps
Required time                     1,091.5 ps     1,070.2 ps     1,098.5 ps     1,106.1 ps
================================  =============  =============  =============  =============

The trunk reads the same at global route and after routing (196.8 and
197.1 ps to its last stage), and the slices' clock pins lie within 5 ps, so
the partitions' views are not the cause. The difference lies in the top's
tree below its tap and in the data wires. The four tree nets on the way to
the launching register carry 18.3, 34.0, 38.7 and 73.4 fF at global route
and 14.1, 23.6, 33.6 and 57.3 fF extracted. Over the whole top, the nets of
the clock tree carry 22% more wire capacitance at global route than
extracted, signal nets of 3 to 10 fF 15% more and longer ones 6% more. The
repeater links of the path carry 15 to 60% more.

Two causes were found. The estimate prices each layer with the platform's
resistance and capacitance, which were fitted on other designs, and not
with the extraction rules that sign-off's figures follow. Estimates made
from the extraction rules (a setting of the router's own) take the global
route from -117.2 to -36.6 ps on the 1.3 top and from -95.0 to -38.6 ps on
the 1.2 top, and bring the launching clock within 17 ps of the routed one.
The rest of the gap comes from the broadcast links into slices 1 and 3,
whose global routes are longer than the final ones and lie partly on M2 and
M4 (the last link of this path is routed mostly on M6 in the end). Their
data path still reads 96 ps slower than routed. Holding the
1,561 nets of 80 um or more to M6 and M7 at global route made it worse
(-150.7 ps, and -80.4 ps with the rules), as the release trial had found.
The top also makes no repair after global routing, and the repair after
detailed routing adds 15 to 25 ps before sign-off.

3.3 Proposed change
~~~~~~~~~~~~~~~~~~~

The top's global-route report should take its estimates from the extraction
rules, and be judged against the routed figure before the repair. The
placement estimate stays as it is, since it already tracks the routed
figure. With rules at placement the tree read -97.3 ps. The grade must not
take its broadcast stage into slices 1 and 3 on the global-route figure
alone, since that path reads about 100 ps worse there than routed.

4. The top's hold repair after routing
--------------------------------------

4.1 Cause
~~~~~~~~~

The constraints count every port budget from the clock arrival at a
register chosen at the mean arrival of the top's registers. The flow writes
them out at the tree step with that register fixed, and the repair after
detailed routing reads that copy. Sign-off chooses the register again on
the final database. The two choices and their clock arrivals on the routed
release top are given below (flow's extraction, early / late arrival).

=======================================  ================  ================  =========
Register                                 Fast corner       Slow corner       Chosen by
=======================================  ================  ================  =========
``u_force_fifo.g_entry[4].entry[10]``    285.2 / 342.7 ps  406.0 / 487.2 ps  tree step
``u_density_fifo.g_entry[4].entry[14]``  273.9 / 330.6 ps  391.2 / 471.5 ps  sign-off
Mean of the top's registers              303.5 ps          435.1 ps
=======================================  ================  ================  =========

At the tree both registers lay within 0.6 ps of each other at the slow
corner. Once routed, the register of the tree step is clocked 11.3 ps later
at the fast corner and about 15 ps later at the slow one, so every input reads
its hold that much better and its setup that much worse. The front end's
particle inputs and ``force_ready`` read +16.3 to +17.9 ps of hold with the
tree step's constraints and +3.0 to +4.4 ps with the constraints read again
(sign-off +3.3 to +3.7 ps). This is also why the repair saw the setup of
those inputs 10 ps below sign-off's and stopped its hold repair there.

Three other causes were ruled out on the same database. Loading both
corners in one session with the parasitics read once, read for each corner
or read for the fast corner alone gave the same hold to 0.1 ps. Taking the
driving cell from the fast library changed nothing, and neither did
pricing only the critical nets exactly. The partitions' views are written
one corner a session from constraints without driving cells, so their
clock-to-output and input arcs hold no slow-corner or driver delay.

4.2 Proposed change and figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair after routing should extract the routes and read the top's
constraints again with the tree marked built, as the post-tree hook does,
before it repairs. The top's route step was run again from the release's
global route with that change, at the release's setup margin of 15 ps and
at the earlier 25 ps. The repair's own last reading and sign-off's
(``signoff run --only slack``) are given below.

=======================================  ===============  ===============  ===============
Figure                                   Release          Read again,      Read again,
                                                          margin 15 ps     margin 25 ps
=======================================  ===============  ===============  ===============
Repair's hold reading before repair      +0.9 ps          -8.8 ps          -8.8 ps
Hold buffers added                       292              375              365
Repair's setup / hold, last round        +15.2 / +11.2    +15.0 / +5.8     +25.7 / +4.0
                                         ps               ps               ps
Sign-off setup / hold                    +26.0 / +3.3 ps  +15.9 / +4.8 ps  +26.8 / +1.6 ps
=======================================  ===============  ===============  ===============

The repair's hold reading (at the ends where the setup margin stops it)
falls from 7.9 ps above sign-off's to 1.0 and 2.4 ps, and its setup reading
from 10.8 ps below sign-off's to 0.9 and 1.1 ps. With the readings in
agreement, the setup margin decides how the particle inputs split their
window between setup and hold. The grade registers these inputs at the
top's pins, which changes that split.

5. The top's scan wire
----------------------

The release 1.2 top was rebuilt and measured with the release's scan wire
script. Its chains were compared link by link with those of 1.3. The
figures are given below.

==========================================  ===================  ===================
Figure                                      Release 1.2          Release 1.3
==========================================  ===================  ===================
Scan wire, chains 20 / 21                   4.925 / 6.041 mm     5.447 / 7.305 mm
Scan wire, both chains                      10.967 mm            12.752 mm
Stitch by placement, before the reorder     6,099 um             6,836 um
After the reorder, at the tree              9,892 um             11,873 um
Clock leaves, chain 20 / 21                 72 / 82              72 / 95
Links inside a leaf                         3,023, 8.061 mm      3,009, 8.924 mm
Links that leave a leaf                     156, 2.906 mm        170, 3.828 mm
Links over 50 um                            18, 2.508 mm         27, 3.438 mm
Links ending in the force FIFO's entries    3.648 mm             5.515 mm
Span of a force FIFO entry, mean            174 x 42 um          207 x 58 um
==========================================  ===================  ===================

The floorplan, the spare clusters and the order method are the same in
both releases, and spare flops are on no chain. The growth follows the
force FIFO. Its entries' flops moved little (median 1.8 um, 90% under
4.9 um), but their outermost flops lie further out, so each entry spans
about 33 um more along the channel and 16 um more across it. The tree then
spread the 1,616 flops of the gated FIFO entries (force, tag and density
FIFOs) over 84 leaves instead of 74, and the widest leaf over 93 um instead
of 74. The reorder keeps a leaf whole where it can, so links into the
entries that leave a leaf grew from 83 links (527 um) to 97 (1,369 um), and
those inside leaves from 5,145 to 5,831 um. Of the 112
flops that moved more than 10 um, the largest moves are those of
``u_force_write.slice_fw_data`` (up to 147 um), which follow the front end's
new views. Only 639 of the 3,179 links join the same two flops in both
releases.

Neither the tree's leaf shape nor the reorder's charges bring the wire
back. With sink clusters of at most 40 or 25 um the reorder left 11,728 and
12,013 um at the tree, and with a leaf charge of 5 um or a gate charge of
40 um 11,731 and 11,484 um, against 11,873 um. A placement region holding
the force FIFO's entries to their release 1.2 extent in the west and
central channels made it worse, 11,455 um before the reorder and 14,783 um
after it. The grade's top changes these units, so the scan wire has to be
judged again on its own placement.

6. Not checked and open
-----------------------

* The slice keeps 7 to 9 tracks over after its global-route stage's repairs
  at every reserve tried. Its final report is clean.
* The partitions with the new reserves were routed in detail but not taken
  to sign-off.
* With estimates from the extraction rules, the top's global route still
  reads 38 ps below the routed figure, which is 5% of the grade's period.
* The flow's extraction reads the top's worst setup 9 ps below sign-off on
  release 1.3 and 15 ps above it on release 1.2, in the capture clock of
  the worst endpoint. Hold agrees within 0.3 ps. This was not traced.
* The top with the constraints read again was judged by sign-off's slack
  group only.
* No change was found that brings the top's scan wire back to 1.2's length,
  and none that meets its limit.

7. In the grade
---------------

The grade's second full pass (``runs/grade_pass_2.rst``, ``4f1ac2c``) used
these fixes, with the partitions' reserve at 5% of M2 to M5 and the top's
at 5% of M4 (``runs/grade_trial_2.rst``). Its figures against the findings
are given below.

========================================  =====================================
Finding                                   Grade, second pass
========================================  =====================================
Partitions' final overflow                front end and top 0; slice 1 track in
                                          the final report, 8 after the repairs,
                                          checked in ``make signoff`` at every
                                          level
Top's setup at placement, tree, global    +23.2, -22.7, -33.1 ps against -16.7
route against sign-off                    ps at sign-off, so the tree and the
                                          global route lie within 2% of the
                                          period and placement within 5.2%
Top's routed hold repair against          +1.4 ps in the repair's reading,
sign-off                                  -0.1 ps at sign-off; setup margin
                                          15 ps
Top's scan wire                           13.705 mm against 9.170 mm
========================================  =====================================
