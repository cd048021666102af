..
   ============================================================================
   fullrate_clock_causes.rst : causes of the derivative's late clock registers
   ============================================================================

Late clock registers of the full-rate derivative
================================================

1. Result
---------

The derivative's first full pass (``8c2feb4``) read its latest flat clock
insertion at SS, 595.9 ps against the 600 ps limit, at the top's own
``u_return.return_force[2][32]``. The clock tree trial (``50f221e``) had
clocked the same register at 569.1 ps. The slices' latest registers grow by
16 ps between their tree step and routing. Two causes were found, one at
each level.

* Top. Two long nets of the top's tree, ``clknet_leaf_0_clock_tap`` and
  ``clknet_2_0__f_clock_tap`` (237 and 222 um between pins), carry the
  clock of the ``u_return`` registers out from the centre and back. The
  slew repair that the first full pass added after the tree step left every
  clock cell in place, but it changed the congested central channel enough
  that the router took parts of these two nets down from M6 to M4 and M5
  with 60 more vias. Their resistance rose from 2,196 to 3,298 ohm and from
  1,939 to 2,503 ohm, which is the whole 25 ps. The top rebuilt from the
  same placement without that slew repair gave a tree-step database with
  the trial's checksum, and once routed it clocked every one of the top's
  4,148 registers within 0.05 ps of the trial's flat figures.
* Slice. The 187 trunk nets of the slice's tree carry its ``clock_trunk``
  rule (twice the width and spacing on M4 and M5). The estimates price
  that width, but the router drew none of it. Every trunk wire in the routed
  slice is at the default width, and extraction reads 1.62 times the
  estimated resistance at the same length. The trunk nets' wires add
  17.4 ps to the mean register, of which the cells they drive give back
  2.8 ps, and the other nets add 0.2 ps.

The figures below are late arrivals at SS with the 5% derate. The top is
timed on its own against the partitions' views. On the routed top this
read ``u_return.return_force[2][32]`` at 596.0 ps, within 0.04 ps of the
flat table of the first full pass. The slice is timed on its own from its
clock port with the constraints' driving cell.

2. Top
------

2.1 The tree over the top's registers
.....................................

The top's tree is built below ``clock_top``, the BUFx12f that the trunk
script places at the centre crossing (288.7, 134.3 um) of the 538 by 269 um
die. The top's registers lie in narrow channels between the partitions,
as the following table shows for the tree step of the first full pass.

==============================================  =========  ==================
Region                                          Registers  Mean arrival, SS
==============================================  =========  ==================
West column beside the front end (x < 44 um)    2,480      562.3 ps
Middle channel west of the centre               1,013      565.4 ps
Middle channel east of the centre               326        574.1 ps
Vertical channel at x 282 to 294 um             196        568.9 ps
Centre crossing                                 133        568.3 ps
==============================================  =========  ==================

Over sinks spread across the whole die the tree builder made a balanced
tree whose branch points sit near the centroids of the sink groups, so a
sink next to the root can take as long a path as a far one.
``clock_top`` drives two first-level buffers, both west of it:
``clkbuf_1_0__f_clock_tap`` (BUFx16f at 143.2, 131.0) for the west column
and the western channel (3,247 registers), and ``clkbuf_leaf_0_clock_tap``
(BUFx24 at 236.0, 138.5) for the rest (901 registers). The second drives
``clkbuf_2_0__f_clock_tap`` (BUFx12f at 370.2, 129.9), the centroid of the
eastern group, and the ``u_partial_gate`` clock gate at x 141.5 um. The gate
of the ``u_return`` registers (276.2, 133.7) is 12 um from ``clock_top``,
but it hangs on the eastern branch point through ``clkbuf_leaf_2_clock_tap``,
so its clock runs 53 um west, 134 um east and 94 um back west. The
builder's tree is balanced by construction, and left alone it clocked the
``u_return`` registers 0.3 ps before the mean of the top's registers.

The post-tree step then added two cells to this path, both BUFx2.

* ``pad_branch`` puts delay buffers ahead of both first-level buffers until
  the top's registers are level with the slices' registers. One buffer was
  enough (``Branch clock_top: 1 delay buffers, -0.7 ps``). It was placed at
  (222.6, 134.5), 66 um west of ``clock_top``, and drives 100 um of wire and
  two large buffer inputs. The step sizes the last buffer to the cell that
  brings the branch closest to the slices and weighs no slew, so BUFx2 was
  kept, with a 115 ps output edge on the estimate where the tree builder
  works to 60 ps.
