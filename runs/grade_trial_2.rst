..
   ============================================================================
   grade_trial_2.rst : routing and sign-off sequence of the 1.3 GHz grade
   ============================================================================

1.3 GHz grade, trial 2
======================

1. Result
---------

The grade's slice and front end were taken through clock tree and global
route at 769 ps from the RTL of ``79a25f1``, which holds release 1.3's
modules and the grade's particle unit of the front end. With the platform's
reserve of a quarter of every layer, both partitions ended their global
routes with overflow. With 5% of M2 to M5 kept back from the global router
(``route_layers.tcl`` of each partition under ``flow/1300/``), both end with
none, and the front end's skew at global route stays near its figure at the
tree. The slice was built at 4 threads and the front end at 3, as in the
sign-off sequence. Placement and the tree are the same databases in every
run. The top, laid out over them, ends with no overflow once it keeps 5% of
M4, and the grade's whole sign-off sequence then ran to its end, failing
where the grade is still incomplete. On the grade's own RTL, which was
merged meanwhile, the front end and the top still end with no overflow. The
slice needed a taller corridor under its SRAM row, and 8 tracks still stay
over after its repairs.

Both partitions were then routed in detail with the new reserve and ended
with no routing violation. The figures are given below, setup at SS with 5%
derate, hold at FF. Placement is timed with ideal clocks, the tree on
placement parasitics, the global route on its own and the routed level on
extracted parasitics, each after the repairs of its stage.

=============  ==================  =======  =======  ======  =========  ======  ==================
Level          Stage               WNS ps   TNS ps   Hold    Insertion  Skew    Overflow, report /
                                                     ps      ps         ps      after repairs
=============  ==================  =======  =======  ======  =========  ======  ==================
``pme_slice``  placement           +30.6    0.0
``pme_slice``  tree                +2.3     0.0      +7.8    341.8      38.2
``pme_slice``  global route, 25%   +0.5     0.0      +7.3    368.0      54.4    66 / 69
``pme_slice``  global route, 5%    +0.1     0.0      +7.5    371.2      56.8    0 / 0
``pme_slice``  routed, 5%          +1.0     0.0      +3.9    359.0      49.0    0 violations
``pme_front``  placement           +36.1    0.0
``pme_front``  tree                -2.7     -2.7     +8.7    195.6      35.6
``pme_front``  global route, 25%   -40.7    -73.8    +8.8    252.7      79.4    874 / 587
``pme_front``  global route, 5%    -7.0     -7.0     +8.6    219.6      45.7    0 / 0
``pme_front``  routed, 5%          +10.0    0.0      +11.6   215.1      51.2    0 violations
=============  ==================  =======  =======  ======  =========  ======  ==================

The slice has 31,023 cells at placement and 33,769 routed, the front end
8,022 and 8,862.

Most of the placed slack is lost at the tree, where the clocks are
propagated and the slice's insertion is 342 ps. The accumulate loop of the
slice keeps 80.9 ps at global route (72.3 ps with the quarter kept) and
99.8 ps routed, against the 60 ps it must keep at sign-off. The slice's
routed hold at FF (+3.9 ps) is below the 8 ps margin that the repair aims
for, and the repair after routing reported one end short of it. The slice's
worst path at global route runs from a bank's ``weight_select_q`` into its
``partial_high_q``. At global route the front end's only failing end is
``particle_ready``, which leaves ``u_particle.ready_q`` on a clock branch
54 ps later than the register that the output budget refers to. Every other
end of the front end keeps at least 36 ps.

2. Cause
--------

The overflowed edges were read from the congestion files of the final report
and of the last repair, and each edge's nets were traced to their cells in a
DEF written from the global-route database.

