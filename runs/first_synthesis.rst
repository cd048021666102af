..
   ============================================================================
   first_synthesis.rst : first synthesis of every level and lane count
   ============================================================================

First synthesis
===============

1. Result
---------

The first synthesis of the full RTL put the bank slice at 39,537 cells with
four weighting lanes and at 28,367 cells with two. Two lanes come nearer the
23,000 cells per slice that the plan estimates, by 5,367 cells against
16,537, so two lanes are the count to keep (``WEIGHTING_LANES = 2``). Gather then takes one
particle per 6 cycles, which the requirements accept. Neither count was
padded or cut: the difference is the two extra lanes of three 32 x 16
multipliers, their accumulators and the per-lane registers, as the review
foresaw (DR-4).

2. Setup
--------

Every level was built from ``rtl/`` by synthesis at the slow corner
(``tools/synth.tcl``), with LVT read first and RVT and SLVT allowed, the
fakeram Liberty last, registers kept by name and polarity, the instantiated
clock gates kept, and DFFHQx4 barred. The constraints were
``constraints/NAME.sdc`` (833 ps, 25 ps setup uncertainty, 5% derate). The
top was built with ``pme_slice`` and ``pme_front`` as black boxes, so its
count is the top's own logic. The two-lane slice was built from a copy of
``rtl/pme_pkg.sv`` under ``build/`` with only ``WEIGHTING_LANES`` changed.

3. Counts and areas
-------------------

The table gives the figures of the first run of each level. Cells include the
SRAM macros. The standard-cell area is from Liberty, without scan, taps or
repair, and the slack is synthesis's own estimate of the layout.

====================  ======  =========  ==============  ==============  =========  ==========
Level                 Cells   Registers  Cells (um2)     Macros (um2)    SLVT       Slack (ps)
====================  ======  =========  ==============  ==============  =========  ==========
pme_slice, 4 lanes    39,537  5,319      5,530.4         8,255.6         3.2%       -37
pme_slice, 2 lanes    28,367  4,376      4,052.4         8,255.6         3.6%       -20
pme_front             6,459   1,357      937.8           2,063.9         6.1%       -15
pme_top (own logic)   7,219   3,184      1,341.1         none            1.8%       -13
====================  ======  =========  ==============  ==============  =========  ==========

The latest paths of the estimate end at output ports (``part_force``,
``dr_rdata``, ``particle_ready``, ``force_data``), whose 500 ps budget the
estimate cuts by the expected clock tree depth. These were met once placed.
The front end came in well under its estimate of 18,000 cells.

4. Vt mix
---------

A first build with the library's default price of leakage used SLVT for
62% of the slice's cells and missed the clock by 80 ps on the bank's weight
former. The price of the leakiest twin was raised to 0.5 (``leak_price``),
which brought SLVT to 2 to 6% at every level.
The synthesis target fails when SLVT exceeds 28% (``tools/vt_share.sh``).

====================  ==========  ======  ===========
Slice build           Leak price  SLVT    Slack (ps)
====================  ==========  ======  ===========
Default               0.04        61.8%   -80
Trial                 0.3         32.4%   -105
Trial                 1.0         10.7%   -166
Kept                  0.5         3.2%    -37
====================  ==========  ======  ===========

The first three rows were built on an earlier state of the slice RTL, so
their slack is not comparable with the last.

5. Outlines
-----------

The package has since been set to two lanes. The outlines in
``flow/*/config.mk`` come from ``scripts/outlines.py`` on the areas of the
first placement at two lanes, with scan, taps and port buffers in, so that
the placed utilization lands on its target. The relation is held on the die
outlines, which the top places, and each core is its die less a margin of
1.08 um. The table gives the cores of each run (runs as in the placement
record). Runs 1 to 3 were sized with the relation on the cores.

==========================  ======================  ======================  =====================
Areas                       Slice core (um)         Front core (um)         Used
==========================  ======================  ======================  =====================
Plan's first estimate       208.6 x 111.6           39.3 x 235.2            no
Synthesis, 4 lanes          231.120 x 118.260       23.328 x 248.400        runs 1 and 2
Synthesis, 2 lanes          216.000 x 111.240       25.056 x 234.360        run 3
Placement, 2 lanes          220.050 x 112.860       25.488 x 239.760        run 4, kept
==========================  ======================  ======================  =====================

The front end is much narrower than planned, because its logic came to a
third of the estimate while its three row buffers did not shrink.
