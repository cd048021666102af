..
   ============================================================================
   fullrate_trial.rst : full-rate derivative's trial and first full pass
   ============================================================================

Full-rate derivative, trial and first full pass
===============================================

1. Runs
-------

The derivative is built with ``GRADE=fullrate`` into ``build/fullrate/``,
with four weighting lanes at 833 ps over the 1.3 GHz grade's RTL and layout
steps (specification, section 20). Every run below was made in the main
build folder or in a clone beside it, each layout at its sign-off thread
count (slice 4, front end 3, top 4).

=====================  ===========  ==============================================================
Run                    Commit       What
=====================  ===========  ==============================================================
First synthesis        ``860c34f``  every level at 833 ps, counted against release 2.0
Trial placement        ``28df046``  slice and front end on the trial outlines, then the top
Pass 1                 ``50f221e``  ``make signoff GRADE=fullrate``, 51 min 46 s, exit 2
Clock and scan trials  clones       from pass 1's databases (sections 5 and 6)
Pass 2                 ``52cdb7a``  ``make signoff GRADE=fullrate SIGNOFF_RECORD=--record``,
                                    44 min 43 s, exit 2
Pass 3, first full     ``8c2feb4``  ``make signoff GRADE=fullrate SIGNOFF_RECORD=--record``,
pass                                37 min 12 s, exit 2
=====================  ===========  ==============================================================

Pass 2's top sign-off also read the power goal that ``f2ee625`` added to
its configuration while the partitions were in sign-off. Pass 3 is the
first full pass of the issue's sense: its figures stand in
``runs/signoff.csv`` and in the README. Pass 2 rebuilt the slice after a
change of its settings' text, and it came out with pass 1's figures. Pass 3
rebuilt the top alone. The front end's layout is pass 1's in all three.

2. First synthesis and targets
------------------------------

Each level was synthesized at 833 ps and counted against release 2.0's
netlists. The counts and the cause of each growth are given below.

=============  ===========  ===========  ==========  ==========  =========================================
Level          Release 1.3  Release 2.0  Derivative  Registers   Cause over release 2.0
=============  ===========  ===========  ==========  ==========  =========================================
``pme_slice``  27,318       27,435       37,789      5,898       lanes 2 and 3 with their multipliers,
                                                                 accumulators and registers (+10,354
                                                                 cells, +955 registers)
``pme_front``  6,637        6,973        6,846       1,412       the gather gap counter one bit narrower,
                                                                 and the whole mapped at 833 ps (-127)
``pme_top``    7,217        8,697        8,755       4,148       the grade's RTL mapped at 833 ps (+58)
=============  ===========  ===========  ==========  ==========  =========================================

The cells target is release 1.x's 145,000 plus the growth over release 1.3
per level, the slice counted four times: 145,000 + 4 x 10,471 + 209 +
1,538 = 188,631. The hold-buffer target grows in the same proportion, from
7,000 to 9,106. Both were set before the first placement
(``scripts/check_targets.py``, ``ad59364``).

3. Trial outlines
-----------------

The trial outlines come from release 2.0's placed cell area (slice
4,720.1 um2, front end 1,215.4 um2), grown by the derivative's synthesized
growth at release 2.0's ratio of placed to synthesized cell area (slice
1.168, front end 1.220): 6,391.3 um2 of placed cells in the slice, 1,671
um2 more than release 2.0, and 1,202.4 um2 in the front end. The plan's
estimate was about 1,720 um2 more per slice. ``scripts/outlines.py`` sized
the outlines by the relation W(front) + 2 W(slice) + 36 = 2 (2 H(slice) +
24) at 52% and 54%.

An odd count of sites across the slice core put its four SRAM pin channels
off the 1 nm grid, and the macro placer stopped on two SRAMs overlapping by
1 nm. The search now takes even counts only, which gave the outlines below
(``flow/fullrate/outline.mk``).

=============  ======================  ========================  ===================
Level          Die                     Core                      Placed, measured
=============  ======================  ========================  ===================
``pme_slice``  238.032 x 122.580 um    235.872 x 120.420 um      6,253.0 um2, 51.68%
``pme_front``  26.256 x 257.160 um     24.084 x 254.880 um       1,199.1 um2, 53.85%
``pme_top``    538.320 x 269.160 um    partitions and channels
=============  ======================  ========================  ===================

The top's pin map is release 1.0's moved onto the new die, written again
from the placed top after pass 1 because the pin placer had moved five south
pins. The partition pin maps were written from the trial floorplans and
placements. The spare tables were planned on the trial floorplans and pass
the plan check (34.4, 47.1 and 47.0 um against 47.5 um). The top's plan had
stopped at a corner cluster whose two channels ran further than any single
room could reach, so ``scripts/spare_plan.py`` now takes, for such a
cluster, the room that leaves its points nearest to it or to another centre.

