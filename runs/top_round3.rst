..
   ============================================================================
   top_round3.rst : third layout round of the top
   ============================================================================

Top, third round
================

1. Result
---------

The top was synthesized again from the RTL of cf764e7, in which each entry
gate of the output FIFO is enabled by the push and the write pointer alone,
and taken through the layout flow to a merged GDS against the partitions'
views of this round (the slice's written at 09:02 and the front end's at
09:23, read from ``build/``). The clock now reaches the four slice pins in
198 ps at the slow corner, the top's registers are clocked level with the
slices' registers at both corners, global routing ends with no overflow and
the router leaves no violation. Flat timing meets setup and hold in both modes
at both corners, the clock tree check passes every item, and the timing
groups of sign-off pass on the top alone.

The table below compares the final build of the second round (run
top-route-2 and its flat run top-flat-2) with this one (top-route-3,
top-flat-3, top-signoff-4). Figures marked "alone" time the top by itself
against the partition views with extracted parasitics. The flat figures
link all three levels.

==========================================  ===================  ===================
Figure                                      Second round         Third round
==========================================  ===================  ===================
Sign-off timing groups, setup / hold        +3.3 / +5.7 ps       +11.9 / +9.9 ps
Global route, overflow                      460 tracks           0 tracks
Global route, setup WNS / TNS (SS)          -54.6 / -1,080 ps    -105.9 / -6,200 ps
Alone, setup WNS (SS) / hold WNS (FF)       +16.3 / -0.5 ps      +16.2 / +11.2 ps
Flat func, setup WNS (SS) / hold WNS (FF)   -13.1 / -7.4 ps      +16.3 / +6.2 ps
Flat shift, setup WNS (SS) / hold WNS (FF)  +301.6 / -7.4 ps     +317.9 / +6.2 ps
Insertion, both levels (SS / FF)            682.6 / 450.9 ps     481.2 / 341.5 ps
Skew, both levels (SS / FF)                 163.5 / 92.1 ps      76.6 / 82.0 ps
Clock port to slice pins (SS / FF)          229.8 / 166.8 ps     198.3 / 149.8 ps
Mean of the top's registers, alone (SS)     592.3 ps             405.2 ps
Mean of every sink, flat (SS)               560.2 ps             408.3 ps
Top against flat mean (SS / FF)             +32.0 / +14.5 ps     -3.1 / +1.9 ps
FIFO head clock, ``out_data[59]`` (SS)      548.4 : 644.4 ps     362.7 : 437.5 ps
Hold buffers                                4,047                4,066
Clock cells (trunk, tree, delays)           358                  236
Standard cells (taps and fill aside)        15,344, 2,293 um2    15,290, 2,297 um2
==========================================  ===================  ===================

The clock of the FIFO head is given as early : late arrival, which is the
same in the top alone and in flat timing to within 0.2 ps in both rounds.
The worst flat hold path of this round lies inside the slices, on a scan
input of ``g_bank[1].u_bank.upper_q[56]``. Over the paths that start or
end in the top, flat timing reads +16.3 ps of setup at the slow corner and
+10.5 ps of hold at the fast one, against +11.9 and +9.9 ps in sign-off, so
the top's own sign-off is not the kinder one.

2. The top's clock against flat timing
--------------------------------------

The top alone and flat timing clock every register of the top alike. In
the second round the FIFO head's clock pin read 548.44 : 644.37 ps alone
and 548.34 : 644.18 ps flat, and the slice clock pins 185.3 : 229.8 ps
alone and 185.4 : 230.0 ps flat. The front end's view gives its clock pin
3.1 to 3.7 fF, which holds its own wire to the first buffer, so that the
net that drives the pin carries 14.45 to 15.06 fF in both analyses.
The views were written from an SDC without driving cells and in one
session for each corner. None of these moved the arrival.

What differs is the mean that the port budgets count from. Alone, the
macros are left out of that mean, so it counts the top's 3,180 registers
(592.3 ps, mid-point of early and late, at the slow corner). Flat, it
counts all 22,132 flop and SRAM clock pins of the die, 17,536 of them in the
slices, which the tree of the second round clocked 32 ps before the top's
registers (560.2 ps). The 512 ps of the second round's report is the early
arrival at the flat reference pin, a slice register near that mean. Every
port path of the top therefore started or ended 32 ps apart in the two
analyses at the slow corner, and 14.5 ps apart at the fast one.

