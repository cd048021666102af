..
   ============================================================================
   grade_closure.rst : layout closure of the 1.3 GHz grade
   ============================================================================

1.3 GHz grade, closure on the frozen outlines
=============================================

1. Runs
-------

The starting point is the full pass on the frozen outlines at ``1614bcb``
(``runs/grade_pass_3.rst``). The closure pass is one ``make signoff
GRADE=1300 SIGNOFF_RECORD=--record`` on a clean clone of ``e7609b5`` with an
empty build folder, which ran 45 minutes 0 seconds and ended with exit
status 2 on the misses of section 8. Its figures stand in
``runs/signoff.csv``. An earlier
clean pass at ``993db58`` gave the same layouts and the same figures, and
failed the slice only on its configuration's port entry for the broadcast,
which ``e7609b5`` moved ahead of the default entry.

The fixes were judged on trial layouts of the top in the main build folder,
at placement, global route and flat timing (4 threads, flat timing by
``scripts/flat_timing.tcl`` on the routed levels). The trials ran on states
between the commits and are named T1 to T24 below. Their figures are single
samples: a change anywhere in the top moved its worst setup or hold by 10 to
30 ps from trial to trial. The slice's closure has a record of its own
(``runs/grade_slice_closure.rst``), and the function checks have theirs
(``runs/grade_mutants.rst``).

2. Sign-off before and after
----------------------------

The verdicts and slacks of both passes are given below, setup at SS and
hold at FF in ``func``, in ps.

==================  ==========================  ==========================
Configuration       Frozen outlines, 1614bcb    Closure, e7609b5
==================  ==========================  ==========================
``pme_slice_1300``  FAIL, -0.8 / +5.0           PASS, +11.1 / +7.0
``pme_front_1300``  PASS, +48.2 / +12.1         PASS, +48.2 / +12.1
``pme_top_1300``    FAIL, -23.3 / -1.9,         FAIL, +6.6 / -12.5
                    levels
==================  ==========================  ==========================

The project's own checks of the grade's sequence compare as follows.

==============================  ====================  ====================
Figure                          1614bcb               e7609b5
==============================  ====================  ====================
Flat timing, func SS / FF       -14.3 / +3.9 ps       +5.4 / -10.6 ps
Insertion, SS / FF              607.5 / 425.7 ps      562.1 / 401.1 ps
Top's mean after die's, SS      +11.5 ps              +0.9 ps
Skew, SS / FF                   77.9 / 63.5 ps        47.2 / 39.2 ps
Clock slew, SS / FF             52.4 / 41.9 ps        58.2 / 48.4 ps
Global-route overflow           slice 4, top 1        0 at every level
Cells without spares            149,518               146,304
Hold buffers                    8,789                 5,561
Top scan wire                   12.798 mm             13.613 mm
==============================  ====================  ====================

3. Slice broadcast budget
-------------------------

The slice failed by 0.8 ps on 8 ends from ``bc_mass`` to its particle
registers, with 530 ps of the cycle given to the top. Flat timing of the
pass at ``1614bcb`` showed why the share had stayed large: the banks of the
east slices were not beside their slices. The placer drew their registers
to the x select in the west of the central channel (``xhi_q`` of slice 1 at
x = 147 um, its pin at x = 484 um), and the field then crossed the channel
in the bank's cycle, up to 579 ps after the top's mean clock arrival at the
slice pin.

Two placements were tried. Regions in the channel in front of each slice
(T2) fenced off the repeaters of the other wires there, and the density read
from slice 1 missed by 103 ps, with 19 tracks of overflow. Moving each bank
register and the gates between it and the slice onto the channel side of
its slice pins after global placement (T3, T9, kept) left the fields
arriving 122 to 202 ps after the mean at SS. The top's share became 250 ps
(202 ps and 48 ps for placement) and the slice's 519 ps. The slice's
constraints and its sign-off configuration carry the new share, and the
slice passes at +11.1 ps. The whole path passes in flat timing, and the
top's ``levels`` check passes.