In the slice, 42 of the 69 tracks lay in the 6.48 um corridor under the SRAM
row, between x = 60 and 75 um, below bank 1's force macro and at the mouth
of its pin channel. Two kinds of net crowd it: the force-write data, whose
nets each reach all four force macros from drivers near (132, 110) um, and
bank 0's density read data, whose read registers and logic were placed under
bank 1's force macro and in bank 1's channel. Another 25 tracks lay just
above the top corners of the force macros of banks 1 and 2 (y = 91 to
100 um), where the gcells straddle the macro edge and M2 to M4 lose their
tracks over the macro, and 2 in the corridor at bank 3's channel. Every edge
exceeded the adjusted capacity by one or two tracks, and all of them had
free tracks.

In the front end, the overflow lay on M3 and M5 beside the base of the SRAM
stack, at x = 15 to 27 um and y = 80 to 100 um. Above that point the three
row buffers take the west 17 um of the column, and every net between the
logic below and the row buffers, or the 215 east pins beside them, runs
north through the 8.5 um of rows east of them. The clock tree's routes
detoured around that spot, and the skew at SS rose from 35.6 ps at the tree
to 79.4 ps. Release 1.3's front end overflowed in the same place (485 tracks
in its final report).

The final congestion reports with the quarter kept read as follows on the
layers that overflowed (resource, demand, usage and overflow).

.. code-block:: text

    pme_slice  M2    430323   84980   19.75%   1 /  0 / 17
    pme_slice  M4    445739  150589   33.78%   1 /  0 / 47
    pme_front  M3    157691   70277   44.57%   0 /  3 / 572
    pme_front  M5    137849   60736   44.06%   0 /  2 / 290

3. Fix
------

Both partitions now keep 5% of M2 to M5 back from the global router, in
place of the quarter. The review of release 1.3 had kept 10% on M2 and M4 in
the slice and 5% on M3 and M5 in the front end, judged on release 1.3's
netlists. On the grade's netlists these left 6 tracks and 1 track (rows 3
and 7 below). The trials below were each routed from the same tree database.
The last row is the committed setting.

=========================  ==================  ==================
Reserve                    Slice, report /     Front end, report /
                           after repairs       after repairs
=========================  ==================  ==================
25% on M2 to M5            66 / 69             874 / 587
M2 and M4 15%              15 / 23             not run
M2 and M4 10%              7 / 6               not run
M2 to M4 10%               1 / 7               not run
M2 to M4 5%                0 / 0               not run
M3 and M5 10%              not run             41 / 12
M3 and M5 5%               not run             3 / 1
M2 to M5 5%                0 / 0               0 / 0
=========================  ==================  ==================

The last tracks stayed at the same spots in every trial, and only the cut to
5% on every layer that carried them cleared both partitions. The floorplan
was not changed. Release 1.3's settings are untouched, so its partitions
keep the platform's reserve.

The top was then laid out over the routed partitions' views, from release
1.3's top RTL. With release 1.3's reserve (M2 5%, M3 to M5 15%, M6 and M7
none) it left 1 track over on M4 at (140.5, 129.1) um, on the M5 strap
column at x = 140.7 um in the central channel. This is the case recorded for
release 1.3's top, where the grid's stacks take M4 tracks at every strap
column and the last track moves from column to column. The grade's top now
reads the release's settings and keeps 5% on M4
(``flow/1300/pme_top/route_layers.tcl``). Each trial below was routed from
the same tree database.

======================  =====================================================
M4 reserve at the top   Overflow, report / after repairs
======================  =====================================================
15% (release 1.3)       1 / 1, strap column at x = 140.7 um
20%                     1 / 1, same column
10% on M3 to M5         3 / 3, same column
10%                     2 / 2, strap column at x = 243.3 um
5%                      0 / 0
======================  =====================================================

The top then routed in detail with no violation. Its setup at SS reads
+28.2 ps at placement, -134.5 ps at the tree and -175.0 ps at global route,
and its hold at FF -0.5 ps at the tree and -28.3 ps at global route. The
worst ends are the broadcast into slices 1 and 3 and the register port's
read data, whose grade RTL is not yet in this tree.

4. Overflow check
-----------------