.. code-block:: text

    FAIL slow  mean of the top's registers 592.2 ps, of the die 560.2 ps, +32.0 ps apart, limit 10
    FAIL fast  mean of the top's registers 393.2 ps, of the die 378.8 ps, +14.5 ps apart, limit 10

The two agree once the top's registers, and the front end's, are clocked
level with the slices' registers. A Liberty view holds only the earliest
and latest clock tree paths of a partition (204 and 241 ps in the new slice
view), not the mean. ``flow/views.tcl`` and ``flow/pme_top/abstract.tcl``
therefore write the mean clock arrival of the level's registers beside each
view, as ``LEVEL_CORNER_clock.txt``, taken at a clock slew of 40 ps at the
pin. For the views of the second round the file's slow means (348.0 ps for
the slice, 161.5 ps for the front end), added to the pin arrivals, gave a
mean over the partitions' registers of 554.97 ps against 554.8 ps in flat
timing. The slice's views of this round carry 232.2 ps at the slow corner
and 161.6 ps at the fast one, and the front end's 161.0 and 105.5 ps.

``scripts/clock_tree_check.py`` now also compares the mean of the top's
registers with the mean of every sink of the die, as the budgets count
them, within 10 ps. ``scripts/flat_timing.tcl`` writes the early arrival
beside the late one for it. The check fails on the flat run of the second
round with the lines above, and on a table without the early column.

3. Clock trunk and branches
---------------------------

``flow/pme_top/clock_trunk.tcl`` builds the trunk from the port in the
south-west corner along the south edge channel, north through the west
channel to the junction with the central channel, and east to the centre
where the four slice clock pins meet, 391.9 um in all. It is a chain of
eight SLVT inverters about 60 um apart, the first an INVx8 and the rest
INVx13, with an even number on each leg so that the junction and the
centre keep the clock's polarity. Its nets carry a rule of twice the width
and twice the spacing on M6 and M7, and ``flow/pme_top/route_layers.tcl``
holds them to those layers at global routing, since the layers asked for at
the tree step are not kept in the database. The cells were chosen on the
placed design by the global route's estimate.

====================================  ===========================
Trunk, 60 um pitch                    Port to slice pins (SS)
====================================  ===========================
BUFx24 (SLVT)                         292 ps
CKINVDCx20 (SLVT), INVx8 first        201 ps
INVx13 (SLVT)                         191 ps
INVx13 (SLVT), INVx8 first            188 ps
====================================  ===========================

The four slice pins hang on the last stage and are reached within 0.1 ps of
each other. The front end's pin has a BUFx12f of its own at the junction,
and the top's registers a BUFx12f at the centre, below which the tree
builder works with the slices' three largest buffers. The top's 34 clock
gates are sized from LVT ICGx1 to the slices' ICGx5 (SLVT) before the tree.

After the tree, ``flow/pme_top/cts_repair.tcl`` evens the top's registers
out and then brings both branches level with the slices' registers. A
group of registers behind one gate, or on one leaf, that lies more than
15 ps after the mean is hung on a net nearer the root, and one that lies
more than 15 ps before the latest tenth gets delay buffers ahead of its
gate or leaf driver. Each branch then grows by SLVT BUFx2 delay buffers
until its offset from the slices' registers, averaged over the two
corners, is no longer negative, and the last buffer is sized for the
smallest offset. The slices' register mean is their pin arrival plus the
mean from the view's clock file. The two entry gate delay buffers of the
second round are gone with the RTL change.

The point where the top's tree is tapped decides how its registers follow
the slices' from the slow to the fast corner. The delay cells that make up
the difference lose more of their delay at the fast corner than the trunk
and the slices' tree do. The table below gives the top's register mean
less the slices' in four builds on the new slice views, each in flat
timing. The clock gates and the tree's buffers were changed after the first
of them.

