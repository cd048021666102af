..
   ============================================================================
   top_scan_latch.rst : lock-up latches on the top's scan links
   ============================================================================

Lock-up latches on the top's scan links
=======================================

1. Result
---------

The top's own two scan chains (20 and 21, 3,177 flops) were ordered by
placement alone, and a lock-up latch was put on every link whose two flops
sit on different clock leaves. The top was built from the floorplan through
the tree and its repair, and judged there. The scan wire is well inside its
limit, but the placement order leaves a clock leaf on 1,933 of the 3,175
links between flops, so the trial needs 1,933 latches against a budget of
289 scan-only cells. It does not qualify, and the trial stopped at the tree.

Section 6 names the files changed for the trial.

2. Chains and latches
---------------------

The stitch after global placement is that of release 1.2, which already
orders by placement. After the tree, ``flow/scan_reorder.tcl`` builds each
chain as a short path over its flops as before, with the leaf and gate
charges set to 0 (``SCAN_LEAF_COST`` and ``SCAN_GATE_COST`` in
``flow/pme_top/config.mk``). ``flow/pme_top/scan_lockup.tcl`` then runs in
the same hook, ahead of the setup and hold repair, and does the following:

* Each link from flop A to flop B whose clock nets differ gets a DLLx1
  (``scan_lockup_N``), open while its clock is low.
* The latch's D is on A's QN net, its CLK on A's own leaf net and its Q
  drives B's SI alone. DLL has a true Q, so every chain keeps its
  inversion.
* The latch is put on A and legalized with every other cell held.
* Each chain is traced again from its order, and every link must be A's QN
  or a latch on A's QN clocked from A's leaf.

B then takes A's old bit at the rising edge and the new bit passes the
latch at the falling edge of A's leaf, so the shift takes the same number
of cycles and B needs half a cycle of hold from the latch. Links from
``scan_in`` and into ``scan_out`` keep no latch. The latches are hung on
the leaves after the tree is built, so the tree builder did not balance
them. The reorder log of the two builds reads as follows.

::

   1.2    [INFO FLW-0986] scan reorder: 2 chains, leaf changes 1944 to 152, scan input wire 6099 to 9892 um
   trial  [INFO FLW-0986] scan reorder: 2 chains, leaf changes 1944 to 1933, scan input wire 6099 to 4803 um
   trial  [INFO FLW-0993] scan lock-up: 1933 latches on 3175 flop-to-flop links, 1820 of them across clock gates

The channels hold the flops of the gated FIFO entries side by side, so a
path by placement changes leaf at 61% of its links, and 1,820 of those
links also change clock gate. A latch on the links across gates alone would
still need about six times the budget.

3. Figures
----------

The figures below compare the trial with release 1.2 at the same stage.
The 1.2 column at the tree is read from the 4_cts database of the 1.2
build, and the final columns are those of ``runs/release_1_2.rst``. Wire is
``scripts/scan_wire.py`` on a DEF written from each database. Hold buffers
are counted by ``scripts/hold_classes.py``, which now also gives a class for
buffers that end at a latch's D. Timing is ``flow/pme_top/report_stage.tcl``
in func mode on placement estimates. Cells are the stage report's count,
and cell area counts standard cells without taps, fill and spares. The
change of ``flow/pme_top/config.mk`` made the top's flow start again at the
floorplan. Synthesis gave the same netlist, and the tree builder's report
and the reorder's starting figures equal those of 1.2.

==================================  ==========  ==========  ==========  ==========  ==========
Figure                              1.1 final   1.2 final   1.2 tree    Trial tree  Limit
==================================  ==========  ==========  ==========  ==========  ==========
Scan link wire                      14.42 mm    10.97 mm    10.967 mm   5.940 mm    9.170 mm
Scan wire through repeaters         not read    11.484 mm   11.445 mm   32.466 mm   none
and latches
Leaf changes on the chains          not read    152         152         1,933       none
Lock-up latches                     0           0           0           1,933       none
Hold buffers at scan inputs (SI)    289         310         278         98          none
Hold buffers at latch inputs (D)    0           0           0           343         none
Scan-only cells                     289         310         278         2,374       289
Hold buffers, top, all              935         1,000       567         714         none
Cells, top                          12,377      12,093      12,014      14,123      none
Cell area, top                      not read    not read    1,995.5     2,429.1     none
                                                            um2         um2
Setup, func SS                      not read    not read    +19.8 ps    +13.9 ps    0 or more
Hold, func SS / FF                  not read    not read    +34.7 /     +31.8 /     0 or more
                                                            -3.0 ps     -8.7 ps
Hold TNS, func FF                   not read    not read    -109.0 ps   -1,007.9    none
                                                                        ps
Hold at SI / latch D, shift FF      not read    not read    +14.7 ps /  +14.6 ps /  0 or more
                                                            none        +15.0 ps
Skew of the top's registers,        not read    not read    51.6 /      65.2 /      none
SS / FF                                                     43.7 ps     56.9 ps
Latest register arrival, SS / FF    not read    not read    503.5 /     517.5 /     none
                                                            365.0 ps    378.4 ps
