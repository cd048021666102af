..
   ============================================================================
   slice_clock.rst : clock tree of the slice brought inside its share
   ============================================================================

Clock tree of the slice
=======================

1. Result
---------

The slice's clock tree was rebuilt on the unchanged placement and routed
again, and the routed slice passes its whole sign-off (SIGNOFF PASS, run
clock-signoff-2, 29 checks passed, 19 minutes at ``-j 4`` beside other
runs). clock-signoff-1 gave the same figures on the same geometry, before
the hooks' comments and message numbers were settled and the slice was
routed again to the same DEF. The mean register clock at SS is now
251.7 ps, inside the 320 ps share of the insertion budget, and the SRAM
clock pins arrive within 14 ps of the register mean at both corners. The
table compares the frozen slice (run route-9 and its sign-off) with the
new one (run clock-route-6 and clock-signoff-2). Sign-off figures are
marked (S), the others come from the routed report and the clock report on
extracted parasitics, which count the clock port's driving cell and the 5%
derates.

=========================================  ================  ================
Figure                                     route-9           clock-route-6
=========================================  ================  ================
Mean register clock, SS / TT / FF (S)      369.7 / 284.9 /   251.7 / 197.6 /
                                           238.7 ps          169.3 ps
Latest register clock, SS / FF             410.4 / 232.0 ps  283.7 / 170.7 ps
Clock skew (S)                             28.2 ps           28.6 ps
Register spread, SS / FF                   28.0 / 17.8 ps    30.1 / 23.7 ps
Port registers from the mean (S)           13.3 ps           13.3 ps
SRAM clock pins from the mean, SS (ps)     -83.8 to -22.6    -4.3 to +12.7
SRAM clock pins from the mean, FF (ps)     -42.0 to -8.6     -3.2 to +13.7
Clock pin slew, typical (S)                34.9 ps           40.5 ps
Levels, port to register                   14                10
Clock buffers (SRAM buffers included)      434               252
Hold buffers                               2,871             2,341
Cells (no taps, fill)                      32,700            32,057
Cell area                                  4,722.0 um2       4,672.7 um2
Setup slack, func SS (S)                   +21.9 ps          +34.9 ps
Hold slack, func FF (S)                    +8.2 ps           +3.5 ps
Accumulate loop setup slack, SS            86.2 ps           83.4 ps
Router violations                          0                 0
=========================================  ================  ================

The latest register clock, with the driving cell and the late derate, is
283.7 ps, so every register of the slice also lies inside 320 ps at SS.
At FF the mean keeps its ratio to SS (0.67 against 0.65 before). The
accumulate loop keeps 83.4 ps on ``lower_sum_q`` and 89.7 ps on
``pending_q``, above the 60 ps that it must keep. The slow timing view now
gives clock tree paths of 204 to 312 ps over its input slew range, rising
and falling edges together, where the views of the frozen slice gave 361
to 385 ps (Top scan, clock tree and routing, section 1).

2. Cause
--------

Read level by level, the frozen tree was 12 to 14 buffers deep for 4,376
registers on a die of 222 by 115 um. Three things made it so. The upper
nets run 40 to 130 um, and BUFx4 and BUFx8 on them took 30 to 45 ps a
level. Each of the 53 clock gates is the RTL's ICGx1, which could drive
none of its 6 to 222 registers alone, so every gated branch had one or two
buffer levels below its gate, and the free branches were padded with chains
of buffers of fanout one or two to match. The trunk wandered between these
pads, as the path to the latest register of route-9 shows (flow timer,
placement estimates, output arrival of each cell):