=====================================  ============  ============  =============
Tap of the top's tree                  SS            FF            Delay cells
=====================================  ============  ============  =============
Junction                               -22.0 ps      -47.2 ps      3
Second stage east of the junction      +8.4 ps       -21.1 ps      3
Third stage east, through an inverter  +4.2 ps       -7.2 ps       2
Centre (final)                         -2.2 ps       +1.2 ps       0
=====================================  ============  ============  =============

The build tapped at the junction was aligned while the trunk was still
priced on its wide rule. Under that rule the estimate at the tree step read
the trunk 30 ps faster than it routes, since one of its nets took M4 beside
the buses of the central channel in that build. The rule is now taken off
while the branches are measured, which reads the trunk within 3 ps of its
routed delay, and given back afterwards. The tree step reports the final
alignment as follows.

.. code-block:: text

    Branch clock_top: 0 delay buffers, +4.7 ps from the slices' registers
    Branch clock_front: 10 delay buffers, -2.9 ps from the slices' registers
    Registers at the slow corner: top 423.3 ps, front end 434.3 ps, slices 419.1 ps
    Registers at the fast corner: top 308.5 ps, front end 282.2 ps, slices 303.3 ps

Routed, the top's registers lie within 3.1 ps of the die's mean at both
corners, and its 265 port registers within 20.0 ps of the top's own mean.
The front end's branch of ten delay buffers and its own tree lose more
delay at the fast corner than the slices' do, so the front end's registers
lie 21 ps after the slices' at the slow corner and 20 ps before them at the
fast one. The skew across the levels is set by the front end's own spread
(76.6 ps at the slow corner, from an SRAM clock pin to ``ready_q``).

.. code-block:: text

    PASS slow  insertion 481.2 ps at u_front/u_gradient.ready_q$_SDFF_PP0_/CLK, limit 600
    PASS slow  skew 76.6 ps, from u_front/u_gradient.g_buffer[2].u_row_buffer.u_macro/clk to u_front/u_gradient.ready_q$_SDFF_PP0_/CLK, limit 100
    PASS slow  265 port registers of the top, worst -20.0 ps from the mean 442.8 (u_control.ctl_shift[3]$_DFFE_PP_/CLK), window 30
    PASS slow  mean of the top's registers 405.2 ps, of the die 408.3 ps, -3.1 ps apart, limit 10
    PASS fast  skew 82.0 ps, from u_front/u_gradient.g_buffer[2].u_row_buffer.u_macro/clk to u_force_fifo.g_entry[7].entry[76]$_DFF_P_/CLK, limit 100
    PASS fast  mean of the top's registers 294.0 ps, of the die 292.1 ps, +1.9 ps apart, limit 10

4. Global route overflow
------------------------

The congestion report of the second round put the overflow at the junction
of the west and central channels, where the FIFO head region meets the
central channel (182 of the 460 tracks within 55 um east of the west
channel, and 150 more on the slice edges beside it), and at the corners
where the west channel meets the north and south edge channels. With the
new netlist and tree, 103 of 273 tracks lay along the central channel
between 100 and 300 um, on the channel and the slice edges that border it,
and 99 in the west channel and its north end. Two thirds of it was on M6
and M7, which carried 10% and 6% of their tracks over the whole die. The
platform keeps a quarter of every layer's tracks back from the global
router as room for pin access, but at this level M6 and M7 reach no pin,
and the grid's stacks on them are counted as blockages already.

The corners of the edge channels held the logic of the density FIFO and
the register port, which keeps no unit name after synthesis and so stayed
outside the units' regions. 384 such cells of the register port sat in the
south edge channel east of the west channel, and some 900 pins of the
density FIFO's logic in the north one. ``flow/pme_top/regions.tcl`` now
adds the logic in front of each unit's registers to its region, which
brought the density region to 1,084 cells and the register region to 734.

The table below gives the overflow at global routing against the reserve
kept on M6 and M7. The first row is from a build before the region change,
the others from a build with the final clock tree.
``flow/pme_top/route_layers.tcl`` sets the reserve to zero before global
routing, and the other layers keep their quarter.

================================  ===================================
Reserve on M6 and M7              Overflow of the adjusted capacity
================================  ===================================
25% (platform)                    273 tracks
15%                               355 tracks
12%                               101 tracks
5 to 10%                          1 track on M4 beside the centre
0 (final)                         0
================================  ===================================

