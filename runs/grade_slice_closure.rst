..
   ============================================================================
   grade_slice_closure.rst : bank slice closure of the 1.3 GHz grade
   ============================================================================

Bank slice closure at 769 ps
============================

1. Builds
---------

The grade's slice was closed on its frozen outline and RTL by three changes
and one guard, each a commit of its own. Every build below was made at its
commit with ``make GRADE=1300 spare-plan-pme_slice place-pme_slice
route-pme_slice NUM_CORES=4``, in one build folder where make reruns each
stage whose inputs changed, and a build repeated on the same inputs gave the
same figures. Sign-off figures come from ``signoff run
signoff/pme_slice_1300.toml -j 4``, with ``--only timing`` where the table
says so. Hold buffers are counted by ``python3 scripts/hold_classes.py
pme_slice --def build/1300/pme_slice/final.def``, overflow by ``make
grt-overflow-check GRADE=1300`` and synthesized cells from the cell count
line of ``build/1300/pme_slice/synth.log``.

The builds are listed below.

=========  ==========================================================
Commit     Change
=========  ==========================================================
9610e52    starting point, the frozen outlines' pass
5c377fa    broadcast share of the top cut from 530 to 250 ps
696643e    density limit over the rows above the force SRAMs
61894e8    hold repaired again after the tree, with HB delay cells
d4e7913    that step stopped when no HB delay cell is found
=========  ==========================================================

The build of d4e7913 gave a DEF equal to that of 61894e8, so the figures of
61894e8 below hold for both.

2. Broadcast budget
-------------------

The slice missed setup at SS by 0.8 ps from ``bc_mass`` into
``particle_mass_q`` (8 ends). Its constraints still gave the top 530 ps of
the broadcast, sized for a crossing from the central channel. The top now
drives these pins from a register bank of each slice's own, placed beside
the pins, and on the top's routed layout the fields arrive 122 to 202 ps
after the top's mean clock arrival at SS. The top's share is now 250 ps,
the 202 ps measured and 48 ps for placement variation, so the slice gets
519 ps. The hold delay of these inputs stays at 0.

Synthesis reads the same constraints, and its count moved from 27,425 to
27,435 cells (area 12,301.0 to 12,298.2 um2). Sign-off setup at SS went
from -0.8 to +18.5 ps (``--only timing``, 5c377fa). The worst setup ends
of that run and of 61894e8 start at ``fw_data`` and ``fw_bank``, whose
paths into ``write_data_q`` also carry hold buffers, and none starts at a
broadcast pin.

3. Global-route overflow
------------------------

The final congestion report of 9610e52 held 4 tracks of horizontal
overflow, on M2 and M4, in one column of global-route cells at x 62.1 to
62.7 um and y 96 to 106 um. That column lies over the middle of bank 1's
force SRAM, in the 20 um of rows between the macro's top and the core's
top edge. The overflowing cells of the congestion report
(``build/1300/pme_slice/flow/reports/asap7/pme_slice/base/congestion.rpt``)
are given below.

==================  ==================  ========  =====
x (um)              y (um)              Capacity  Usage
==================  ==================  ========  =====
62.13 to 62.70      96.33 to 96.90      14        15
62.13 to 62.70      98.61 to 99.18      11        12
62.13 to 62.70      102.03 to 102.60    12        13
62.13 to 62.70      105.45 to 106.02    11        12
==================  ==================  ========  =====

The SRAMs block M1 to M4 and M5 runs north-south, so a wire between the
west banks and the rest of the slice crosses a force SRAM only in these
rows or in the corridor under the macros. The nets in the overflowing
cells were of both kinds: bank 1's former and partial-sum registers, whose
pins sit in these rows, and through wires such as the force-write data of
banks 0 and 1 and bank 0's force address. Cell area summed from the routed
DEF filled the rows above bank 1's force SRAM to 61% and those above bank
0's density SRAM to 64%, as densely as the open rows. The tightest area of
the same log was the top corner of bank 2's force SRAM on its pin side.

The rows above each force SRAM, widened by 3 um on each side, are now held
to 60% in global placement by a partial blockage
(``flow/1300/pme_slice/force_rows_limit.tcl``). The legalizer would empty
a partial blockage entirely, as a trial on the placed database showed, so
the blockage is removed again before resizing
(``force_rows_release.tcl``). The rows above bank 1's force SRAM then
held 39% of cells after routing, and the column at x 62 um no longer
overflowed. Two tracks stayed in the final report of 696643e, both in
global-route cells that straddle an SRAM edge on its pin side: the top
corner of bank 2's force SRAM (x 128.3 um, y 93.5 um) and the bottom
corner of bank 1's density SRAM (x 95.2 um, y 9.1 um). The final report
of 61894e8 reads 0, and so does the count after the repairs.

4. Hold buffers
---------------

Release 1.3 was rebuilt at 9610e52 with ``make spare-plan-pme_slice
place-pme_slice route-pme_slice NUM_CORES=4`` and gave its released counts
(1,280 hold buffers). The chains were then grouped by endpoint in both
builds. Two causes account for the growth.

* The grade's tree is longer. The register mean arrives 358 ps after the
  clock at SS in 9610e52 against 291 ps in release 1.3. Each port input
  loses about a tenth of that to the derates at hold, since its reference
  register gets no credit for the clock path it shares with the capturing
  register.
* The grade's bank selects between the array word and the pending sum in
  the capture cycle (specification, section 19.6), which adds a short path
  from ``pending_q`` into ``read_q``. These took 79 to about 200 buffers in
  the grade's builds and none in release 1.3.