.. code-block:: text

   clkbuf_0_clk        BUFx16f  (208.3, 113.7)   49.6
   clkbuf_1_0_0_clk    BUFx16f  (184.5,  98.3)   76.1
   clkbuf_2_0_0_clk    BUFx4    (119.2,  92.6)  119.7
   clkbuf_3_0_0_clk    BUFx12f  (113.6,  99.9)  142.5
   clkbuf_4_0_0_clk    BUFx12f  ( 89.0,  58.3)  173.1
   clkbuf_5_0_0_clk    BUFx4    ( 54.6,  91.3)  214.5
   clkbuf_6_0_0_clk    BUFx8    ( 51.0,  90.5)  242.5
   clkbuf_7_0_0_clk    BUFx12f  ( 50.6,  67.0)  263.8
   clkbuf_8_0__f_clk   BUFx12f  ( 37.0,  21.6)  293.4
   clkbuf_leaf_3_clk   BUFx4    ( 19.0,  20.5)  322.4
   ... four more levels of fanout one or two ...
   clkbuf_leaf_44_clk  BUFx8    ( 22.9,  33.5)  432.1

The gate clock pins arrived at about 320 ps and their registers some 90 ps
later. The SRAMs were fed from the tree three levels above their nearest
leaf, which put them 22 to 84 ps ahead of the register mean at SS.

3. Changes
----------

The slice now runs its own steps around the shared clock tree hooks, and
the front end keeps its settings and hooks exactly as they were (its tree
options expand to the same text, and no shared hook changed).

* Buffers for the loads. The tree is built of BUFx12f, BUFx16f and BUFx24
  with a BUFx24 root, as the upper nets are long and drive two to seven
  buffers each.
* Gate drive. Before the tree, every clock gate is sized from ICGx1 (LVT)
  to ICGx5 (SLVT), which has the same 2.2 fF clock pin and twice the drive
  (92 fF limit against 46 fF). 18 gates, of 6 to 32 registers each, now
  drive their registers directly, and 33 of the other 35 drive them
  through one or two buffer levels.
* Trunk clear of the SRAMs. M1 to M4 are blocked over the SRAMs and M5
  runs north-south, so a trunk wire between buffers on either side of a
  force SRAM and below its top goes round it. After the tree, such a
  buffer is moved just above or below the macro when that leaves fewer of
  its wires going round. Three buffers moved, the first split among them.
* Wide trunk rule. The 114 trunk nets (clock nets that drive only tree
  buffers and gates) get a rule of twice the width and twice the spacing
  on every layer, in place of the builder's own rule on the upper levels.
  The clock stays on M4 and M5.
* SRAMs with the registers. Each SRAM's clock buffer is fed from the same
  net as its nearest free leaf buffer, so that it is a sibling of that
  leaf.

The builder's clustering was kept. Its leaves aim at 60 ps of slew at the
registers and drive up to 64 pins, and with 32 pins and 20 um, sized from
the register density (about 0.26 registers per um2 off the macros), the
latest register came 33 ps later (clock-route-5). The gates were left where
the placer put them. At the tree, gates moved to the centre of their
registers gave 248.0 to 277.1 ps against 234.6 to 262.4 ps in place. A
planned spine of our own, with the builder working below its taps by net,
was not built. A single root buffer of our own at the pin already left the
gated branches unbalanced (tree-6, 365.6 to 565.0 ps at the tree), as the
builder then does not descend through the gates.

4. Runs
-------

The first table lists the trials at the tree stage, on the placed slice
with placement estimates. The range is the tree builder's own latency of
the registers, without the port's driving cell and derates.

======  ===========================================  ================
Run     Settings                                     Tree latency
======  ===========================================  ================
tree-1  as route-9 (BUFx4 to BUFx12f, ICGx1)         361.7 to 380.0
tree-2  BUFx12f to BUFx24, BUFx24 root               292.6 to 318.3
tree-3  tree-2, gates ICGx5 (LVT)                    258.4 to 286.0
tree-4  tree-2, gates ICGx5 (SLVT), kept             234.6 to 262.4
tree-5  tree-4, gates at their registers' centre     248.0 to 277.1
tree-6  tree-4, root of our own, tree by net         365.6 to 565.0
======  ===========================================  ================

The second table lists the runs taken through detailed routing, with the
routed report's figures at SS (latest register clock and register spread)
and the worst setup and hold slack.

