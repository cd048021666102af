..
   ============================================================================
   grade_slice_rounds.rst : slice datapath rounds of the 1.3 GHz grade
   ============================================================================

Slice datapath at 769 ps
========================

1. Result
---------

The grade's bank slice keeps release 1.3's lanes, slice sum and bank
schedule, with two changes outside the bank. The lane multipliers end their
cycle in carry-save form (``rtl/1300/pme_slice_lane.sv``), and the x-y weight
products take a gated particle stage ahead of the held registers
(``rtl/1300/pme_slice.sv``). The particle stage is the slice's one added
gather stage, so the slice segment grows from 13 to 14 cycles and the
gather latency from 21 to 22. The slice's ports are unchanged.

The grade testbench passed every run on the merged RTL at 0.769 ns, with the
1.3 bank carrying the saturation change and the 1.3 top carrying the counter
change. Its figures are listed below.

====================================  ========  =========
Figure                                1.3 RTL   Grade
====================================  ========  =========
``deposit_cycles_per_particle``       4.000     4.000
``gather_cycles_per_particle``        6.000     6.000
``weighting_lanes``                   2         2
``gather_latency_cycles``             21        22
``density_cycles_per_beat``           1.000     1.000
``potential_cycles_per_beat``         2.000     2.000
====================================  ========  =========

The runs were workload, saturate, counters, faces, cluster, backpressure,
regport, reset, random and force_scale, all PASS in both columns.

2. Setup
--------

Every round was synthesized at the slow corner by the flow's synthesis
script with two threads, from a copy of ``constraints/pme_slice.sdc`` under
``build/`` whose functional period was 769 ps. Port budgets, uncertainty and
derate were left as in release 1.3. The baseline is release 1.3's slice RTL
with the saturating bank, built the same way. Slacks in sections 3 and 4 are
synthesis's register-to-register timing (``report_checks``), which counts
wires by fan-out and leaves buffering of large fan-outs to the layout. Runs
of the same RTL differed by up to 25 ps on the lane's low-carry flags.

3. Rounds
---------

The worst slack of each start and end group is given in picoseconds for each
round. A blank entry had more than 25 ps of slack or did not exist.

=============================================  ======  ======  ======  ======  ======  ======
Group                                          1.3     R1      R2      R3      R4      R6
=============================================  ======  ======  ======  ======  ======  ======
``particle_wy_q`` to ``held_wxy``              -31.3           -36.4   -26.0   -43.0
``particle_wx_q`` to ``held_wxy``              -22.2   -22.7   -37.0   -19.0   -9.9
``particle_wx_q`` to particle stage                                                    -6.7
particle stage to ``held_wxy``                                                         +13.3
lane ``operand_a`` to partial registers        -29.4   +21.1   +19.1   +20.7   +22.7   +14.6
lane ``operand_b`` or digits to partials       -26.3   -105.8  +6.8    +23.3           +8.8
lane operands to low carry (3 per lane)                -22.5   -20.4   -42.4   -31.7   -42.1
lane partials to sum or slice sum              +12.3   -42.4   -18.6                   +21.7
lane ``sum`` to ``part_force``                                                         +22.5
=============================================  ======  ======  ======  ======  ======  ======

R1 replaced the two 33 x 8 halves and their carry-propagate adders by a
radix-4 multiplier whose sum and carry rows were registered, with one
accumulator shared by the lanes. The rows were sign-extended in full, and the
shared sign bits drove six compressors each (slew 264 ps), so the multiplier
missed by 106 ps. The accumulator's five rows cost three compressor levels and
the adder, 42 ps too many.

R2 extended each row by its inverted sign bit and summed the rows' constant
offsets into ones on row 0, which cut the multiplier to +6.8 ps. The shared
accumulator still failed by 18.6 ps, so R3 returned to a sum per lane, each
taking its term through one compressor and the slice sum as in release 1.3.
R3 also registered the weight as radix-4 digit selects, taking the encoder
out of the multiplier cycle. The carry out of columns 15:0, formed behind
the last compressor, became the worst lane path (-42.4 ps).

R4 kept that carry as the carry of columns 7:0 with the generate and
propagate of columns 15:8, resolved by one gate in the next cycle. This
gained 10 to 24 ps on those six flags in the runs made, within the spread
between runs.

In the x-y weight products, two 16 x 8 halves with their own adders (R5)
missed by 61 ps, because the adder alone took 230 ps. R6 reduced the three
16 x 16 products to carry-save form into the particle stage and added them in
the next cycle, where 13 ps remain with the smallest adder synthesis chose.

4. Size
-------

The sizes of the baseline and of the kept round (R6) are compared below, both
with the saturating bank.

==========================  ==========  ==========  ==========
Figure                      1.3 RTL     R6          Change
==========================  ==========  ==========  ==========
Cells after synthesis       29,228      28,406      -822
Registers                   4,376       4,627       +251
Cells after placement       31,326      30,726      -600
Cell area placed (um2)      4,697.5     4,779.0     +1.7%
SLVT placed                 19.7%       8.4%
Worst slack placed (ps)     +33.4       +18.4
==========================  ==========  ==========  ==========

The particle stage holds 211 of the added registers (mass, indices, z weights
and the 147 bits of the carry-save products) and the lane digit selects 54.
The lanes' 33 x 8 partial registers (76 bits a component) gave way to
65 bits a component in carry-save form.

5. Placement
------------

Both slices were placed at 769 ps by the layout flow with ideal clocks and
two threads. Every grade endpoint listed within 5 ps of the worst belongs to
the bank's former (``partial_low_q``, ``partial_high_q``) or its accumulate
loop (``pending_q``, ``lower_sum_q``), and no slice path outside the bank was
among them, so those paths have at least +23 ps. The release 1.3 RTL also
placed without a failing endpoint, with the lane's ``partial_high_q`` worst
at +33.4 ps, but it spent 19.7% SLVT on it against 8.4% here.

6. Open items
-------------

Placement with ideal clocks does not show the loss that release 1.3's routed
slice had at 769 ps (-42.8 ps on the same lane paths), so the margin of these
paths must be read again after routing with extracted parasitics. The
reset's paths into the clock gates' enables (-13.2 ps in that study) were not
changed here, as they follow the reset's port budget, and they did not appear
at synthesis or placement with release 1.3's budget of 300 ps.

The particle stage was taken on synthesis timing, before the placed figures
were known. A slice with the lane changes alone was placed afterwards
(section 7), and it met the weight products with +24.8 ps. Whether the stage
is kept must be decided on the routed slice.

The lanes' low-carry flags remain the worst grade paths at synthesis (-42 ps
in R6), although they met after placement.

7. Lanes without the particle stage
-----------------------------------

The slice was also synthesized and placed with the new lanes and release
1.3's ``pme_slice``, so without the particle stage. The figures are compared
with the kept round below.

==========================  ============  ==========
Figure                      R6            Lanes only
==========================  ============  ==========
Cells after synthesis       28,406        28,199
Registers                   4,627         4,388
Cells after placement       30,726        30,792
Cell area placed (um2)      4,779.0       4,694.3
SLVT placed                 8.4%          13.6%
Worst slack placed (ps)     +18.4         +24.7
Worst ``held_wxy`` (ps)     +23 or more   +24.8
Gather latency (cycles)     22            21
==========================  ============  ==========

Without the stage the worst placed endpoints were the bank's
``partial_high_q`` (+24.7 ps) and ``held_wxy`` (+24.8 ps), and the lanes
were not among the 20 worst (+31 ps or more). The testbench was not run on
this combination, but the lanes passed it in R6 and keep release 1.3's
ports.