``make grt-overflow-check`` reads the global-route log of the slice, the
front end and the top, and fails on any overflow or on a missing log or
final report. The repairs after the final congestion report reroute their
nets incrementally, and each such route that leaves overflow reports it in a
line of its own. The check therefore also reads those lines, and the grade's
slice with the quarter kept showed 66 tracks in its final report and 69
after the repairs. ``top-overflow-check`` reads the top's log the same way,
and release 1.3's sign-off still runs it alone. ``grt-NAME`` now prints its
level's figure without failing on it, and reports the tree as well.

The check was seen to fail on three bad inputs and to pass on a good one, as
follows.

.. code-block:: text

    $ make grt-overflow-check GRADE=1300 GRT_LOG_pme_slice=<release 1.3>/pme_slice/.../5_1_grt.log \
        GRT_LOG_pme_top=<release 1.3>/pme_top/.../5_1_grt.log
    FAIL pme_slice overflow 52 tracks in the final report, 53 after the repairs
    FAIL pme_front no global-route log .../build/1300/pme_front/flow/logs/asap7/pme_front/base/5_1_grt.log
    PASS pme_top   overflow 0 tracks in the final report, 0 after the repairs

    release 1.3's top log with one line added after its last incremental route
    FAIL pme_top   overflow 0 tracks in the final report, 4 after the repairs

5. Sign-off sequence
--------------------

``make signoff GRADE=1300`` runs the grade's whole sequence, as release
1.3's does but without an ECO: the spare plan of every level, the layout of
the slice (4 threads) and the front end (3 threads), their views, the top's
layout (4 threads), sign-off of ``pme_slice_1300``, ``pme_front_1300`` and
``pme_top_1300``, and then flat extraction, the targets and clock tree
checks, the floorplan, SRAM clock, spare and scan wire checks, the overflow
check of every level, scan shift, the grade's four-state and reset starts
and its bench runs. Every step runs, and the target fails at the end if any
failed. The SRAM clock, spare, scan wire and scan shift checks and the
targets check read the grade's build, and the spares are held to the grade's
tables with none used. The scan wire limits are those of release 1.3.
``make signoff`` without ``GRADE`` runs exactly what it ran before.

On the RTL of ``79a25f1`` the sequence was run twice, before and after the
top's reserve was changed, and it failed at the end both times, as it must
while the grade is incomplete. The second run gave the results below.

================================  ============================================
Step                              Result
================================  ============================================
Spare plan, every level           pass
Layout of every level             done, no routing violation
Sign-off of every configuration   error, no configuration in this tree
Flat timing, func                 fail, setup -123.3 ps at SS (broadcast into
                                  slices 1 and 3), hold -16.6 ps at FF
Flat timing, shift                fail, hold -16.6 ps at FF
Clock tree check                  5 failed: the front end's register spread
                                  (51.1 and 53.9 ps against 50), its row
                                  buffers' SRAM clocks at both corners, and
                                  the top's register mean 12.0 ps from the
                                  die's at SS (limit 10)
Targets check                     3 failed: 154,006 cells against 145,000,
                                  9,087 hold buffers against 7,000, and no
                                  sign-off report for the IR drop