.. code-block:: text

    M4              508010        117778           23.18%             0 /  0 /  0
    M6             3421613        228157            6.67%             0 /  0 /  0
    M7             3465012        122818            3.54%             0 /  0 /  0

Detailed routing and the repair after it then took 28 s and ended with no
violation. The trunk nets run on M6 and M7 over their whole length. The
global route's estimate reads the top's tree 36 ps later than it routes,
which puts setup at -105.9 ps there against +16.2 ps once routed.

5. Repair
---------

The slew repair at the tree step now runs with ``scan_en`` free and half
of each limit in hand. The estimates give no wire to a net that the mode
holds constant, and one branch of ``scan_en`` ran 155 um from a BUFx3 to a
clock gate's SE pin, read at 239 ps there and at 357 ps once routed, against
320 ps. With 35% in hand a 109 um net of the central channel still broke
the limit by 5% after routing. The repair added 466 buffers in 456 nets,
and no pin is over a limit after routing. The repair after detailed routing
aims at 12 ps of setup, since its own reading of setup came out up to 10 ps
above that of the final extraction in one build.

6. Sign-off
-----------

The timing groups of sign-off were run on the final build (``--only
timing``) and pass. The worst setup path runs from the broadcast register
``bc_mass[1]`` into ``u_slice3``, and the worst hold path from
``reg_addr[1]`` into ``reg_rdata[11]``, which flat timing reads at 10.5 ps.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 96 s
    PASS  clocks       10 of 10 items passed, 262 s
    PASS  sdc          20 of 20 items passed, 262 s
    figures: period_ns=0.833 setup_slack_ns=0.011908 hold_slack_ns=0.009893 timed_endpoints=16160

7. Not checked
--------------

No whole sign-off run was made on this build, so DRC, LVS, the drop on the
supplies and the levels check are not judged here. The top's power grid in
the working tree differs from that of the second round and was taken as it
stood. A partition's views hold the mean clock arrival only where they are
written with the current ``flow/views.tcl``, and without that file the
top's tree step stops with FLW-971. The front end's registers stay about
20 ps from the slices' at each corner, on opposite sides. Each setting was
judged on one placement, and no other seed was run.

8. Fourth build with the front end's grid
-----------------------------------------

The top was built again from its floorplan with the front end's grid of
``runs/front_grid.rst`` (stacks of one column and eight rows on its 0.408 um
straps) and the front end's new views. Flat timing, the clock tree check and
the targets check passed on it, and the global route ended with 1 track of
overflow on one M4 gcell edge at the south edge of ``u_slice2`` (x 177.8 to
180.1 um, y 133.4 to 135.7 um), where the top reaches the slice's pins:

.. code-block:: text

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (177.8, 133.4) (180.1, 135.7) um: 115% of what detailed routing can fill

Its whole sign-off ended in SIGNOFF FAIL. The drop passed (1.21% on VDD,
1.35% on VSS), and DRC and LVS failed:

.. code-block:: text

    fail gds/cells: 1 cells differ between the GDS and the database: pme_slice is not drawn as in its library
    fail rule/M5.AUX.3: 120007 of 'M5 may not bend' at (146.16, 124.99) in pme_top ...
    fail rule/M5.W.3: 26468 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...

The GDS merge reads every partition's GDS into the top's layout, and cells
of the same name take the shapes of every copy. The front end's
``VIA45_1_2_58_58`` now has a 0.408 um M5 pad to suit its straps, where the
slices' and the top's own via of that name have 0.12 um. Every such via in
the top and in the slices therefore took the wide pad, which broke the M5
rules in the top and made the slice differ from its own GDS.
``scripts/gds_unique.py`` now takes each partition's copy of a shared cell
out of the merge shape for shape, keeps the top's own version, and gives a
partition whose version differs a copy under its own name
(``VIA_VIA45_1_2_58_58_pme_front``). DRC and LVS of the top then passed
(``signoff run --only drc,lvs``), and the release run
(``runs/release.rst``) signed the top off whole.

The record check failed in the same run only because the top's figures had
moved since ``runs/signoff.csv`` was written, and the release run recorded
them again.
