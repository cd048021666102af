..
   ============================================================================
   release_2_0.rst : release run of 2.0, the 1.3 GHz grade beside 1.3
   ============================================================================

Release 2.0
===========

1. Result
---------

Release 2.0 is the speed grade at 1.3 GHz (769 ps) with both late changes in
its RTL, signed off beside release 1.3. It is commit ``7fe99a2``. Against
the grade's closure pass at ``e7609b5`` it changes the grade top's hold
repair after routing, which pads with SLVT buffers alone (section 3), adds
the grade's hand-off targets with a read-back of every view (section 5),
and drops the two pending rows that the hold repair closed.

The release run was made on a clean clone of ``7fe99a2`` with an empty
build folder, standing beside the project's lock folder (``signoff lock``
passed). Two runs followed one another:

* ``make signoff SIGNOFF_RECORD=--record`` started at 14:46:46 UTC on
  2026-12-26 and ended after 71 minutes 25 seconds with exit status 2.
* ``make signoff GRADE=1300 SIGNOFF_RECORD=--record`` started at 15:58:11
  UTC and ended after 43 minutes 45 seconds with exit status 2.

Each ended with status 2 because its top's scan wire misses its limit, as
the rows ``scan_wire`` and ``grade_scan_wire`` of ``signoff/pending``
state. Every other check passed. ``make handoff GRADE=1300`` (77 seconds)
and ``make handoff-flat GRADE=1300`` (32 seconds) then passed on the same
build. ``runs/signoff.csv`` was committed from the two runs, and
``runs/signoff_2_0/`` holds short excerpts of the grade configurations'
sign-off output.

The table gives each step and its result.

==================================  ==========================================
Step                                Result
==================================  ==========================================
``pme_slice``, ``pme_front``        SIGNOFF PASS, 28 checks each
``pme_top``                         SIGNOFF PASS, 29 checks
``pme_slice_eco``                   SIGNOFF PASS, 29 checks
``pme_top_eco``                     SIGNOFF PASS, 29 checks
``pme_top_metal``                   SIGNOFF PASS, 30 checks
Release 1.3's own checks            pass, except the top's scan wire
                                    (12.752 mm, limit 9.170 mm)