4. Register port
----------------

The top failed setup by 23.3 ps from ``reg_addr[5]`` to
``u_control.ctl_mode`` (147 ends, 128 of them ``particle_data`` into the
pin register). The worst path was almost all cells, with little wire:

::

    330.0  886.9 v input external delay
     16.9  903.8 v reg_addr[7] (in)
     21.6  925.4 v input221/Y (BUFx6f_ASAP7_75t_SL)
     43.0  968.4 v _10937_/Y (OR4x1_ASAP7_75t_SL)
     ...   eleven gates of compare and next state
     20.5 1209.3 ^ _11653_/Y (AND3x1_ASAP7_75t_SL)
            1209.3   data arrival time
    460.8 1229.8   clock network delay (propagated)   (capture, early)
    556.9          clock network delay of the mean register (launch, late)

The capturing register sat 6 ps before the mean, but the derates on both
insertion delays took about 95 ps, so the 330 ps outside left about 290 ps
for 300 ps of gates. The u_control registers
already sit in their region at the register pins, so neither a region nor
moved pins would shorten the gates. The RTL was changed
(``8845dbd``): the next state of the control registers is formed twice from
registers and write data, and the write decode selects last. The read word
and the read are registered apart, because the hold padding of the read's
short select paths had landed on the read enable that the address compare
drives (T5: ``reg_addr`` to ``reg_rdata`` -90.1 ps). The locked testbench,
the grade bench, four-state and reset starts pass on the new RTL, and
sign-off's equivalence proves the layout equal to it. From T8 on, no
register port path was among the worst.

The hold of the same inputs was left to the repair after routing for the
data buses only, and that repair now reads the port delays at each corner's
own mean register, as sign-off does (``flow/1300/pme_top/port_reference.tcl``).
The control inputs are repaired at the tree again, since ``force_ready``
missed hold by 22.7 ps into the FIFO's empty flag when left to the repair
after routing (T20).

5. Force FIFO, insertion and register mean
------------------------------------------

The whole FIFO (entries, head, gates and the logic of their next states,
found by name and by its cone) lies in one region of the west channel at the
force pins, sized for its 514 um2 of cells at 65% of the channel's rows and
clear of the central channel's mouth (``flow/1300/pme_top/regions.tcl``).

=====================  ==============  ==============  ==============  ==============
Trial                  Overflow        Insertion SS    Top mean SS     Top scan wire
=====================  ==============  ==============  ==============  ==============
T1, region at 45%      327 tracks      not routed      not routed      not routed
T9, no region          0               614.0 ps        +18.8 ps        not read
T10, region at 65%     2               584.4 ps        +5.3 ps         11.913 mm
T22, region at 55%     0               router stopped  n.a.            n.a.
                                       at 1,019
                                       violations
T23, 65%, clear of     0               562.1 ps        +0.9 ps         13.613 mm
the mouth (kept)
=====================  ==============  ==============  ==============  ==============

At 45% the region took the whole west channel, and the cells that it
displaced filled the west edge's strip over the force pins, where 327
tracks overflowed. With the region, insertion and the top's mean pass at both
corners in the closure pass, and the FIFO entries are no longer the latest
registers (the latest is the front end's at 562.1 ps). No ``force_ready``
path is among the worst in flat timing, whose worst ends at SS are the pin
register's (+5.4 ps) and then the FIFO's own write selects (+16.9 ps). In the closure pass the
FIFO's 1,017 entry registers lie within 8.2 x 92.1 um on 36 clock leaves,
where release 1.3's spread over 207 x 58 um on 84 leaves (read from the
final DEF). The top's scan wire still misses. The chains are stitched by place
after global placement, and the FIFO's compact block did not shorten the
links that leave the top's other clock leaves, which the review of release
1.3 found to be the cause (13.613 mm against 9.170 mm, best 11.913 mm at
T10). Measured from cell to cell in the final DEF, the 1,111 links between
the FIFO's own flops take 3.181 mm, and the 4 links into the FIFO from other
flops 0.122 mm, so the FIFO's tall column, not its entry, holds its share.