* The early groups take the fixed delay cell (BUFx2, about 11 ps a step).
  In the builder's tree the ``u_return`` registers lay 15.1 ps before the
  latest tenth of the top's registers, so their gate got one
  (``clock_delay7827``, 20 ps). The top's tree holds 124 of these.

2.2 Why the first full pass is 25 ps later
..........................................

The tree step of the first full pass and that of the trial read the same
path to 0.1 ps on the estimates, and no clock cell of the path moved or
changed size between the tree step and the final database. None of the
306 cells below ``clock_tap`` did. Between the two passes' tree steps, 14
leaf buffers in the west column moved by 0.05 to 0.38 um, none on this
path. The difference appears in routing alone. To settle it the top was
rebuilt in a clone from the first full pass's placement with the grade's
post-tree step alone, which leaves out the derivative's slew repair (78
buffers, 32 resized). Its tree-step database has the checksum of the
trial's (``46a7dc09c965bf944bf9``), and once routed and extracted it gave
the trial's figures.

The following table traces the path to ``u_return.return_force[2][32]``.
Each row gives a stage's delay in ps with the slew at its end.

==================================  =============  =============  ==============
Stage                               Tree estimate  Routed, no     Routed, first
                                                   slew repair    full pass
==================================  =============  =============  ==============
Arrival at ``clock_top_delay7863``  254.4          253.9          254.6
``clock_top_delay7863`` BUFx2       61.4 (115)     58.5 (105)     59.2 (105)
``clock_top_delay_net7847``         2.7 (115)      2.4 (105)      2.5 (106)
``clkbuf_leaf_0_clock_tap``         42.2 (34)      40.3 (34)      40.3 (30)
``clknet_leaf_0_clock_tap``         26.8 (88)      28.4 (92)      41.9 (129)
``clkbuf_2_0__f_clock_tap``         33.4 (46)      31.1 (44)      33.3 (47)
``clknet_2_0__f_clock_tap``         16.6 (67)      18.5 (69)      23.8 (83)
``clkbuf_leaf_2_clock_tap``         20.9 (10)      21.1 (10)      22.1 (11)
Delay cell, gate and two levels     110.1          115.1          118.3
Register clock pin                  568.6          569.2          596.0
==================================  =============  =============  ==============

Below ``clkbuf_leaf_2_clock_tap`` both routings add 5 ps over the gate's
two levels, where ``clknet_0__05180_`` detours by 24% and the leaf net of
64 registers carries 18.2 fF against the estimate's 13.0 fF. The first
full pass adds 3 ps more on the same two nets.

The two long nets were routed as this table gives them. Lengths are in um,
and the resistance is that from the driver to the next buffer on the path.

===========================  ======  ===================  ====  ==========
Net and routing              Length  Layers (um)          Vias  Resistance
===========================  ======  ===================  ====  ==========
``clknet_leaf_0_clock_tap``
  estimate                   257                                2,133 ohm
  no slew repair             260     M6 230, M7 29        34    2,196 ohm
  first full pass            282     M4 30, M5 21,        78    3,298 ohm
                                     M6 201, M7 30
``clknet_2_0__f_clock_tap``
  estimate                   241                                1,522 ohm
  no slew repair             231     M4 18, M5 7,         47    1,939 ohm
                                     M6 196, M7 9
  first full pass            244     M2 2, M4 33, M5 20,  63    2,503 ohm
                                     M6 179, M7 9
===========================  ======  ===================  ====  ==========

Extraction prices M4 and M5 at 17.8 and 19.2 ohm/um, M6 and M7 at 11.7 and
11.9 ohm/um, and a via at about 14.5 ohm (a fit over the two-pin clock nets
of both levels). The estimate prices these nets at about M5's value, so an
all-M6 route with its detour happens to land on the estimate, and any
length on M4 and M5 comes on top of it. In the first full pass 24 of the
78 new buffers stand in the middle channel, six of them between x 220 and
380 um under these two nets, in a router run whose first routes overflowed
by 146,000 tracks. Which buffer moved which wire was not traced.

The other branches of the top did the opposite. Their leaf nets are
estimated at the signal wire's 32 ohm/um, and routing made most of them 2
to 10 ps sooner, so the top's spread of 46 ps at the tree grew to 63 ps
after routing in the first full pass, and to 48 ps without the slew repair.

3. Slice
--------

The slice's registers move 13.2 ps later on average from the tree step to
routing (334.8 to 348.0 ps), and its latest register 16.1 ps (354.8 to
370.9 ps). The latest registers are the 32 of ``g_bank[2]``'s
``u_gate_former`` at (139 to 146, 100 to 109 um), about 100 um from the
clock pin at (236.6, 122.1). The branches that grew most are listed below
with their mean and latest arrival in ps.