Floorplan check                   pass
SRAM clock check                  pass
Spare check                       pass, 432, 126 and 354 spare cells unused
Scan wire                         fail at the top, 13.416 mm against 9.170
                                  (release 1.3's top reads 12.752 mm)
Overflow of every level           pass
Scan shift                        pass, 22 chains of 22,094 flops
Four-state, reset starts, bench   fail, no such target in this tree
================================  ============================================

The first run, with the top still at 1 track, failed the overflow check of
the top alone among the levels, and read the flat func timing at -96.6 ps
setup and -9.4 ps hold. Release 1.3 had 142,944 cells and 6,476 hold
buffers. The grade's slice has 2,659 more cells than release 1.3's, 637 of
them hold buffers, and it counts four times. The front end adds 567 cells,
299 of them hold buffers, and the top has 141 fewer.

6. The grade's RTL
------------------

The sequence was run again after the grade's RTL of every level had been
merged (``ee6647d``), with the reserves above and before the corridor change
below. The sign-off command was replaced by ``echo``
(``SIGNOFF="echo not run: signoff"``), since its three runs need more
threads than this run had. The results are given below.

================================  ============================================
Step                              Result
================================  ============================================
Spare plan, every level           pass
Layout of every level             done, no routing violation
Sign-off of every configuration   not run
Flat timing, func                 fail, setup -100.6 ps at SS (broadcast into
                                  slices 1 and 3), hold -28.8 ps at FF
Flat timing, shift                fail, hold -28.8 ps at FF
Clock tree check                  pass
Targets check                     3 failed: 146,413 cells against 145,000,
                                  7,583 hold buffers against 7,000, and no
                                  sign-off report for the IR drop
Floorplan check                   1 failed: the placed top's chain from
                                  ``scan_in[21]`` reaches 1,764 flops but not
                                  ``scan_out[21]``
SRAM clock check                  pass
Spare check                       pass
Scan wire                         fail at the top, 12.427 mm against 9.170
Overflow of every level           fail in the slice, 42 tracks in the final
                                  report and 12 after the repairs
Scan shift                        pass, 22 chains of 24,713 flops at the top
Four-state start                  pass
Reset starts                      fail from seed 3, pass from seeds 1 and 2
                                  and from all ones
Bench runs                        pass, and the counters and saturation runs
                                  fail on release 1.3's RTL as they must
================================  ============================================

The bench gave these figures.

.. code-block:: text

    FIGURE deposit_cycles_per_particle 4.000
    FIGURE gather_cycles_per_particle 6.000
    FIGURE weighting_lanes 2
    FIGURE gather_latency_cycles 23
    FIGURE density_cycles_per_beat 1.000
    FIGURE potential_cycles_per_beat 2.000

The scan shift passes through all 22 chains of the routed top while the
floorplan check finds one chain open in the placed top, so the top's scan
stitch at placement should be looked at.

The slice's overflow lay again in the corridor under banks 0 and 1 (40 of
the 42 tracks) and above bank 2's force SRAM. The grade's slice now stands
its SRAM row 8.64 um (32 rows) above the core edge in place of 6.48 um,
which clears the corridor (``flow/1300/pme_slice/config.mk``). A placement
density of 0.58 in place of 0.62 on top of that gave 52 and 25 tracks and
was not kept. The slice's figures on the grade's RTL are given below.

=================  =========  ========  =========  =====  ======  ==============
Corridor           Placed     Routed    Routed     Hold   Cells   Overflow,
                   WNS ps     WNS ps    TNS ps     ps             report / after
=================  =========  ========  =========  =====  ======  ==============
6.48 um (24 rows)  +26.6      -3.2      -83.7      +10.1  31,813  42 / 12
8.64 um (32 rows)  +20.3      +13.1     0.0        +5.1   31,703  1 / 8
=================  =========  ========  =========  =====  ======  ==============

Both routed in detail with no violation, and with 32 rows the spare plan,
floorplan, SRAM clock and scan wire checks of the slice pass. The last
8 tracks lie at x = 114.0 and 122.5 um, y = 94 to 103 um, above bank 2's
force SRAM, and ``grt-overflow-check`` still fails on them. The front end
reads +42.7 ps placed and +27.7 ps routed, and the top +31.8 ps placed,
-91.5 ps at the tree and -179.0 ps at global route. The flat timing above
was read with the slice of 24 rows.

7. Not checked
--------------

Sign-off did not run, neither on release 1.3's modules nor on the grade's
RTL. The figures above are the flow's and the project's own readings. The
reserves and the corridor were judged on these placements alone. The lower
reserves leave the detailed router less room for pin access, which every
route here managed without a violation. The corridor under the slice's SRAMs
carries bank 0's read logic into bank 1's channel, which a placement region
per bank might avoid, and was not tried. The slice's last 8 tracks are open.