Both grew a count that the repair inflates in every build. Every hold
buffer is a BUFx2 or BUFx4, because the level's list of cells not to use
bars every xp cell, the HB delay cells among them. At FF each gives 10 to
16 ps, so an input short by 30 ps takes a chain of three, and the chains
overshoot. At 9610e52 the density SRAMs' write data kept a median hold
slack of 33 ps at FF after routing, against the 8 ps margin. In a scratch
session on the finished tree of 696643e, with its hold buffers removed,
global-route estimates and the HB cells allowed, a hold repair at the same
margin needed 633 buffers where the flow had inserted 1,155 at that stage.

The SRAM clocks were also read. At 9610e52 the density SRAMs led their
level's register mean by only -0.5 to 10.2 ps at SS, and their write data
took 659 buffers. At 5c377fa the same settings gave leads of 29.8 to 51.2
ps, and 96 SRAM-input buffers, but bank 0's force SRAM then lay outside the
clock tree check's window (51.2 ps at SS and 28.5 ps at FF). Two grade-only
ways of moving the SRAM gates toward a set lead were tried and dropped.
Levels of the branch are some 28 ps apart at SS, too coarse for the window,
and a choice among nearby trunk nets moved two of eight gates, with no gain
in SRAM-input buffers. At 61894e8 the SRAMs lead by 5.7 to 21.1 ps at SS and
1.3 to 12.9 ps at FF. A build without the accumulate loop's 60 ps setup
reserve, which section 19.6 of the specification does not carry into the
grade, changed the total by 2 and was not kept either.

The margins were kept: 8 ps in the post-tree and global-route repairs
(``HOLD_SLACK_MARGIN``) and 4 ps in the repair after detailed routing. The
grade's post-tree step (``flow/1300/pme_slice/clock_finish.tcl``) runs the
slice's own step, removes the hold buffers of its repair, and repairs hold
again at the same margin with HB1xp67 to HB4xp67 allowed for that repair
alone. The repairs after global and detailed routing still use BUFx2 and
BUFx4.

The counts per class are given below for the build of each commit and for
release 1.3's rebuild.

==============================  ========  ========  ========  ========  ===========
Class                           9610e52   5c377fa   696643e   61894e8   Release 1.3
==============================  ========  ========  ========  ========  ===========
SRAM input                      721       96        454       344       499
Register data input             823       725       933       652       622
Scan input (SI)                 43        35        32        34        27
Other                           111       273       204       44        132
Total                           1,698     1,129     1,623     1,074     1,280
==============================  ========  ========  ========  ========  ===========

At 61894e8 the post-tree repair inserted 631 buffers, and the repair after
global routing added 443 more. The die's count at four slices falls by
2,496 (from 6,792 to 4,296).

5. Results
----------

The table below compares the builds. Setup is at SS and hold at FF and SS,
all from sign-off with extracted parasitics.

===============================  =========  =========  =========  =========
Figure                           9610e52    5c377fa    696643e    61894e8
===============================  =========  =========  =========  =========
Sign-off run                     timing     timing     full       full
Setup, func SS                   -0.8 ps    +18.5 ps   +9.8 ps    +11.1 ps
Hold, func FF                    +5.0 ps    +5.7 ps    +6.8 ps    +7.0 ps
Hold, func SS                    +31.2 ps   +30.5 ps   +25.1 ps   +25.4 ps
Overflow, final report           4          1          2          0
Overflow after the repairs       0          3          1          0
Hold buffers                     1,698      1,129      1,623      1,074
Cells, synthesis                 27,425     27,435     27,435     27,435
Cells, routed                    32,016     31,344     31,999     31,480
===============================  =========  =========  =========  =========

The full sign-off of 61894e8 passed every check but the two of section
6. Its further figures are given below, with those of 696643e.

====================  ============  ============
Figure                696643e       61894e8
====================  ============  ============
Setup, func TT        +80.1 ps      +78.5 ps
Setup, func FF        +113.6 ps     +113.1 ps
Hold, func TT         +13.6 ps      +13.9 ps
Power                 24.78 mW      24.72 mW
Static IR drop        0.26%         0.27%
Utilization           52.9%         52.7%
Cell area             4,864.4 um2   4,807.7 um2
DRC violations        0             0
====================  ============  ============

6. Open items
-------------

Sign-off fails the broadcast budget at ``sdc``, because the slice's
configuration still holds ``bc_*`` to an input delay of at least 0.53 ns.
It must become 0.25 ns there, with the specification's budget table, and
the top's constraints must give the slice's side 519 ps. The pending row
on the slice's slack of the frozen outlines fails the slack check,
because nothing fails under it any more, and must be removed. Neither file
belongs to the slice's layout, so both changes are left to their owners.

The overflow's fix holds on one cause and was judged on four builds. The
remaining spots of 696643e lie at the SRAM pin corners, where a
global-route cell straddles the macro's edge, and no change was made for
them. That 61894e8 reads 0 there comes with the changed repair, not with a
change at those corners, so a later build can show them again.

The SRAM leads, row utilizations and hold slack medians above were read
in scratch timing sessions on the routed database with the flow's
extracted parasitics, whose scripts are not in the repository. The flat
timing and the clock tree check of the top were not run on 61894e8, so
whether its SRAM leads and port registers stay within their windows at the
top is unchecked. The repair after global routing still pads with BUFx2
and BUFx4, and its 443 buffers are where the slice can lose more.

The worst setup of the slice is now on the force-write inputs (+11.1 ps
at SS), whose top share of 520 ps was not revisited. The grade still
inherits release 1.3's 60 ps setup reserve on the accumulate loop.