4. Placed timing
----------------

Each level was placed on its trial outline with scan flops, clock gates,
OCV derates and uncertainty in the timing, and read at SS. One round was
enough, since every level met the period at placement, so no RTL was cut.

=============  ==========  =========================================================
Level          Worst (ps)  Worst path
=============  ==========  =========================================================
``pme_slice``  +25.8       ``g_lane[0].u_lane.operand_a`` to ``partial_propagate_q``
``pme_front``  +43.6       ``u_particle.position_q`` to ``high_high_q``
``pme_top``    +60.9       clock group, the reset recovery reported at +272.3
=============  ==========  =========================================================

The rule asks for every level within 5% of the period, -41.7 ps.

5. Clock tree trial
-------------------

The trial is pass 1's tree on the trial outlines, read by the project's
flat clock check. Its insertion at SS is 577.6 ps, 17.6 ps over the 560 ps
that the freeze asks for, at ``u_front/u_gradient.s4_x_q[1]``. The levels'
registers lie as listed below (flat timing at SS, ``func``).

=============  ============  ==========  ==========  ==========  ============================================
Level          Registers     Earliest    Mean        Latest      Latest register
=============  ============  ==========  ==========  ==========  ============================================
top            4,148         526.9       554.7       574.9       ``u_force_write.slice_fw_data[47]``
front end      1,412         547.6       563.2       577.6       ``u_gradient.s4_x_q[1]``
each slice     5,898         539.2       553.8       576.8       ``g_bank[2].u_bank.former_q[0]``
=============  ============  ==========  ==========  ==========  ============================================

The slice takes 305.0 ps from its clock pin to the mean of its registers
in its own view, so the trunk reaches the slice pins at about 248.8 ps and
the slice's latest register lies 328.0 ps behind its pin. Against the split
of 240 ps in the trunk and 310 ps in a partition, the trunk is 8.8 ps over
and the slice 18.0 ps over. The slice's latest registers are gated ones
near the middle of its pin edge (bank 2's ``former_q``), not those of its
far corner: the tree builder balances the whole slice to its deepest gated
branch. At the tree stage the gated branches lay within 13 ps of the
register mean, and the tail of the latest percent forms in routing.

The fixes that the plan names were tried on pass 1's databases, each judged
by its own reading, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 52 8

   * - Trial
     - Result
     - Taken
   * - Slice clock pin at the middle of its pin edge, the trunk carried on
       by a leg of two inverters each way (``FULLRATE_CLOCK_MIDDLE=1``)
     - Slice alone: latest 370.9 to 310.9 ps, mean 305.0 to 240.4 ps. Trunk
       to the slice pins 228.1 to 285.1 ps at the tree step, so the sum fell
       3 ps. The routed top then failed extraction on 300 nets touching
       another's metal.
     - no
   * - One BUFx24 on each leg in place of two inverters
     - 78 ps on the leg against 55 ps
     - no
   * - Slice leaf clusters of up to 64 sinks within 100 um
     - Tree step 260.9 to 251.6 ps at the latest register, but the routed
       slice had bank 2's address registers at 362.6 ps against 310.9 ps.
     - no
   * - Latest clock gates hung one level higher
     - No gate lay more than 13 ps after the mean at the tree, so none
       qualified.
     - no
   * - Trunk inverters 120 um apart (``FULLRATE_TRUNK_WIDE=1``, pass 2)
     - Tree step 11.6 ps sooner at the slice pins. Flat timing 7.5 ps later
       at the latest register (585.1 ps), every level's mean about 6 ps
       later.
     - no

Moving the slice pin traded the slice's wire for the trunk's at about the
same delay per micron, as the specification's review predicted (design
review, FR-6). No trial met 560 ps, so the clock tree trial is missed by
17.6 ps at its best, pass 1's tree, and the freeze is not declared
(section 10).

6. Top scan chains
------------------

The plan's chain order, with the force FIFO, each slice's broadcast bank
and the control logic as segments ordered by clock leaf and joined once,
was built on pass 1's placement (``runs/fullrate_top_scan.rst``). At the
tree it took 12.446 mm of scan wire against 12.336 mm for the grade's order,
and 39 scan-input hold buffers against 32, so the flow keeps the grade's
order and the segments stay a trial (``TOP_SCAN_SEGMENTS=1``). The FIFO
segments' order by clock leaf takes the wire, not the joins. The top's
routed scan wire and its scan-input hold buffers are given per pass below,
beside release 2.0's.