=============  ======================================  =======  ======  =====  =====
Run            Change from tree-4                      Latest   Spread  WNS    Hold
=============  ======================================  =======  ======  =====  =====
clock-route-1  wide trunk rule, SRAMs with registers   310.2    52.2    +16.6  +7.0
clock-route-2  as 1, skew bound 15 ps                  377.4    33.7    +14.7  +4.4
clock-route-3  as 1, buffers lifted over every macro   323.6    70.9    +12.6  +9.6
               in their way
clock-route-4  as 1, buffers moved off the detours     283.7    30.1    +29.4  +4.2
clock-route-5  as 4, clusters of 32 pins and 20 um     316.3    36.6    +12.8  +4.2
clock-route-6  as 4, in the slice's own work folder    283.7    30.1    +29.4  +4.2
=============  ======================================  =======  ======  =====  =====

In clock-route-1 the leaves of the west half came about 38 ps later than
at the tree, and those of the east half 4 to 7 ps later. The first split
buffer stood in the channel east of ``g_bank[2].u_bank.u_force`` and fed
the west half's buffer beside the macro's other edge. That one wire was
routed 133.0 um long against 43.8 um of estimate, and its load came 27 ps
late. clock-route-3 judged each wire at one of its two corners only and
lifted every buffer that it found cut off. That also lifted buffers in the
corridor under the SRAM row, which reach their neighbours below the
macros, and the spread grew to 70.9 ps. clock-route-4 judges both corners
of each wire and moves a buffer only where fewer of its wires go round.

Global routing of clock-route-6 exceeds the adjusted capacity on 129 gcell
edges by 131 tracks, all with free tracks left (route-9: 149 edges, 150
tracks), and the detailed router ends with no violation. clock-route-6
gave the same databases as clock-route-4 at every stage.

5. Hold buffers and cells
-------------------------

Balancing the SRAMs into the register tree added hold buffers at their
inputs, since the registers that write them are no longer clocked a stage
later. The tree change removed more on register paths. The table counts
the hold buffers of each layout by the pin that their chain ends at.

=========================  =======  =============
Hold buffers ending at     route-9  clock-route-6
=========================  =======  =============
SRAM inputs                420      1,013
Scan inputs (SI)           1,099    727
Scan enables (SE)          3        2
Data inputs (D)            1,147    449
Other logic and ports      202      150
All                        2,871    2,341
=========================  =======  =============

The early SRAM clock was therefore not the cause of most of the cells added
after synthesis. Synthesis gives 27,443 cells and placement 29,342. Of the
3,358 cells that the frozen layout added after placement, 2,871 were hold
buffers and 434 clock buffers, and 2,246 of those hold buffers ended at
register data and scan inputs. A hold check between two registers carries
the early and late derates on the part of the two clock paths that is not
shared, and that part is four levels shorter now, which is the likely
reason for the drop. The new layout adds 2,715 cells after placement
(2,341 hold buffers, 252 clock buffers).

6. Not checked
--------------

Hold at FF fell from +8.2 ps to +3.5 ps at sign-off. The worst paths are
the inputs ``fw_data`` into ``write_data_q``, which the top replaces with
its own paths. The worst register-to-register hold at FF reads +6.2 ps in
the flow's timer on extracted parasitics (route-9: +8.9 ps). Flat timing
at the top reads a block's paths a few ps worse, which the flow's 8 ps
hold margin is meant to cover, so that margin is not held in full after
routing. Flat timing with the top, the top's own tree against the new
views and the insertion and skew across both levels were not run. The
front end was not rebuilt here. Timing that touches an SRAM rests on its
typical-only view. Sign-off held the 114 trunk nets to the LEF's spacing,
not to the wide rule's, so the rule itself was not checked there.

The clock report's figures (SRAM offsets, levels, clock and hold buffers)
come from ``flow/pme_slice/clock_report.tcl``, run on the routed databases
of route-9 and clock-route-6. route-9 was rebuilt for it with the flow as
committed before this change, and gave the same routed report as before.