=========================================  =========  =============  =============  ======
Branch                                     Registers  Tree           Routed         Growth
=========================================  =========  =============  =============  ======
``clkbuf_leaf_38_clk`` (no gate)           21         324.4 / 325.5  347.4 / 349.1  +23.5
``g_bank[3].u_bank.u_gate_start``          17         330.0 / 330.0  352.4 / 353.2  +23.2
``g_bank[2].u_bank.u_gate_start``          17         330.4 / 330.4  352.2 / 352.7  +22.3
``g_lane[3].u_lane.u_gate_operand``        174        333.1 / 329.8  347.3 / 351.4  +21.6
``g_bank[3].u_bank.u_gate_pending``        72         326.0 / 325.1  344.4 / 346.1  +21.0
``g_bank[3].u_bank.u_density`` gate        1          324.6          344.7          +20.1
``g_bank[3].u_bank.u_force`` gate          1          326.0          346.1          +20.0
``g_bank[3].u_bank.u_gate_capture``        189        329.0 / 329.1  347.4 / 349.1  +20.0
``g_bank[2].u_bank.u_gate_former``         32         353.9 / 354.8  369.2 / 370.9  +16.2
=========================================  =========  =============  =============  ======

The first three branches share their path down to ``clkbuf_leaf_24_clk``.
The following table takes it net by net to ``clkbuf_leaf_38_clk``'s
registers, with the estimate first in each pair. The estimate's length is
its wire capacitance over the rate of the two-pin nets of the same rule.
Every trunk net on the path is routed at the default width.

======================  ==============  ============  ==========  ===========  ===========  ==========================
Net                     Wire delay, ps  Layers (um)   Length, um  R, ohm       C, fF        Cause
======================  ==============  ============  ==========  ===========  ===========  ==========================
``clknet_0_clk``        6.1 / 6.8       M4 56, M5 12  70 / 68     781 / 1,359  11.3 / 5.9   R x1.74 at the same length
``clknet_1_0_0_clk``    6.3 / 9.6       M4 57, M5 15  74 / 72     819 / 1,507  11.9 / 10.5  R x1.84 at the same length
``clknet_3_1_0_clk``    4.7 / 11.0      M4 43, M5 29  60 / 72     685 / 1,600  9.6 / 11.8   21% detour, R x2.34
``clknet_4_1_0_clk``    0.8 / 1.3       M4 5, M5 16   20 / 21     159 / 235    3.2 / 3.7    R x1.47 at the same length
``clknet_5_2__f_clk``   2.4 / 3.7       M4 12, M5 24  35 / 36     456 / 825    5.7 / 4.6    R x1.81 at the same length
``clknet_leaf_1_clk``   3.2 / 4.6       M4 20, M5 66  84 / 87     265 / 437    13.6 / 13.1  R x1.65 at the same length
``clknet_7_8__f_clk``   3.8 / 7.0       M4 28, M5 21  50 / 50     592 / 1,175  8.0 / 8.3    R x1.98 at the same length
``clknet_leaf_7_clk``   3.6 / 6.1       M4 41, M5 42  84 / 84     461 / 817    13.6 / 13.5  R x1.77 at the same length
``clknet_leaf_12_clk``  2.7 / 4.3       M4 31, M5 9   42 / 41     395 / 705    6.9 / 7.1    R x1.79 at the same length
``clknet_leaf_24_clk``  1.4 / 2.5       M4 18, M5 14  29 / 35     256 / 548    4.6 / 6.4    21% detour, R x2.14
``clknet_leaf_38_clk``  2.9 / 4.3       M2 4, M3 14,  46 / 55     664 / 763    7.9 / 10.0   21% detour, default rule
                                        M4 28, M5 9
======================  ==============  ============  ==========  ===========  ===========  ==========================

Below a clock gate the leaf nets add a little more. The nets of the two
``u_gate_start`` gates run 14 um on M2 and M3, at 4 to 5 times the
resistance the estimate gives them, and add 0.9 to 1.4 ps. On the lane
branch ``clknet_0__06709_`` (M4 44, M5 66 um, R x2.09) adds 4.3 ps.

Over the whole slice the nets fall into two classes, as the next table
shows. The mean growth of a register is split by the net whose wire, or
whose load cell, changed. The clock port's net and the root buffer give
back the remaining 1.7 ps.

===========================  ================  ================
Figure                       Trunk rule        Default rule
===========================  ================  ================
Nets                         187               239
Length, estimate / routed    5,299 / 5,507 um  7,748 / 8,351 um
Routed layers (um)           M4 1,863,         M2 1,093, M3 2,306,
                             M5 3,528          M4 2,631, M5 2,321