==================  ============  ============  =============================
Build               Scan wire     Limit         Scan-input hold buffers (top)
==================  ============  ============  =============================
Release 2.0         13.613 mm     9.170 mm      49 (of 1,169)
Pass 2              12.352 mm     9.170 mm      40
Pass 3              12.336 mm     9.170 mm      39
==================  ============  ============  =============================

The slice's scan wire is 12.277 mm against its limit of 12.829 mm, and the
front end's 3.525 mm against 5.059 mm.

The scan-input hold buffers are counted by ``scripts/hold_classes.py`` on
each final DEF. Pass 1's top DEF was overwritten by pass 2 before it was
counted. The segments' count of 39 against 32 at the tree is section 6's
trial.

7. First full pass
------------------

Pass 1 failed the top's electrical check on 52 scan enable pins of slice
0's broadcast bank (338 ps of slew at SS against 320 ps), left by a BUFx3
of the grade's second repair round after its port registers move. It also
failed the floorplan check on five south pins of the top that the pin
placer had moved, and, like every later pass, the cells target, the top's
scan wire and the front end's global-route overflow. The fixes were a slew
repair after the grade's post-tree step, with ``scan_en`` free and half of
the limit in hand (``flow/fullrate/pme_top/cts_repair.tcl``), and the top's
pin map written from the placed top. Pass 2 also spaced the trunk's
inverters 120 um apart, which made the latest register later (section 5),
so pass 3 returned to the grade's trunk.

Pass 3 is the first full pass. Every configuration gave SIGNOFF PASS, as
listed below, with setup at SS and hold at FF in ps.

======================  =======  ===============  ===============  ==============
Configuration           Verdict  func setup/hold  func TT          shift setup/hold
======================  =======  ===============  ===============  ==============
``pme_slice_fullrate``  PASS     +19.0 / +3.8     +108.0 / +12.0   +9186.0 / +3.8
``pme_front_fullrate``  PASS     +50.0 / +7.5     +126.1 / +16.3   +9217.0 / +7.5
``pme_top_fullrate``    PASS     +14.5 / +1.4     +115.2 / +12.9   +281.9 / +1.4
======================  =======  ===============  ===============  ==============

The top's thinnest hold at FF is ``reg_addr[2]`` into
``u_control.read_word[14]`` (+1.4 ps), then ``particle_data`` into the pin
register (+3.0 ps), both port inputs with no minimum delay outside, padded
by the repair after routing to its own reading of 6 ps. Release 2.0's
thinnest, ``potential_data`` into the front end, is not among the top's
five worst hold ends here. The top's worst setup is the force FIFO's
``force_ready`` path.

The project's own checks of the grade's sequence gave the figures below.

=====================================  ==========================================  ======
Figure                                 Pass 3                                      Result
=====================================  ==========================================  ======
Flat timing, func SS setup / FF hold   +21.5 / +4.6 ps                             pass
Flat timing, shift                     +281.3 / +4.6 ps                            pass
Insertion, SS / FF                     595.9 / 421.6 ps at ``u_return.return_      pass,
                                       force[2][32]``, limit 600                   560 missed
Skew, SS / FF                          64.2 / 54.7 ps, limit 100                   pass
Clock slew, SS / FF                    56.5 / 41.2 ps, limit 60                    pass
Port registers from the mean, SS       -25.3 ps, window 30                         pass
Top mean from the die's, SS / FF       +6.5 / -3.8 ps, limit 10                    pass
SRAM clock pins ahead of the mean      -6.9 to 20.1 ps, budget -25 to 40           pass
IR of the levels added, VDD / VSS      1.70 / 1.52%, limit 2.5%                    pass
Top's own IR, VDD / VSS                1.40 / 1.27%, limit 1.5%                    pass
Power (workload)                       slice 23.23, front end 11.79, block         pass
                                       109.09 mW, limit 175
Utilization at placement               slice 51.68%, front end 53.85%              pass
Cells without spares                   190,614, target 188,631                     miss
Hold buffers                           6,302, target 9,106                         pass
Scan wire, slice / front / top         12.277 / 3.525 / 12.336 mm                  top miss
Global-route overflow                  slice 0, front end 1 track, top 0           miss
Spare reach                            34.3 / 47.2 / 46.9 um, limit 50             pass
SLVT share                             4.9 / 6.2 / 16.3%, limit 28%                pass
Scan shift, four-state, reset starts   every chain and run                         pass
SRAM clock gates, floorplan, spares    every level                                 pass
=====================================  ==========================================  ======

Against release 1.3 (22.51, 11.49 and 104.42 mW) the slice draws 3.2%
more and the whole block 4.5% more on the workload. The hold buffers by
class are given below (``scripts/hold_classes.py``).