``pme_slice_1300``                  SIGNOFF PASS, 28 checks
``pme_front_1300``                  SIGNOFF PASS, 28 checks
``pme_top_1300``                    SIGNOFF PASS, 29 checks (goals included)
Grade spare plan and check          pass at every level
Grade flat timing and clock         pass in ``func`` and ``shift`` at SS and FF
Grade targets check                 pass (utilization, outline, channels,
                                    SLVT, levels' IR, cells, hold buffers)
Grade floorplan, pins and scan      pass at every level
Grade SRAM clock check              pass
Grade scan wire                     fails on the top (13.613 mm, limit
                                    9.170 mm), passes on the partitions
Grade global-route overflow         pass, 0 tracks at every level
Grade scan shift                    every chain of every level passes
Grade four-state, reset starts      pass
Grade bench, counters               every run passes
Runs that must fail on 1.3's RTL    counters and saturation runs fail, as
                                    they must
``make handoff GRADE=1300``         every view built and read back
``make handoff-flat GRADE=1300``    pass in both modes at SS and FF
==================================  ==========================================

2. Release 1.3 beside the grade
-------------------------------

The first run rebuilt release 1.3. Its final DEFs of the slice, the front
end, the top, the ECO slice and the metal top are byte for byte equal to
those of release 1.3's own release run at ``aaa448e``, and every figure
that it recorded for the six configurations is equal to that run's, so
release 1.3 stands at its own figures (``runs/release_1_3.rst``).

3. Particle pin register hold
-----------------------------

The closure pass left the top 12.5 ps short of hold at FF on the particle
pin register (129 ends), and flat timing 10.6 ps short, with 5 to 25 ps of
setup at SS on the same ends. Every end lay within about 1.5 ps of what
buffers could fill, weighing the setup left at SS against the hold missed
at FF by the buffers' SS to FF delay ratio. The repair after routing had
padded these inputs with RVT buffers (``BUFx2`` and ``BUFx4``), and its
rounds stopped once more padding cost the setup margin. Its log of the
closure pass read:

::

   Round 1 kept: setup slack 5.938, total 0.000, hold slack -13.693, pins at or over limits 1707.
   Round 2 kept: setup slack 5.940, total 0.000, hold slack -13.763, pins at or over limits 1696.

The delay of a buffer in the kit's Liberty grows from FF to SS by 1.86 to
1.90 times for RVT, 1.70 to 1.76 for LVT and 1.60 to 1.67 for SLVT (cell
rise at 10 ps input slew and 10 fF). With the 5% derates, a picosecond of
hold at FF costs about 2.1 ps of setup at SS with RVT buffers and 1.8 ps
with SLVT ones. The grade top's repair after routing now pads with SLVT
buffers alone (``flow/1300/pme_top/hold_cells.tcl``). On a copy of the
closure pass's build, with the top's steps from the clock tree on run
again, the repair's log read:

::

   Round 1 kept: setup slack 2.408, total 0.000, hold slack -7.310, pins at or over limits 1710.
   Round 2 kept: setup slack 7.380, total 0.000, hold slack 1.656, pins at or over limits 1700.
   Round 3 kept: setup slack 9.319, total 0.000, hold slack 1.682, pins at or over limits 1699.

and flat timing passed at +8.8 ps setup at SS and +5.0 ps hold at FF. The
worst hold is now on ``force_ready`` into the force FIFO, and the pin
register's worst, ``held_data[91]``, keeps +5.1 ps behind five SLVT
buffers:

::

    7.3  327.4 v particle_data[91] (in)
   15.2  342.6 v input140/Y (BUFx2_ASAP7_75t_R)
   12.2  354.8 v hold9062/Y (BUFx4_ASAP7_75t_SL)
   12.7  367.5 v hold9063/Y (BUFx4_ASAP7_75t_SL)
   12.7  380.2 v hold9064/Y (BUFx4_ASAP7_75t_SL)
   12.7  392.9 v hold9065/Y (BUFx4_ASAP7_75t_SL)
    9.1  402.0 v hold9066/Y (BUFx2_ASAP7_75t_SL)
          5.1   slack (MET)

The release run's top is byte for byte the top of that trial, since the
flow ran the same steps from a clean build. The figures of the grade top
before and after are given below, from the closure pass and the release
run.

===============================  ====================  ====================
Figure                           Closure, e7609b5      Release 2.0, 7fe99a2
===============================  ====================  ====================
``pme_top_1300`` verdict         OPEN (slack)          PASS
Top setup SS / hold FF, func     +6.6 / -12.5 ps       +7.5 / +2.0 ps
Flat, func SS / FF               +5.4 / -10.6 ps       +8.8 / +5.0 ps
Flat, shift SS / FF              +247.9 / -10.6 ps     +247.9 / +5.0 ps
Hold buffers, top                874                   1,169
Hold buffers, whole design       5,561                 5,856
SLVT cells, top                  1,550 (11.0%)         2,636 (18.4%)
Cells without spares             146,304               146,601
Power, top with partitions       115.62 mW             115.66 mW
===============================  ====================  ====================

The top's hold buffers grew by 295, on the register data inputs of the
pin register (96 before, 663 after, ``scripts/hold_classes.py``), since an
SLVT buffer gives less delay than an RVT one of the same size. The whole
design stays 1,144 under its limit of 7,000. The top's SLVT cells grew by
1,086, more than its hold buffers, since every buffer that the repair
after routing adds or sizes is now SLVT, and the top stays at 18.4% against
the limit of 28%. The worst hold at FF of the
top's sign-off is now on ``potential_data[35]`` into the front end
(+2.0 ps), and its worst setup at SS on ``particle_data[61]`` into the pin
register (+7.5 ps).

4. Sign-off of the grade
------------------------

The sign-off slack of each grade configuration is given below by mode and
corner, setup then hold, in ps, from each configuration's report.

==================  ==============  ==============  ==============  ==============
Configuration       func SS         func TT         func FF         shift SS / FF
==================  ==============  ==============  ==============  ==============
``pme_slice_1300``  +11.1 / +25.4   +78.5 / +13.9   +113.1 / +7.0   +9242.1 / +7.0
``pme_front_1300``  +48.2 / +34.3   +74.8 / +20.1   +89.9 / +12.1   +9279.2 / +12.1
``pme_top_1300``    +7.5 / +17.8    +85.4 / +11.5   +119.3 / +2.0   +251.5 / +2.0
==================  ==============  ==============  ==============  ==============

The top's setup in ``shift`` is the reset's recovery check into the
synchronizer. The levels' other figures from the same reports and from the
project's checks of the grade's sequence are given below.

==============================  ==============  ==============  ==============
Figure                          Slice           Front end       Top
==============================  ==============  ==============  ==============
Power                           24.72 mW        12.50 mW        115.66 mW,
                                                                with partitions
Static IR, worst rail           0.27%           0.38%           0.93%
Placed cells                    31,480          8,553           14,336
Utilization at placement        51.96%          53.20%          -
SLVT share                      6.5%            10.8%           18.4%
Hold buffers                    1,074           391             1,169
Scan wire                       10.450 mm       3.581 mm        13.613 mm
Global-route overflow           0               0               0
Spare reach                     31.3 um         47.1 um         46.6 um
==============================  ==============  ==============  ==============

Flat timing across the levels gives +8.8 ps setup at SS and +5.0 ps hold
at FF in ``func``, +247.9 ps and +5.0 ps in ``shift``. The clock tree
check reads an insertion of 562.0 ps at SS and 401.0 ps at FF, a skew of
47.1 and 39.3 ps, a clock slew of 58.2 and 48.4 ps, SRAM leads of -5.7 to
21.2 and -6.3 to 14.8 ps, the 412 port registers within 10.8 and 8.1 ps of
the top's mean, and the top's mean +0.7 and -2.0 ps from the die's. The
levels' drops add to 1.16% on VDD and 1.32% on VSS. The cells without
spares are 146,601 against the grade's target of 147,284, with 2,208 spare
cells, and the hold buffers 5,856 against 7,000. The sign-off bench gives a
gather latency of 24 cycles, deposit at 4.0 cycles per particle, gather at
6.0 at 2 lanes, density at 1.0 cycle per beat and potential at 2.0.

5. Hand-off views of the grade
------------------------------

``make handoff GRADE=1300`` built the views of ``pme_slice_1300``,
``pme_front_1300`` and ``pme_top_1300`` into ``build/1300/handoff/`` (GDS,
the top's merged with its partitions, LEF, Liberty at SS, TT and FF, the
netlist, SPEF at each corner and the SDC of each mode), each Liberty view
in a session of its own with one corner loaded. Each view was then read
back by the tool that takes it:

* the written SDC of each mode gave the source constraints' worst setup
  and hold slack at SS to 0.01 ps on the routed database, in the timer;
* each Liberty view, wired into a wrapper, had a path into a register
  check and one from the clock to an output at its corner, in the timer;
* each partition's LEF had the outline and pin shapes of the master in the
  top's layout, and every configuration's LEF, read by the router with the
  netlist linked against the kit's cells, had every port of the netlist as
  a pin with its direction, and no other pin;
* at each corner the timer read the SPEF onto the linked netlist (the top's
  own and each partition's under its instance) and found every driver with
  a load annotated;
* each partition's cell in the top's GDS had the shapes of the partition's
  own GDS.

Some lines of the read-back are given below.

::

   abstract pme_top: 512.400 x 256.200 um, 498 pins, each a port of the netlist with its direction
   netlist pme_top: linked, 484663 leaf cells
   PASS pme_top fast: abstract, netlist and 6 parasitics files read back, every driver with a load annotated
   PASS build/1300/handoff/pme_top_1300/pme_top_func.sdc: same setup and hold slack as the source constraints
   PASS build/1300/handoff/pme_top_1300/pme_top.gds: pme_slice equals build/1300/handoff/pme_slice_1300/pme_slice.gds

The leaf cells of the linked netlists include fillers, taps and
decoupling cells. The read-back of abstract, netlist and parasitics
(``flow/handoff/readback.tcl``) was seen to fail on a copy of the slice's
abstract with one pin renamed and on a copy of its typical SPEF with one
loaded net removed. ``make handoff-flat GRADE=1300`` linked the views'
netlists and parasitics and gave the same worst slack as ``make
flat-timing`` in both modes at SS and FF.

6. Open and unchecked
---------------------

* The top's scan wire misses its limit in both releases (12.752 mm in 1.3,
  13.613 mm in the grade, against 9.170 mm) and stays in
  ``signoff/pending``, so neither release is signed off in full.
* The grade top's hold at FF is +2.0 ps at sign-off and its setup at SS
  +7.5 ps, both on port inputs with no minimum delay outside.
* Release 1.3's hand-off views were not built again in this run; their
  sources are byte for byte those of release 1.3's run, in which ``make
  handoff`` and ``make handoff-flat`` passed.
* The SS to FF ratios of the buffers come from the kit's Liberty tables at
  one slew and load; the run's paths were not broken down by cell.