==================================  ==========  ==========  ==========  ==========  ==========

Scan-only cells are the latches and the hold buffers at SI and at latch D.
The project's own rule counts the SI class only, which gives 2,031 for the
trial. At 1.2 the repair after routing added 32 hold buffers at scan inputs
to the 278 of the tree, and the trial would gain some there too.

The hold buffers at SI sit on links inside one leaf, where the latch is not
used. Those at latch D come from the latch's own clock arriving a few ps
after A's on the same leaf, since the latch stands further along it, plus
the 8 ps of hold uncertainty and the 15 ps margin of the repair. A latch
whose D is fed with a sharp edge has 10.7 ps of hold at FF.

::

   Endpoint: scan_lockup_1176 (negative level-sensitive latch clocked by clk)
     298.2   clock network delay (propagated), launch at A
     360.8   clock network delay (propagated), latch
     -57.8   clock reconvergence pessimism
      10.7   library hold time
      26.0   slack (MET), after hold5776

4. Clock tree and timing
------------------------

The 1,933 latch clock pins were hung on the leaves after the tree, its
evening out and the branch delays. Their load slowed the leaves that carry
many latches, and the skew of the top's registers rose by 13.6 ps at SS and
13.2 ps at FF, with the latest register 14 ps later. The port budgets count
from the mean of the top's registers, which moved 2.7 ps later at FF, so
hold into the front end's inputs fell from -3.0 to -8.7 ps at FF (these ends
are mended after routing at 1.2). Setup at SS fell from +19.8 to +13.9 ps on
``u_broadcast.bc_valid[1]`` into ``u_slice1/bc_valid``, short of the
repair's 20 ps margin. A first build legalized the latches with every cell
free. It moved the flops off their leaves and gave 77.5 ps of skew, so the
latches are now legalized alone.

The channels are full where the FIFO flops lie. The latches moved 7 um on
average from their launching flops and 47 um at most, which added 26.5 mm
of wire through the latches, although the link wire of the limit,
measured between chain members, fell to 5.94 mm. The repair moved 1,924 of
the latches to RVT or SLVT and upsized 7, where the top's registers stay
LVT.

Shift-mode timing at the tree holds at SS and FF. The worst hold at a scan
input is +14.6 ps, and at a latch's D +15.0 ps. Setup in shift is above
4.7 ns.

5. Area and power
-----------------

The 1,933 latches take 422.9 um2, 21% of the top's cell area at the tree
in 1.2 (1,995.5 um2). Power was read with the timer at TT on the tree's
database, with placement parasitics and its default activities, since the
workload's activity was not simulated. The table gives the figures.

===========================================  ==============  ==============
Figure                                       1.2 tree        Trial tree
===========================================  ==============  ==============
Top's own cells, total                       17.84 mW        19.49 mW
Clock network                                2.65 mW         2.92 mW
Latches, internal / switching                none            1.28 / 0.38 mW
Latches, leakage                             none            0.26 uW
Latches, total                               none            1.66 mW
Each latch                                   none            0.22 to 3.87 uW
===========================================  ==============  ==============

The gated leaves run only while their gates are open, so the workload would
give a lower figure than the timer's defaults. Both figures count the top's
own cells, not the partitions'.

6. Changes
----------

The trial changed the files below. They are kept in the project with the
trial switched off. ``make cts-pme_top NUM_CORES=4 TOP_SCAN_LOCKUP=1`` on a
build of release 1.2's partitions builds the trial again, and without the
switch the flow is that of the release (the front end rebuilt from the tree
with the new reorder script gave a final DEF identical to the one before).

======================================  ====================================================
File                                    Change
======================================  ====================================================
``flow/pme_top/scan_lockup.tcl``        new, latches on links between leaves
``flow/pme_top/cts_repair.tcl``         sources ``SCAN_LOCKUP_TCL`` after the reorder
``flow/pme_top/config.mk``              with ``TOP_SCAN_LOCKUP=1``, leaf and gate charges
                                        at 0, latch script and cell
``flow/scan_reorder.tcl``               charges from ``SCAN_LEAF_COST`` and
                                        ``SCAN_GATE_COST``, defaults 20 and 100 um
``scripts/scan_wire.py``                follows a chain through a latch's D and Q
``scripts/hold_classes.py``             class for hold buffers at a latch's D
======================================  ====================================================

The partitions keep the default charges, but their stage copy of the
reorder script differs, so their next build reruns the tree.

7. Not checked
--------------

* Nothing after the tree was run: global and detailed routing, the repair
  after routing, extraction, flat timing and the clock tree check.
* The sign-off command was not run. The final netlist would need an
  ``[[allow]]`` of ``what = "latch"`` for ``scan_lockup_*``, and equivalence
  would rest on the latches reaching only SI with ``scan_en`` at 0.
* ``scripts/scan_shift`` knows no latch and was not changed, so the chains
  were not shifted in simulation.
* The latches were not made sinks of the tree, nor was the tree evened out
  again after they were hung on it.
* Power at the workload's activity was not measured.