=============  ==========  ===========  ==========  ===============  ======  =====
Level          SRAM input  Scan input   Data input  Partition input  Other   Total
=============  ==========  ===========  ==========  ===============  ======  =====
``pme_slice``  366         35           727         0                60      1,188
``pme_front``  84          16           236         0                199     535
``pme_top``    0           39           711         159              106     1,015
=============  ==========  ===========  ==========  ===============  ======  =====

The cells miss by 1,983. Each slice adds 4,136 cells in layout over its
synthesized 37,789, where release 2.0's added 3,613 (repair buffers +416,
hold buffers +114, clock tree +84), so four slices take about 2,100 more
than the target's rule, which counts only the synthesized growth. The
front end's overflow is one M3 track at its east pin edge (21.7 to
23.9 um, 95.8 to 98.0 um), on an edge with free tracks (GRT-9010), and the
front end routes with no violation.

The insertion of pass 3 is 18.3 ps later than pass 1's on the same trunk
and partitions. Pass 3's top has the same count of clock tree, trunk and
delay cells, and no repair buffer on a clock net. Its latest registers,
``u_return.return_force[2][*]``, hang on a gated branch below the top's tap
whose delay buffer is a BUFx2 driving 20 fF (112 ps of slew, 71 ps of
delay at SS). The cause of the difference from pass 1 was not traced
further.

8. Function at four lanes
-------------------------

The locked testbench passes unchanged on the derivative's RTL in every run,
in sign-off and in ``make signoff GRADE=fullrate``. The workload run gives
deposit 4.0 and gather 3.0 cycles per particle with 4 weighting lanes,
a gather latency of 21 cycles, density 1.0 and potential 2.0 cycles per
beat. No check of the bench assumes two lanes. The grade's extra bench
(``idle_deposit``, ``idle_gather``) passes, and the quiet window checker is
silent on the derivative's RTL and fires on a copy with a window of 1.
Coverage is 885 of 885 lines and 247 of 248 branches, and the mutants kill
29 of 30 in all modules and 18 of 20 in the control logic. Four mutants
fell in lanes 2 and 3 and were killed; no mutant landed in lane 3's
accumulator, and sign-off's coverage counts a module's instances as one.
The grade's three survivors survive here too, and their proofs by the
equivalence tool at the ports ended undecided, so they are open
(``runs/fullrate_mutants.rst``).

9. Releases 1.3 and 2.0
-----------------------

Every file that the derivative changed and that releases 1.3 and 2.0 also
read is a make include, a script or a document: ``tools/flow.mk``,
``tools/top.mk``, ``tools/grade_sim.mk``, ``mk/grade.mk``, the root
``Makefile``, ``scripts/outlines.py``, ``scripts/spare_plan.py``,
``scripts/check_targets.py``, ``scripts/hold_classes.py`` and
``scripts/grade_designs.py``. No RTL, constraint, synthesis script or layout
setting of either release changed. The equivalence tool was used, not a
rebuild to final DEFs: ``make release-netlists
RELEASED_BUILD=<release 2.0 build>`` synthesized all six netlists of the
two releases again from a clean clone of ``50e8026``, found each byte-equal
to its released netlist, whose digests stand in
``runs/released_netlists.sha1``, and proved each equal register by register
(exit 0 for all six; the top with its partitions as boxes from their
released timing views). The proof was seen to fail on the derivative's front
end against release 2.0's (exit 1, a register without partner). The grade's
design files still agree with its source lists.

10. RTL freeze
--------------

No path of the first full pass fails, at sign-off or in flat timing, so no
path needs an RTL cut, and the derivative's RTL has not changed since the
first synthesis. The clock tree trial, however, missed 560 ps (577.6 ps at
its best), so the RTL freeze is not declared, and the outlines stay the
trial's. Were the outlines sized now from the placed area measured on this
RTL (slice 6,253.0 um2, front end 1,199.1 um2), the relation would give a
slice die of 236.952 x 122.040 um, a front end of 26.256 x 256.080 um and a
top of 536.160 x 268.080 um.

11. Misses and open items
-------------------------

The misses below stand in ``signoff/pending``.

* ``fullrate_clock_trial``: the clock tree trial's insertion is 577.6 ps at
  SS against 560 ps (first full pass 595.9 ps), and the freeze waits on it.
* ``fullrate_cells``: 190,614 cells without spares against 188,631.
* ``fullrate_scan_wire``: the top's scan wire is 12.336 mm against
  9.170 mm.
* ``fullrate_overflow``: the front end's global route ends with one track
  of overflow.

These are met but thin: the top's hold at FF (+1.4 ps on the register port
inputs), the clock slew (56.5 ps against 60) and the insertion of the first
full pass (595.9 ps against 600). The three mutant survivors are open.
Nothing of the trial was run at TT alone, and DRC ran on sign-off's drawn
windows.