Wire at the rule's width     0%                (no rule)
R, extracted / estimate      1.62 (median)     0.99 (median)
C, extracted / estimate      0.88 (median)     0.98 (median)
Mean register growth, wires  +17.4 ps          +0.2 ps
Mean register growth, cells  -2.8 ps           (registers only)
===========================  ================  ================

On the two-pin trunk nets over 10 um the estimate gives 12.7 ohm/um of
length where the platform's M5 value is 19.3 ohm/um, so it credits the
rule's double width. Extraction reads 23.6 ohm/um with the vias, the
default width's value. The routed DEF marks every segment of these nets
TAPER, the default width, and the same holds for the top's trunk, whose
wide rule on M6 and M7 is drawn on 0.3% of its 688 um. This agrees with
the post-tree step of the top, which finds the trunk 30 ps faster under
its rule than once routed.

4. What the causes point to
---------------------------

* The top's long tree nets should be held to M6 and M7 at global routing,
  as the trunk nets already are. Routed there, ``clknet_leaf_0_clock_tap``
  stayed within 1.6 ps of its estimate, and its delay would no longer
  depend on what else is placed in the central channel. Nets of 200 um and
  more under one buffer stay sensitive, so a buffer distance of about
  100 um for the top's tree, or a branch for the centre's registers taken
  near ``clock_top``, would shorten the out-and-back path of the
  ``u_return`` gate. Either of these changes the balance of the top's
  tree and needs a new pass.
* The branch pad of ``pad_branch`` should be sized under the tree's 60 ps
  slew limit, with a second pad making up the delay, and placed at its
  driver. It did not cause the 25 ps, since both routings gave it the same
  delay, but its 105 to 115 ps edge sets the delay of the BUFx24 below it.
* In the slice the trunk rule must either be drawn by the router or be
  left out of the estimates. As built, the tree step balances a tree whose
  trunk resistance is about half what routing gives, and every register
  comes 13 ps later than the step expects. Why the router draws these
  nets at the default width was not found here.

5. Commands
-----------

Each database was read with ``scripts/clock_dump.tcl`` in the router's
shell, four threads, which writes the clock tree's cells, nets and register
clock pins as tables and, on placement estimates, the estimated SPEF.
``scripts/clock_growth.py`` compares a tree-step dump with a routed one,
reading the extracted SPEF and the routed DEF. It exits 1 on a dump with no
tree cells (tried on empty tables).

.. code-block:: text

   DUMP_LEVEL=pme_top DUMP_ROOT=clock_tap DUMP_VIEWS=build/fullrate \
     DUMP_DB=.../base/4_1_cts.odb DUMP_SPEF= DUMP_PREFIX=top_tree \
     DUMP_SDC=constraints/fullrate/pme_top.sdc PROJECT_ROOT=. \
     $ROUTER -exit -no_init -threads 4 scripts/clock_dump.tcl
   # again with DUMP_DB=.../6_final.odb DUMP_SPEF=.../6_final.spef DUMP_PREFIX=top_routed,
   # and for the slice with DUMP_LEVEL=pme_slice DUMP_ROOT=clk
   python3 scripts/clock_growth.py --tree top_tree --routed top_routed \
     --extracted .../6_final.spef --def .../6_final.def \
     --branches 0 --pin 'u_return.return_force[2][32]$_DFF_P_/CLK'
   python3 scripts/clock_growth.py --tree slice_tree --routed slice_routed \
     --extracted .../6_final.spef --def .../6_final.def --branches 5

The top without the derivative's slew repair was rebuilt from the first
full pass's ``3_place.odb`` with the flow's own make call for the top,
``-o`` on the placed database and ``POST_CTS_TCL`` set to the grade's
``flow/1300/pme_top/cts_repair.tcl``, through ``6_report`` (about four
minutes). The builder's tree before any post-tree step was read the same
way with ``POST_CTS_TCL`` set to the flow's empty hook. The sinks by region
and the sinks' first-level branches were counted from the dumps, and the
per-layer resistance fit was a least-squares fit over the 51 two-pin
clock nets of both levels.

6. Not checked
--------------

* The slew repair's effect was shown by removing it whole. Which of its
  buffers pushed the two nets off M6 was not traced, and the first full
  pass was not rebuilt with the nets held to M6 and M7, so the fix in
  section 4 is unmeasured.
* The slice was not rebuilt. Why its trunk rule is tapered, and what the
  slice's latency would be with the rule drawn or with the estimates at
  the default width, were not measured.
* Only the slow corner was read. The front end was not examined.
* The routed top was timed on its own, not flat. Flat timing was not rerun
  for the rebuilt top, whose figures are compared with the trial's flat
  clock table.