6. Global-route overflow
------------------------

The slice's 4 tracks lay at x = 62 um, y = 96 to 106 um on M2 and M4, in the
rows above the force SRAMs that carry every wire across the west banks. The
slice holds those rows to 60% in global placement (slice record), and its
final report reads 0. The top's tracks moved from run to run along the
central channel at the M5 strap columns (x = 118.6, 242.8 and 264.5 um),
whose via stacks take M2 to M4 tracks. Nets between the two columns of
slices (405 in the closure pass) are routed on M6 and M7, and the central channel keeps no
reserve on M2 and M4. Lifting every net over 100 um (695 nets) also cleared
the overflow but cost 52.5 ps of setup on a gate-driven net (T15), so only
the crossing nets are lifted. Every level's final report reads 0.

7. Hold buffers and cells
-------------------------

The hold buffers of each level were read by class (``scripts/hold_classes.py``).

===========================  =============  =============  =============
Level, class                 Release 1.3    1614bcb        e7609b5
===========================  =============  =============  =============
Slice, SRAM input            499            721            344
Slice, register data input   622            823            652
Slice, all                   1,280          1,698          1,074
Front end, all               451            391            391
Top, scan input              301            492            49
Top, partition input pin     250            263            117
Top, other (logic input)     129            489            610
Top, all                     905            1,606          874
Whole design                 6,476          8,789          5,561
===========================  =============  =============  =============

The slice grew on its SRAM inputs and register data, the top on scan inputs
and logic inputs. In both, the hold repairs pad with chains of BUFx2 and
BUFx4, since the list of cells not to use bars every xp cell, and the chains
overshoot (a median 33 ps of slack at the density SRAMs' write data against
a margin of 8 ps). The repairs at the tree now take the HB delay cells. The
top's margins came down from the release's 15 ps to 8 ps at the tree and
6 ps after routing, since the grade's repair after routing reads the
constraints on the routed clock, and the padding of the top's scan inputs
fell with the FIFO's region.

The cells target of the grade is 147,284 (specification, section 19.12):
145,000 and the grade's growth at synthesis, +117 per slice, +336 in the
front end and +1,480 at the top. The closure pass has 146,304 cells without
spares, and the targets check holds it to 147,284.

8. Open
-------

- The top misses hold at FF by 12.5 ps on 129 ends, the particle pin
  register (``particle_valid`` and ``particle_data``), and flat timing by
  10.6 ps on the same ends. The inputs have 450 ps outside and no minimum
  delay. The derates on the insertion delays of the mean register and of
  the pin register take about 92 ps at SS and 65 ps at FF, and hold buffers
  cost about 2.9 times their FF delay at SS, so the window is 10 to 30 ps
  short of what buffers can fill, depending on where routing leaves the
  pin register's clock. Three attempts: the data buses left out of the
  tree's hold repairs (T7, setup of these ends +0.3 to +40 ps by run), the
  repair after routing reading each corner's own mean register (T19, hold
  -3.6 to -2.3 ps), and the pin register's clock gate one tree level nearer
  the root (T13, setup +14.8 and hold +0.4 ps flat, but the pin register
  then lay 33 ps before the mean at SS, outside the port registers' window
  of 30 ps, and in the closure's tree the level above lies 41 ps before the
  mean at SS, so it was not kept).
- The top's scan wire, 13.613 mm against 9.170 mm.
- The three mutant survivors of ``runs/grade_mutants.rst``.

The first two items were closed after this pass by padding the top's hold
after routing with SLVT buffers alone (run record "Release 2.0", section
3). The top's scan wire and the mutant survivors stay open.
