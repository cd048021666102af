..
   ============================================================================
   integration.rst : chip integration data of every level
   ============================================================================

===========================
Sussexite-PME integration
===========================

1. Design
=========

Sussexite-PME is delivered as one hardened block, ``pme_top``, of 508.080 x
254.040 um in ASAP7. It holds four bank slices (``pme_slice``, instances
``u_slice0`` to ``u_slice3``) and one front end (``pme_front``, instance
``u_front``), each a hardened partition with its own views, and the top's own
logic in the channels between them. The block has one clock, ``clk``, at
833 ps in the functional mode (``func``) and 10 ns in scan shift (``shift``),
one asynchronous reset, ``rst_n``, and one supply pair, ``VDD`` and ``VSS``.
Its ports, handshakes and registers are specified in the Sussexite-PME
interface document.

Three configurations of the design are handed off, in the six sets of views
of section 9.1. The frozen configuration is the design as signed off. The
ECO configuration carries the late change of saturating accumulation
(Sussexite-PME specification, section 16), applied as an ECO to the routed
slice. It keeps the top's layout, and the ECO slice takes the place of the
slice in all four instances. The metal configuration (``pme_top_metal``) is
the ECO configuration with a second late change, in which the event counters
PARTICLES, CLIPPED and OUTSIDE hold at 0xFFFFFFFF instead of wrapping (the
specification, section 18, and the interface document, section 5.1). That
change is made in the top's metal layers alone, from spare cells already in
its base layers (section 8), so the metal top's own cells, ports, pins and
outline are those of the frozen top. The three configurations have the same
ports, pin map and port budgets.

Every figure below names the run that produced it. Unless a section says
otherwise, the figures are those of release 1.3 and come from the run of
``make signoff SIGNOFF_RECORD=--record`` at commit ``bed1b9b``. In that run
the top was laid out again with the clock tree of section 4.1 and the scan
order given below (run record "Tops' clock slew, scan wire and overflow
brought back"). The slice, the front end and the ECO slice were laid out
from unchanged inputs, and their sign-off figures equal those of the run at
``7af6b69``. The run made the counter ECO in metal on the new top, signed
off all six configurations and ran flat timing and the clock tree check of
all three top configurations. Every configuration gave SIGNOFF PASS, and the
top's global route ended with no overflow. The run ended with exit status 2
after 76 min 48 s on two pending items: the clock slew at the pins of the
clock network (section 4.2) and the top's scan wire of 10.809 mm against the
project's own limit of 9.170 mm. The scan wire does not bear on integration.
The build of the run at ``bed1b9b`` is called the release build below.

Release 1.3 keeps the ports, pins and port budgets of release 1.2. It plans
the front end's spare clusters again, seven in place of six (section 8.1),
and repairs the top's routed hold at a setup margin of 15 ps, so that the
top's hold at the front end's particle inputs is met. One register of the
top decides the reset of every level. The top's clock tree is built with
its cells closer together, and the slices' clock pins are delayed to keep
their registers level with the top's (section 4.1). The top's two scan
chains start and end at their scan ports. Their order weighs a link between
two clock leaves by the branching levels of the tree between them alone,
and moves stretches of up to three flops after its reversals, so scan
patterns must be generated from the netlists of the release build.

Release 1.2 kept the ports and pins of release 1.0. It added clusters of
spare cells to the base layers of every level (section 8), rebuilds the
front end's clock branch (section 4.1), places the clock gate of the front
end's row buffer 0 beside the macro's clock pin, and gives the SRAMs' clock
lead a budget of its own and the clock slew at every sink a check (section
4.2). Every scan chain is ordered as a short path over its flops, and the
front end's timing repair keeps a setup margin of 30 ps. Sign-off figures are read
from each configuration's report (``build/signoff/NAME/report.json``). Flat
figures come from ``make flat-timing`` and the clock tree check on the
routed databases of all three levels, from ``make eco-flat`` for the ECO
configuration and from ``make metal-flat`` for the metal configuration.
The worst paths in section 10 are read from the timing reports that these
targets wrote in the run (``build/pme_top/flat/``, ``build/eco/flat/`` and
``build/metal/flat/``). Figures of the views come from ``make handoff``
(239 s) and ``make handoff-flat`` (60 s), run on the release build after
the run ended, both with exit status 0.

2. Pin map
==========

2.1 Top level
-------------

Every signal pin of ``pme_top`` lies on the west, north or south edge, and
none on the east edge. Pins on the west edge are on M4 (0.084 x 0.024 um)
and pins on the north and south edges on M5 (0.024 x 0.084 um). Each pin is
fixed at the place, layer and shape it had in release 1.0 (67588fc), so the
map below holds for every later layout of the top, the metal top included,
and does not move with the placement. The pin groups are listed below with
their span along the edge, measured from the south-west corner of the die
(508.080 x 254.040 um) to the pin centres.

=====================  ======  =====  ====  =====================  ======  ==================
Interface              Edge    Layer  Pins  Span along edge (um)   Pitch   Ports
=====================  ======  =====  ====  =====================  ======  ==================
Clock and reset        south   M5     2     5.868 to 5.964         0.096   ``clk``, ``rst_n``
Register port          south   M5     75    6.060 to 45.612        0.096   ``reg_*``
Scan                   south   M5     45    45.708 to 507.276      0.096   ``scan_*``
Particles in           west    M4     130   7.596 to 88.044        0.576   ``particle_*``
Forces out             west    M4     114   97.068 to 156.972      0.096   ``force_*``
Solver link            north   M5     66    25.548 to 31.884       0.096   ``potential_*``
Solver link            north   M5     66    35.532 to 44.844       0.096   ``density_*``
=====================  ======  =====  ====  =====================  ======  ==================

The pitch is the smallest spacing of the group, and some groups hold gaps
(the register port has none between 8.076 and 35.340 um, and the scan
ports spread along the whole south edge). The clock pin lies at
x = 5.964 um, in the south-west corner below the west channel, and the
reset pin beside it at x = 5.868 um. The bit order inside a group is the one
that the placer of release 1.0 chose. Within the register port the pins of
the two directions are interleaved, and the ``density_data``, ``force_data``
and ``force_tag`` bits are not in index order, while ``potential_data`` and
``particle_data`` are.

The position of every port is held in ``flow/pme_top/pin_map.csv``, which is
generated by ``scripts/pin_map.py`` from the top's ``final.def`` and
``3_place.def`` of the release 1.0 build and names that build in its header.
``flow/pme_top/pins.tcl`` places every port from the map, fixed, before the
pin placer runs, and stops if a port of the netlist is missing from the map
or the die differs from it. ``make handoff`` writes the same map port by
port to ``pme_top_pins.txt``. On the release build the floorplan check held
all 498 pins of the new top to the map, and the pin files of all three top
configurations are identical.

2.2 Partitions
--------------

Each partition faces the top's channels with its pins. The slice has every
signal pin on its north edge, which the top turns towards the central
channel (the specification, section 14.1, gives the orientations). The front
end has its particle pins on its west edge, beside the top's particle pins,
its potential pins on its north edge and all others on its east edge, facing
the west channel. The edges below are those of the partition in its own
orientation, as ``make handoff`` wrote them to ``LEVEL_pins.txt`` on the
release build. They are identical to those of release 1.1, and the ECO
slice's are the slice's.

============  =====================================  ======  =====  =======================
Partition     Pins                                   Edge    Layer  Span along edge (um)
============  =====================================  ======  =====  =======================
pme_slice     every signal pin                       north   M5     5.868 to 220.860
pme_slice     ``clk``                                north   M5     220.860 (east end)
pme_slice     ``rst_n``                              north   M5     111.132 (middle)
pme_front     ``particle_*``                         west    M4     1.596 to 82.092
pme_front     ``potential_*``                        north   M5     19.596 to 25.836
pme_front     every other signal pin                 east    M4     5.484 to 239.724
pme_front     ``clk``                                east    M4     120.972 (middle)
============  =====================================  ======  =====  =======================

The partitions' pins are placed by their own pin scripts, unchanged since
release 1.0, and held to maps of release 1.0 by the floorplan check. The
maps, ``flow/pme_slice/pin_map.csv`` and ``flow/pme_front/pin_map.csv``, are
written by ``scripts/pin_map.py`` from each partition's release DEFs.
``make check-floorplan`` fails on a pin that is off its map in position,
layer or shape, on a pin missing from or added to a map, on a die outline
that differs and on a changed order of pins along an edge. It checks the
top's placed DEF, each partition's own placed DEF, and the partition views
that the top was placed with. It passed at every level on the release build.

3. Port budgets
===============

3.1 Top level
-------------

A budget is the input or output delay of a port, counted from the mean clock
arrival at the registers of the level that owns the port. Every budget has a
minimum of 0 ps, every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output is loaded with 10 fF. The budgets of the top are given below by
interface, from ``constraints/pme_top.sdc`` and ``signoff/pme_top.toml``.
They hold for all three top configurations.

=====================  ===========  ============  ==================================
Interface              ``func``     ``shift``     Ports
=====================  ===========  ============  ==================================
Particles in           450 ps       4,000 ps      ``particle_valid``, ``_data``,
                                                  ``_ready``
Forces out             420 ps       4,000 ps      ``force_valid``, ``_data``,
                                                  ``_tag``, ``_ready``
Solver link            300 ps       4,000 ps      ``density_*``, ``potential_*``
Register port          330 ps       4,000 ps      ``reg_*``
Scan                   333.2 ps     4,000 ps      ``scan_en``, ``scan_in``, ``scan_out``
Reset                  400 ps max   400 ps max    ``rst_n``
=====================  ===========  ============  ==================================

The scan ports and every port in ``shift`` get 40% of the period. ``rst_n``
has no budget against the clock. Its wire from the pin to the reset
synchronizer is bounded to 400 ps without the clock latency, and it has no
hold check.

3.2 Partitions
--------------

The partitions' budgets leave the top its share of each 833 ps cycle for its
wires and repeaters. They hold in both modes and are given below, from
``constraints/pme_slice.sdc``, ``constraints/pme_front.sdc`` and the
partitions' sign-off configurations.

============  ===================================  ==========  ===========
Partition     Ports                                Budget      Inside
============  ===================================  ==========  ===========
pme_slice     every input and output               500 ps      333 ps
pme_slice     ``rst_n``                            300 ps      533 ps
pme_front     every input and output               500 ps      333 ps
pme_front     ``particle_*``                       600 ps      233 ps
pme_front     ``rst_n``                            300 ps      533 ps
============  ===================================  ==========  ===========

The front end's particle ports run straight to the top's west pins. Of their
600 ps outside the front end, 450 ps are the top's own budget outside the
block, which leaves 150 ps for the top's wires. ``rst_n`` of each partition
is driven by the top's one reset register, ``rst_n_core`` (section 5), and
the top's 300 ps cover its wire across the channels to the pin. The rest
of the cycle is left to the partition, because the reset also reaches the
enables of its clock gates, which are clocked well ahead of its registers.

4. Clock
========

4.1 Distribution
----------------

The clock enters at the south-west corner. The top's trunk runs north
through the west channel to the central channel and east along it to the
point where the corners of the four slices meet. There its last net drives
the top's own tree and one delay buffer (``clock_slices_delay*``), which
drives the four slice clock pins. The front end's branch leaves the trunk
one stage before that point and returns west along the central channel on
trunk stages to the front end's clock pin on the middle of its east edge,
where four delay buffers make up the rest. The return leg's wires keep more
of their delay from SS to FF than delay buffers do, so the front end's
registers follow the slices' across the corners. Each partition builds its
own tree below its clock pin, the front end with the slice's buffers, clock
gates and trunk rule. Every SRAM clock pin is driven by the SRAM's own clock
gate, placed beside the macro and fed from the register tree two levels
above its nearest leaf, so that the SRAMs are clocked a little ahead of
their registers (the specification, sections 10.1 and 12). There is no
separate macro tree.

The top's own tree is built with a bound of 60 um between its cells
(``-distance_between_buffers 60``), because the registers below one clock
gate of the top lie in the channels beside every slice, and on a long net to
the far ones the wire's own resistance sets the slew. In the run at
``bed1b9b`` the tree builder could not hold the bound everywhere and
reported cells up to 95 um apart. A tree so built reaches the top's
registers later than the slices' trees reach theirs, which no delay on the
top's own branch can take back. The branches are therefore set at the tree
step, on placement estimates, by ``flow/pme_top/cts_repair.tcl``. Where the
top's registers lie after the slices' (``TOP_SLICE_PAD`` is 1 for release
1.3), delay buffers are added one at a time on the trunk's last net beside
the slice clock pins, until the slices' registers are no longer early. The
last buffer is taken out again where the slices lie closer without it, and
is otherwise sized, from BUFx2 to BUFx8, to the cell that brings them
closest. The top's own branch and the front end's branch are then padded to
the slices' registers in the same way. Each branch is set by the mean of its
offsets at SS and FF. In the run at ``bed1b9b`` the slices took one buffer
(a BUFx6f), the top's own branch none and the front end's branch four (three
BUFx2 and a BUFx4).

The budgets of insertion and skew are given in the specification, section
12. The arrival at each partition's clock pin is given below in two
readings. The views' reading is taken from the top's final layout with
extracted parasitics and the partitions' Liberty views, as ``make handoff``
wrote it to ``pme_top_CORNER_clock.txt`` on the release build. Like the
top's Liberty view, it has no driving cell on ``clk``. The global-route
reading is the top's own report after global routing in the run at
``bed1b9b`` (``build/pme_top/grt_CORNER.txt``), with the
``BUFx4_ASAP7_75t_L`` of the constraints driving ``clk``, and it has no TT
corner. The four slices lie within 0.6 ps of each other in both readings,
and the latest (``u_slice0``) is shown. The ECO top's views give the same
arrivals as the frozen top's, and the metal top's views lie within 0.3 ps
of them.

================  ======  ===========  ===========  ============  ======
Clock pin         Corner  Early,       Late,        Late,         Budget
                          views        views        global route
================  ======  ===========  ===========  ============  ======
``u_slice*/clk``  SS      153.7 ps     194.3 ps     225.0 ps      230 ps
``u_slice*/clk``  TT      131.3 ps     166.4 ps
``u_slice*/clk``  FF      121.5 ps     154.3 ps     156.6 ps
``u_front/clk``   SS      262.3 ps     320.5 ps     354.9 ps      230 ps
``u_front/clk``   TT      219.6 ps     269.7 ps
``u_front/clk``   FF      199.2 ps     245.7 ps     245.4 ps
================  ======  ===========  ===========  ============  ======

The budget is the trunk's share of the 600 ps insertion, and each partition
has 320 ps of its own. The front end's tree is shorter than the slice's, so
its branch carries the difference, and the front end's pin is later than the
trunk's share. The run wrote no reading of the pin arrivals that has both
the final layout and the driving cell.

4.2 Insertion and skew
----------------------

The mean clock arrival at the registers of each level, measured alone from
its own clock port, is given below with the flat figures across all three
levels. Figures marked "alone" come from each configuration's sign-off
report. Figures marked "views" come from ``LEVEL_CORNER_clock.txt``, which
``make views`` writes beside each partition's views at a clock slew of 40 ps
at the pin. The flat figures come from flat timing and the clock tree check
of the frozen database. They are late arrivals, and a level's mean and
spread count its registers alone, while insertion, skew and the sinks' slew
count every flop and SRAM clock pin of the die. The network's slew counts
every pin of the clock network (25,139 pins), the inputs of tree buffers
and clock gates included. The SRAM lead is the time by which an
SRAM clock pin is clocked ahead of the mean of its own partition's
registers. Flat timing has no TT corner.

===============================================  ============  ================  ================  ================
Item                                             Budget        SS                TT                FF
===============================================  ============  ================  ================  ================
Slice, pin to mean register, alone               320 ps        270.8 ps          211.5 ps          180.4 ps
Slice, pin to mean register, views               320 ps        251.5 ps          200.2 ps          173.0 ps
ECO slice, pin to mean register, alone           320 ps        272.6 ps          212.9 ps          181.6 ps
ECO slice, pin to mean register, views           320 ps        253.3 ps          201.5 ps          174.1 ps
Front end, pin to mean register, alone           320 ps        164.2 ps          126.7 ps          107.1 ps
Front end, pin to mean register, views           320 ps        140.1 ps          112.2 ps          97.5 ps
Top's own registers, port to mean, alone                       457.5 ps          371.0 ps          327.4 ps
Slices' registers, mean, latest slice, flat                    497.4 ps                            352.1 ps
Front end's registers, mean, flat                              502.5 ps                            362.3 ps
Top's registers, mean, flat                                    486.9 ps                            345.3 ps
Insertion across levels, flat                    600 ps        523.7 ps                            382.4 ps
Skew across levels, flat                         100 ps        78.2 ps                             62.2 ps
Slice's registers, spread, flat                  50 ps         39.7 ps                             30.2 ps
Front end's registers, spread, flat              50 ps         26.7 ps                             26.7 ps
Slice's SRAM lead, flat                          -25 to 40 ps  -7.3 to 28.8 ps                     -11.9 to 20.5 ps
Front end's SRAM lead, flat                      -25 to 40 ps  4.8 to 14.8 ps                      0.6 to 10.9 ps
Clock slew, worst sink, flat                     60 ps         51.7 ps                             40.3 ps
Clock slew, worst network pin, flat              60 ps         103.9 ps                            97.4 ps
Top's port registers from its mean, flat         30 ps         +16.7 ps                            +7.1 ps
Top's mid-point mean from the die's, flat        10 ps         -7.0 ps                             -5.1 ps
===============================================  ============  ================  ================  ================

At FF the SRAM lead's budget is -25 to 28 ps, since the trees keep about 70%
of their SS delay there. Sign-off of each configuration gives a skew of
34.4 ps inside the slice, 35.4 ps inside the ECO slice and 29.1 ps inside
the front end, against 50 ps. Every flat item meets its budget at both
corners except the slew at the pins of the clock network, which stays a
pending item of the run. At SS 30 pins are over 60 ps: the inputs of the
last two inverters of the front end's return leg (``clock_trunk_9`` and
``clock_trunk_10``), and in each slice two tree buffer inputs and five clock
gate inputs. The worst is 103.9 ps at the clock input of each slice's bank 0
density SRAM gate (``u_slice*/g_bank[0].u_bank.u_density.u_clock_gate``),
and the top's own worst is 82.9 ps at ``clock_trunk_9/A``. At FF 14 pins are
over, the same two trunk inputs and three clock gate inputs in each slice,
and the worst is 97.4 ps at the same SRAM gate. Every register and SRAM
clock pin is within the limit.

With its SRAM clock pins the slice's sinks spread over 55.1 ps at SS, since
those pins are clocked ahead of its registers by design. The latest sink is
a register of slice 0 (``u_slice0/g_bank[1].u_bank.low_even_q``) at SS and a
register of the front end's gradient unit
(``u_front/u_gradient.plus_x_q[32]``) at FF. At both corners the earliest
sink is a register of the top's force write unit
(``u_force_write.slice_fw_data[93]`` at SS, ``[84]`` at FF). The worst slew
at a sink lies at a register of slice 0
(``u_slice0/g_bank[1].u_bank.former_q[0]``) at SS and at a register of the
front end's gradient unit (``u_front/u_gradient.plus_y_q[57]``) at FF. The
front end's register mean lies 5.5 ps after the slices' at SS and 10.5 ps
after them at FF. The worst port register of the top is the density FIFO's
``u_density_fifo.out_data[27]``, 16.7 ps late at SS and 7.1 ps late at FF.

The last row compares the mean of the mid-points of early and late arrival
over the top's registers (447.2 ps at SS) with that over every sink of the
die (454.2 ps), since the port budgets count from the former alone and from
the latter in flat timing. Flat timing of the ECO database
(``make eco-flat``) gives an insertion of 525.2 ps and a skew of 79.7 ps at
SS, and 382.4 ps and 62.2 ps at FF. That of the metal database
(``make metal-flat``) gives 525.5 ps and 79.7 ps at SS, and 382.6 ps and
62.2 ps at FF. Both meet every budget of the table except the slew at the
network's pins, with 34 pins over 60 ps at SS and 18 at FF. Their worst is
104.6 ps at SS and 97.9 ps at FF, at the ECO slice's same SRAM gate. The
top's spare flops have no clock and are left out of every figure (section
8). Note that a partition measured alone has a buffer driving its clock pin,
so its own figures leave out the effect of the trunk's slew at that pin.

5. Reset
========

``rst_n`` is active low and asynchronous at the pin. It passes through the
three-stage synchronizer ``pme_reset_sync``, placed beside the pin, which
asserts at once and releases on the third rising edge, and then through one
register of the top, ``rst_n_core``. That register alone samples the
synchronizer, and it drives the reset of the top and every partition's
``rst_n`` pin, so that every level enters and leaves reset on the same edge.

The requirements on ``rst_n`` are listed below.

=====================================  ===============================================
Item                                   Requirement
=====================================  ===============================================
Minimum low time                       16 rising edges of a running clock
Internal reset asserted                at the first rising edge at least 400 ps
                                       after ``rst_n`` falls, or the edge before it
Internal reset released                at the fourth or fifth rising edge after
                                       ``rst_n`` rises
In scan shift                          held high throughout
Pin to synchronizer                    400 ps at most, no hold check
Pin to ``rst_n_core``, setup included  400 ps at most, through the synchronizer's
                                       clears (``make reset-entry-check``)
=====================================  ===============================================

The minimum length and the behaviour at the ports are specified in the
specification, section 9, and in the interface document, section 8.

6. Power and supply drop
========================

The static drop limit of 2.5% is shared as 1.5% in the top and 1.0% in each
partition, because the drops of the two levels add. The top takes its supply
over the M9 straps, 47 pin shapes of each net. The slice takes it over its
M5 straps, 51 pin shapes of each net, and the front end over six M5 straps
of each net, 0.408 um wide at a 4.32 um pitch. The power and drop of each
level are given below. Power is that of the top-level testbench's workload
at TT and 0.7 V, with the SRAMs at their estimated power, and the drop is
static with ideal supplies at the pins. Every SRAM is clocked only in its
access cycles (the specification, section 10.1), which took the SRAMs of a
slice from 42.86 mW in release 1.0 to the figure below.

=========================  ==========  ==========  =====  ================  ==========================
Level                      Power       SRAMs       Limit  Drop VDD / VSS    Run
=========================  ==========  ==========  =====  ================  ==========================
``pme_slice``, each        22.51 mW    18.75 mW    1.0%   0.37% / 0.31%     slice sign-off
``pme_front``              11.49 mW    9.21 mW     1.0%   0.30% / 0.37%     front end sign-off
``pme_top``, own           2.86 mW                 1.5%   0.76% / 0.87%     top sign-off
Whole block                104.38 mW               2.5%   1.12% / 1.23%     top sign-off, targets check
``pme_slice_eco``, each    22.55 mW    18.75 mW    1.0%   0.37% / 0.31%     ECO slice sign-off
``pme_top_eco``, own       2.86 mW                 1.5%   0.76% / 0.87%     ECO top sign-off
Whole block, ECO           104.55 mW               2.5%   not measured      ECO top sign-off
``pme_top_metal``, own     2.86 mW                 1.5%   0.76% / 0.87%     metal top sign-off
Whole block, metal         104.55 mW               2.5%   not measured      metal top sign-off
=========================  ==========  ==========  =====  ================  ==========================

The top's sign-off counts each partition at the power of its own sign-off,
so the top's own power is its total less the partitions' (101.52 mW, and
101.69 mW with the ECO slice). The metal change adds no cell, and the metal
top's power lies within 0.001 mW of the ECO top's. The whole block's drop is
the top's drop added to the worse partition's, the slice's on VDD and the
front end's on VSS, as the targets check adds them. That check runs on the
frozen configuration alone, so the whole block's drop of the ECO and metal
configurations was not measured. The top's worst drop on both nets lies
over the front end, at ``u_front``.

7. Layers
=========

The routing and supply layers of each level are listed below. The SRAMs'
supply pins run on M4 inside the partitions and are joined by the
partitions' M5 straps.

============  ==========  ==========  ==========  ==========================  ===========
Level         Signals     Clock       Pins        Supply grid                 Supply pins
============  ==========  ==========  ==========  ==========================  ===========
pme_slice     M2 to M5    M4, M5      M5          M1, M2 rails, M5 straps     M5
pme_front     M2 to M5    M4, M5      M4, M5      M1, M2 rails, M5 straps     M5
pme_top       M2 to M7    M4 to M7    M4, M5      M1, M2 rails, M5 straps in  M9
                                                  the channels, M8, M9 mesh
============  ==========  ==========  ==========  ==========================  ===========

The partitions' abstracts block M1 to M5 over their whole outline, so the top
crosses them on M6 and M7 only, and reaches their supply through stacks from
M8 onto their M5 straps. The top's abstract blocks M1 to M9 over the whole
die, so a chip routes no wires over the block.

8. Spare cells
==============

8.1 Clusters
------------

Every level carries clusters of spare cells in its base layers, so that a
fix found after the base layers are made can be made in the metal layers
alone (the specification, section 17). A cluster holds one or more base
sets, each of an INVx2, a BUFx2, a NAND2x1, a NOR2x1, an OR4x1, an AO22x1,
an XOR2x1, a scan flop (SDFHx1) and a TIELOx1, all LVT. The top has 26 plain
clusters spread over its channels and six port clusters among the register
port's control logic at the south end of the west channel. A port cluster
also holds five NOR4xp75, two NAND4xp75 and one OAI21xp5 in SLVT, a second
AO22x1 and two more ties. The clusters of the release layouts are given
below, from the spare check of the run at ``bed1b9b``. The reach is the
distance from the farthest point of the level's rows to the nearest
complete cluster, against a limit of 50 um.

=============  ==========  ===========  ========  ===================
Level          Clusters    Spare cells  Reach     Used in metal top
=============  ==========  ===========  ========  ===================
``pme_slice``  16          432          33.0 um   none
``pme_front``  7           126          47.1 um   none
``pme_top``    26 + 6      354          47.2 um   39
=============  ==========  ===========  ========  ===================

The whole design holds 4 x 432 + 126 + 354 = 2,208 spare cells. In release
1.2 one point of the front end's rows, in the rows left above the row buffer
stack, lay 50.2 um from the nearest cluster. The front end's table was
planned again from its own rows, with two clusters under the top row
buffer's halo in place of one, and every point of its rows now lies within
47.1 um of a cluster. The spare check passed on every level, the ECO slice
and the metal top. In the frozen top's
final DEF the 39 spares that the metal change takes are tied like every
other spare.

8.2 Frozen and ECO configurations
---------------------------------

No spare is used in the frozen and ECO configurations. Every input of a
spare is tied low by its cluster's tie cell, every output is left open, and
every spare is fixed in place. The spares are in each level's netlist, GDS
and parasitics, with instance names that begin with ``spare_c`` and the
cluster's number (such as ``spare_c00_nor4_4``) and ties on nets such as
``spare_c00_low_0``. A spare flop has its clock pin tied low and is on no
scan chain, so it has no clock arrival in timing, the clock figures of
section 4 leave it out, and the scan chains and their patterns do not
include it. A fix that takes a spare flop must connect its clock to a nearby
leaf of the tree in metal.

8.3 Metal configuration
-----------------------

In ``pme_top_metal`` the counter change takes 39 spares of the top's port
clusters, 24 NOR4xp75, 6 NAND4xp75, 3 OAI21xp5, 3 AO22x1 and 3 INVx2, and
connects them in metal. No cell is added, removed or moved. The change takes
the nearest spare of each kind first, and then exchanges spares of a kind,
with each other and with free ones, while the longest wire from a counter
flop through the new gates to the increment logic gets shorter. On the top
of the release build that wire is 56.1 um, against 84.2 um for the nearest
choice. The spares taken are listed in ``eco/counters/spares_used.csv``, and
the change made in the run at ``bed1b9b`` took the same 39. Their count by
cluster is given below, from the spare check of the metal top.

=======  ====  =============================================  ==========
Cluster  Used  Taken                                          Cells left
=======  ====  =============================================  ==========
c00      9     5 NOR4, 1 NAND4, 1 OAI21, 1 AO22, 1 inverter   11
c01      0     none                                           20
c02      4     4 NOR4                                         16
c03      10    5 NOR4, 2 NAND4, 1 OAI21, 1 AO22, 1 inverter   10
c04      6     5 NOR4, 1 NAND4                                14
c05      10    5 NOR4, 2 NAND4, 1 OAI21, 1 AO22, 1 inverter   10
=======  ====  =============================================  ==========

The top's 26 plain clusters and every spare of the partitions stay tied and
unused in the metal configuration as well. Its sign-off holds its base
layers, ports, pins, pin order and outline to those of the frozen top.

The picture below (``doc/images/pme_top_spares.png``) shows the top with its
partitions and SRAMs in dark grey, its own cells in pale blue, each
cluster's centre in red and the 50 um reach of each cluster in orange. The
port clusters are the group of red marks at the south end of the west
channel. The pictures ``pme_slice_spares.png`` and ``pme_front_spares.png``
beside it show the partitions in the same way.

.. image:: images/pme_top_spares.png
   :width: 600

9. Hand-off views
=================

9.1 Contents
------------

The views of each configuration are written to ``build/handoff/NAME/``, and
are built, never committed. The configurations are listed below.

===================  ===========  ============================================  ===================
Configuration        Cell         Built from                                    Partitions linked
===================  ===========  ============================================  ===================
``pme_slice``        pme_slice    the slice's routed database and views         none
``pme_front``        pme_front    the front end's routed database and views     none
``pme_top``          pme_top      the top's routed database and merged GDS      ``pme_slice``,
                                                                                ``pme_front``
``pme_slice_eco``    pme_slice    the ECO slice's routed database and views     none
``pme_top_eco``      pme_top      the top's routed database, and its GDS as     ``pme_slice_eco``,
                                  ``make eco`` merges it with the ECO slice     ``pme_front``
``pme_top_metal``    pme_top      the metal top's routed database, and its GDS  ``pme_slice_eco``,
                                  as ``make metal-eco`` merges it with the      ``pme_front``
                                  ECO slice
===================  ===========  ============================================  ===================

Each configuration holds the files below, named after its cell.

==============================  ===================================================================
File                            Contents
==============================  ===================================================================
``CELL.gds``                    layout, with the partitions merged in for the top
``CELL.lef``                    abstract, every used layer blocked over the outline
``CELL_slow.lib``               timing model at SS, and likewise ``_typical`` (TT) and ``_fast`` (FF)
``CELL.v``                      netlist, for the top with the partitions' modules ahead of its own
``CELL_slow.spef``              extracted parasitics of the cell's own nets, one file a corner
``CELL_func_slow.sdc``          flat constraints of ``func`` at SS, and likewise ``_typical`` (TT)
                                and ``_fast`` (FF), with ``CELL_shift_CORNER.sdc`` for ``shift``
``CELL_pins.txt``               pin map by edge
``CELL_CORNER_clock.txt``       clock arrival, at each partition's clock pin for the top, and
                                at the mean register for a partition where ``make views`` writes it
``manifest.txt``                digests of the sources and of every view
==============================  ===================================================================

Each Liberty view is written by a session of its own with one corner loaded,
since a session with several corners gives the fast view the slow corner's
clock-to-output. It is written from the functional constraints without their
driving cells, since the model would add the driving cell's delay into every
arc. The top's views link the partitions' Liberty views of the same corner,
and its parasitics are extracted from its final layout in each session. The
constraints of each mode are read after the clock tree in a session of each
corner with that corner alone loaded, and are written out flat, one file a
mode and corner. Every port delay of a file refers to the register nearest
the mean clock arrival at its own corner, which is the register that
sign-off takes at that corner. The register can differ between corners, so
a file is valid only at its own corner. The top's session also reads the
SRAMs' Liberty, although the top holds no SRAM, so that its files keep the
SRAMs' derate for flat timing. Flat timing across the levels reads the top's
netlist and parasitics with each partition's parasitics under its instance
name, and the top's written constraints of the mode and corner.

9.2 Checks
----------

The build of each configuration fails unless every check below passes. Each
check was seen to fail on the bad input given.

===========================  ==========================================  ============================================
Check                        Passes when                                 Seen to fail on
===========================  ==========================================  ============================================
Constraints read back        each written SDC gives the same worst       a copy with the setup uncertainty raised
                             setup and hold slack at its own corner as   from 25 to 35 ps, and the SS file of every
                             the source constraints read at that         level and mode read at FF, in release 1.3
                             corner, to 0.01 ps                          and the grade
Constraints name objects     no constraint names an object that the      a copy of the front end's constraints with
                             layout does not hold                        a port that does not exist
Liberty timed alone          the view, wired into a wrapper, has a path  a view with its setup and hold groups
                             from an input port into a register check    made combinational, and a truncated view
                             and one from the clock to an output port
Partition pins               the partition's LEF has the outline and     a copy with one pin moved by 96 nm
                             pin shapes of the master in the top's
                             layout
Partitions in the top's GDS  each partition's cell in the top's GDS has  the front end's GDS after a new route, while
                             the shapes of the partition's own GDS,      the top still held the old one
                             layer by layer
Rest of the ECO top          outside the slices, the ECO top's GDS has   a copy of the top with ten shapes removed,
                             the shapes of the frozen top's GDS          and the merge that ``make eco`` wrote with
                                                                         the rerouted front end
===========================  ==========================================  ============================================

The metal top's metal layers differ from the frozen top's, so its GDS has no
check against the frozen top outside the partitions. Its base layers are
held to the frozen top's by its sign-off instead. On the release build,
``make handoff`` passed every check of all six configurations. The check of
the partitions in the top's GDS compares each partition's cell with the
partition's GDS as written, repeated shapes included, since the top's merge
restores those cells as they are. In release 1.0 it compared with a copy
without the repeated shapes and failed on the slice.

9.3 Liberty views
-----------------

The worst path of each kind that the Liberty check found is given below. The
setup at the pin is the time the view needs before the clock edge at its
clock pin, and the clock-to-output runs from that pin. Both include the
clock tree inside the view's cell. The top's setup is negative because the
registers behind its inputs are clocked about 460 ps after its clock pin at
SS. The figures come from ``make handoff`` on the release build.

================  ======  ==============  ===================  ===================================
View              Corner  Setup at pin    Clock to output      Worst input / output
================  ======  ==============  ===================  ===================================
pme_slice         SS      172.8 ps        418.4 ps             ``rst_n`` / ``scan_out[2]``
pme_slice         TT      102.5 ps        316.9 ps             ``rst_n`` / ``scan_out[2]``
pme_slice         FF      63.4 ps         261.9 ps             ``rst_n`` / ``scan_out[2]``
pme_front         SS      205.9 ps        320.9 ps             ``rst_n`` / ``fw_data[107]``
pme_front         TT      142.4 ps        244.2 ps             ``rst_n`` / ``fw_data[107]``
pme_front         FF      106.2 ps        202.7 ps             ``rst_n`` / ``fw_data[108]``
pme_top           SS      -4.7 ps         765.5 ps             ``density_ready`` / ``scan_out[18]``
pme_top           TT      -52.3 ps        601.6 ps             ``density_ready`` / ``scan_out[18]``
pme_top           FF      -73.0 ps        515.0 ps             ``density_ready`` / ``scan_out[18]``
pme_slice_eco     SS      172.8 ps        436.5 ps             ``rst_n`` / ``scan_out[1]``
pme_slice_eco     TT      105.0 ps        324.7 ps             ``rst_n`` / ``scan_out[1]``
pme_slice_eco     FF      64.6 ps         264.6 ps             ``rst_n`` / ``scan_out[3]``
pme_top_eco       SS      -4.7 ps         765.5 ps             ``density_ready`` / ``scan_out[18]``
pme_top_eco       TT      -52.3 ps        601.6 ps             ``density_ready`` / ``scan_out[18]``
pme_top_eco       FF      -73.0 ps        515.0 ps             ``density_ready`` / ``scan_out[18]``
pme_top_metal     SS      -4.9 ps         765.7 ps             ``density_ready`` / ``scan_out[18]``
pme_top_metal     TT      -52.5 ps        601.8 ps             ``density_ready`` / ``scan_out[18]``
pme_top_metal     FF      -73.1 ps        515.2 ps             ``density_ready`` / ``scan_out[18]``
================  ======  ==============  ===================  ===================================

Some pins of each view have no timing arc, as listed below. They are the
inputs held by case analysis or never read and the outputs that never
change, which the levels' sign-off configurations list as such. The ECO
views have the same pins without an arc as the frozen ones, and the metal
top's view the same as the top's.

============  ================================================================  =====================
View          Inputs without a check                                            Outputs without an arc
============  ================================================================  =====================
pme_slice     ``scan_en``                                                       none
pme_front     ``scan_en``, ``particle_data`` bits [7:0], [39:32] and [71:64]    ``pt_wx[47]``,
                                                                                ``pt_wy[47]``,
                                                                                ``pt_wz[47]``
pme_top       ``scan_en``, ``particle_data`` bits [7:0], [39:32] and [71:64],   none
              ``reg_wdata[31:5]``
============  ================================================================  =====================

10. Flat timing
===============

Flat timing links the netlists of all three levels and reads each level's
extracted parasitics, with the top's constraints and the clock propagated.
``make flat-timing`` does so from the routed databases, ``make eco-flat``
from the same databases with the ECO slice in all four instances, and
``make metal-flat`` from the metal top's database with the ECO slice and the
front end. ``make handoff-flat`` does so from the netlists, parasitics and
written constraints of each top configuration's hand-off views. The worst
slack of the run at ``bed1b9b`` by mode and corner is given below. No mode
or corner of any configuration has a negative slack.

==============  ======  ======  ==========  ==========  ======================
Configuration   Mode    Corner  Setup       Hold        Run
==============  ======  ======  ==========  ==========  ======================
frozen          func    SS      +3.9 ps     +28.9 ps    ``make flat-timing``
frozen          func    FF      +158.7 ps   +6.7 ps     ``make flat-timing``
frozen          shift   SS      +318.7 ps   +28.9 ps    ``make flat-timing``
frozen          shift   FF      +358.1 ps   +6.7 ps     ``make flat-timing``
ECO             func    SS      +3.3 ps     +28.9 ps    ``make eco-flat``
ECO             func    FF      +157.7 ps   +5.1 ps     ``make eco-flat``
ECO             shift   SS      +318.7 ps   +28.9 ps    ``make eco-flat``
ECO             shift   FF      +358.1 ps   +5.1 ps     ``make eco-flat``
metal           func    SS      +2.2 ps     +28.9 ps    ``make metal-flat``
metal           func    FF      +157.7 ps   +5.1 ps     ``make metal-flat``
metal           shift   SS      +318.6 ps   +28.9 ps    ``make metal-flat``
metal           shift   FF      +358.1 ps   +5.1 ps     ``make metal-flat``
==============  ======  ======  ==========  ==========  ======================

The worst setup path at SS of all three configurations runs from the
``particle_data[114]`` port into the front end's
``u_particle.payload_q[18]``, through three hold buffers of the top and one
of the front end. The worst hold path at FF of every configuration is a
scan link inside a slice, from ``part_force[61]`` into the scan input of
``write_data_q[109]`` (``u_slice1`` in the frozen configuration,
``u_slice0`` in the ECO and metal configurations). The worst hold at SS of
every configuration is a scan link inside the front end's gradient unit,
from ``u_gradient.beat_q[57]`` into the scan input of
``u_gradient.beat_q[60]``. The worst setup at FF in ``func`` runs from
``force_ready`` into the force FIFO's ``u_force_fifo.count[3]``, and the
worst setup in ``shift`` is the reset pin's bound to the synchronizer. On
the metal top's own extraction (``build/metal/routed_CORNER.txt``), the
counters' paths through the spare cells keep +14.9 ps of setup at SS and
+54.1 ps of hold at FF.

``make handoff-flat``, which links the netlists, parasitics and written
constraints of the hand-off views instead of the routed databases, was run
on the release build after the run. It gave the slack of the table in every
mode and corner of all three configurations, except setup in ``func``. At
SS the frozen configuration's worst setup is +12.6 ps, on the same path
from ``particle_data[114]`` into ``u_front/u_particle.payload_q[18]``. That
of the ECO and metal configurations is +7.3 ps, inside bank 3 of the ECO
slice, from ``g_bank[3].u_bank.partial_high_q[0]`` into
``g_bank[3].u_bank.former_q[25]`` of ``u_slice1``. At FF the worst setup of
all three configurations runs from ``force_ready`` into
``u_force_fifo.count[3]``, +164.7 ps in the frozen and ECO configurations
and +165.0 ps in the metal configuration. The written constraints' port
delays refer to the top's own register nearest the mean arrival, as in the
top's sign-off. The source constraints read in a flat session take the
mean over the partitions' registers as well and can pick a register inside
a partition, so the port paths of the two targets can differ (run record
"Hand-off constraints at every corner").

11. Rebuilding the views
========================

The views are rebuilt from the routed databases by the make targets below.
A hand-off target reruns a configuration when its routed database, its
partitions' views or its constraints are newer than its manifest, and never
reruns the layout itself.

==================================================  ================================================
Target                                              Result
==================================================  ================================================
``make route-pme_slice``, ``make route-pme_front``  routed partitions, their GDS and final DEF
``make views``                                      partitions' LEF, Liberty, parasitics, netlist
``make final-pme_top``                              routed top and its GDS merged with the partitions
``make eco``                                        the ECO slice, routed, with its views, and the
                                                    top's GDS merged with it
``make metal-eco``                                  the metal top, from the routed top and the ECO
                                                    slice, and its GDS merged with the partitions
``make handoff-frozen``                             ``build/handoff/`` for the three frozen levels
``make handoff-eco``                                ``make eco``, then ``pme_slice_eco`` and
                                                    ``pme_top_eco``
``make handoff-metal``                              ``make handoff-eco`` and ``make metal-eco``,
                                                    then ``pme_top_metal``
``make handoff``                                    all three of the above
``make handoff-flat``                               flat timing of the three top configurations
                                                    from their views
``make flat-extract flat-timing``                   flat timing of the three routed levels
``make clock-tree-check``                           insertion, skew, SRAM lead and slew across levels
``make eco-flat``, ``make metal-flat``              flat timing and the clock tree check of the ECO
                                                    and metal configurations
==================================================  ================================================

Every hand-off session runs from the routed databases under
``build/NAME/flow/results/asap7/NAME/base/``, or ``build/metal/flow/`` for
the metal top, and writes its logs under ``build/handoff/NAME/work/``. The
partitions' views are copied from what ``make views`` and ``make eco``
wrote, and the constraints, the checks and the top's own views are written
afresh. The synthesis, layout and simulation tools that run each step are
listed in ``tools/README.rst``.

12. Speed grade at 1.3 GHz
==========================

Release 2.0 is commit ``7fe99a2``. Its top was laid out again with the
single reset register of section 5, and the run of ``make signoff
GRADE=1300 SIGNOFF_RECORD=--record`` at commit ``37832ac`` signed off all
three grade configurations (``pme_slice_1300``, ``pme_front_1300`` and
``pme_top_1300``, SIGNOFF PASS). Flat timing across the levels passed in
both modes at SS and FF. The run took 45 min 0 s and ended with exit status
2 on two items of the project's pending list: the clock slew at the pins of
the clock network, 110.6 ps at SS with 92 pins over 60 ps (section 12.4.2),
and the top's scan wire, 13.027 mm against a limit of 9.170 mm. The grade
is therefore not signed off in full.

The grade runs the engine at 769 ps for controllers whose user clock is
1.3 GHz. Its function, ports, register map, modes and scan ports are those
of release 1.3 with both late changes in its RTL, and it is built with
``GRADE=1300`` into ``build/1300/`` (Sussexite-PME specification, section
19). It has one configuration, with no ECO and no metal change. Unless a
table says otherwise, the figures below come from the run of ``make
signoff GRADE=1300`` at ``37832ac``. Sign-off figures are read from each
level's sign-off report of that run, and flat figures from its flat timing
and clock tree check. ``make handoff GRADE=1300`` and ``make handoff-flat
GRADE=1300`` were run on the same build after it, both with exit status 0,
and the hand-off figures come from their output. The slice and the front
end are unchanged, and their sign-off figures equal those of the release
run at ``7fe99a2`` (run record "Release 2.0").

The targets check of the run counts 146,283 cells without spares against a
limit of 147,284, and 5,661 hold buffers in the whole design against a
limit of 7,000. Of these, the top holds 974, each slice 1,074 and the
front end 391, as ``scripts/hold_classes.py`` counts them in the final
DEF of each level.

12.1 Design
-----------

Every outline of the grade differs from release 1.3's. The outlines were
sized at the grade's RTL freeze from the measured cell area, by the
relation of the specification's section 14.2. The die and core of each
level are given below, from the sign-off reports of the run at
``37832ac``.

=============  ======================  ======================  ======================
Level          Release 1.3 die, um     Grade die, um           Grade core, um
=============  ======================  ======================  ======================
``pme_top``    508.080 x 254.040       512.400 x 256.200       512.352 x 255.960
``pme_slice``  222.210 x 115.020       224.208 x 116.100       222.048 x 113.940
``pme_front``  27.660 x 242.040        27.984 x 244.200        25.812 x 241.920
=============  ======================  ======================  ======================

The top is placed from the partitions' outlines by the rules of release
1.3. Its die is twice as wide as it is high, the edge channels are 6 um
wide and the channels between partitions 12 um. The front end stands in
the west column, and the four slices in two rows and two columns east of
it, with their pin edges turned towards the central channel. The places of
the partitions in the final layout of the top of the run at ``37832ac`` are
given below, as the lower-left corner of each instance.

============  ===========  ========================  ===========
Instance      Master       Place, um                 Orientation
============  ===========  ========================  ===========
``u_front``   pme_front    6.000, 6.000              N
``u_slice0``  pme_slice    45.984, 6.000             N
``u_slice1``  pme_slice    282.168, 6.000            FN
``u_slice2``  pme_slice    45.984, 134.100           FS
``u_slice3``  pme_slice    282.168, 134.100          S
============  ===========  ========================  ===========

12.2 Pin map
------------

12.2.1 Top level
~~~~~~~~~~~~~~~~

The top's pins keep the edges, layers, shapes, names and order along each
edge of release 1.3, and only their positions move with the die. The pin
groups are listed below with their span along the edge, measured from the
south-west corner of the die (512.400 x 256.200 um) to the pin centres,
from ``flow/1300/pme_top/pin_map.csv``, which holds all 498 pins. The
floorplan check of the run at ``37832ac`` passed against that map.

=====================  ======  =====  ====  =====================  ======  ==================
Interface              Edge    Layer  Pins  Span along edge (um)   Pitch   Ports
=====================  ======  =====  ====  =====================  ======  ==================
Clock and reset        south   M5     2     5.916 to 6.012         0.096   ``clk``, ``rst_n``
Register port          south   M5     75    6.108 to 45.996        0.048   ``reg_*``
Scan                   south   M5     45    46.092 to 511.596      0.096   ``scan_*``
Particles in           west    M4     130   7.644 to 88.812        0.576   ``particle_*``
Forces out             west    M4     114   97.884 to 158.316      0.096   ``force_*``
Solver link            north   M5     66    25.788 to 32.172       0.096   ``potential_*``
Solver link            north   M5     66    35.820 to 45.228       0.096   ``density_*``
=====================  ======  =====  ====  =====================  ======  ==================

The pitch is the smallest spacing of the group. The register port has no
pin between 8.124 and 35.628 um, and four neighbouring pairs of its pins
(such as ``reg_addr[3]`` and ``reg_addr[1]``) stand 0.048 um apart, where
release 1.3 kept at least 0.096 um. The clock pin lies at x = 6.012 um
and the reset pin beside it at x = 5.916 um. The map is generated by
``scripts/pin_map.py`` from the top's placed DEF of a grade build, and
names that DEF in its header.

12.2.2 Partitions
~~~~~~~~~~~~~~~~~

The partitions' pins keep the edges, layers, shapes and order of release
1.3 as well. The edges below are those of the partition in its own
orientation, from ``flow/1300/pme_slice/pin_map.csv`` and
``flow/1300/pme_front/pin_map.csv``, against which the floorplan check of
the run at ``37832ac`` passed.

============  =====================================  ======  =====  =======================
Partition     Pins                                   Edge    Layer  Span along edge (um)
============  =====================================  ======  =====  =======================
pme_slice     every signal pin                       north   M5     6.396 to 222.828
pme_slice     ``clk``                                north   M5     222.828 (east end)
pme_slice     ``rst_n``                              north   M5     112.140 (middle)
pme_front     ``particle_*``                         west    M4     2.700 to 83.196
pme_front     ``potential_*``                        north   M5     19.740 to 25.980
pme_front     every other signal pin                 east    M4     6.012 to 241.356
pme_front     ``clk``                                east    M4     122.028 (middle)
============  =====================================  ======  =====  =======================

12.2.3 North edge
~~~~~~~~~~~~~~~~~

The solver abuts the top's north edge. In the grade that edge lies at
y = 256.200 um, 2.160 um higher than in release 1.3, and it is 4.320 um
longer. The solver link's pins keep their order and pitch. Their centres
lie at y = 256.158 um, and they move east by 0.240 to 0.384 um, as given
below.

=====================  =====================  =====================
Pins                   Release 1.3 span, um   Grade span, um
=====================  =====================  =====================
``potential_*``        25.548 to 31.884       25.788 to 32.172
``density_*``          35.532 to 44.844       35.820 to 45.228
=====================  =====================  =====================

12.3 Port budgets
-----------------

12.3.1 Top level
~~~~~~~~~~~~~~~~

The external port delays are those of release 1.3 in picoseconds, so the
engine's own share of each port path is 64 ps shorter. The minimum of
every budget, the driving cell and the load are those of section 3.1. The
budgets are given below by interface, from
``constraints/1300/pme_top.sdc``, which ``signoff/pme_top_1300.toml``
reads for both modes.

=====================  ===========  ============  ==================================
Interface              ``func``     ``shift``     Ports
=====================  ===========  ============  ==================================
Particles in           450 ps       4,000 ps      ``particle_valid``, ``_data``,
                                                  ``_ready``
Forces out             420 ps       4,000 ps      ``force_valid``, ``_data``,
                                                  ``_tag``, ``_ready``
Solver link            300 ps       4,000 ps      ``density_*``, ``potential_*``
Register port          330 ps       4,000 ps      ``reg_*``
Scan                   307.6 ps     4,000 ps      ``scan_en``, ``scan_in``, ``scan_out``
Reset                  400 ps max   400 ps max    ``rst_n``
=====================  ===========  ============  ==================================

The scan ports and every port in ``shift`` get 40% of the period. The
worst slack of each interface at the top's sign-off in ``func`` is given
below, setup at SS and hold at FF, from the sign-off timing of the run at
``37832ac``. The partitions are timed there by their Liberty views. Each
figure is the worst endpoint slack whose path starts at an input of the
interface or ends at one of its outputs.

========================  ==========  ==========  ==========================================
Interface                 Setup, SS   Hold, FF    Worst end (setup / hold)
========================  ==========  ==========  ==========================================
Particles in              +10.2 ps    +4.2 ps     pin register ``held_data[93]`` /
                                                  ``held_data[14]``
``particle_ready``        +64.7 ps    +76.6 ps    the output port, from ``rst_n_core`` /
                                                  from ``u_front``
Forces out                +67.9 ps    +57.3 ps    ``force_valid`` / ``force_data[61]``
``force_ready``           +13.1 ps    +2.2 ps     the enable of the force FIFO's head clock
                                                  gate / ``count[2]``
Solver link, inputs       +14.1 ps    +3.8 ps     ``u_control.ctl_mode[0]``, from
                                                  ``density_ready`` / ``potential_data[16]``
                                                  into the front end
Solver link, outputs      +169.2 ps   +53.5 ps    ``density_valid`` / ``density_data[63]``
Register port, inputs     +15.9 ps    +7.6 ps     ``u_control.error``, from ``reg_addr[7]`` /
                                                  ``u_control.read_word[16]``, from
                                                  ``reg_addr[0]``
Register port, outputs    +86.0 ps    +49.9 ps    ``reg_rdata[13]`` / ``reg_rdata[9]``
Scan, inputs              +70.7 ps    +7.1 ps     ``scan_in[5]`` / ``scan_in[20]``
Scan, outputs             +133.7 ps   +95.8 ps    ``scan_out[19]`` / ``scan_out[9]``
========================  ==========  ==========  ==========================================

The top's worst setup at SS is the path from the reset register
``rst_n_core`` to slice 1's ``rst_n`` pin (+5.2 ps), within the 270 ps that
the slice leaves the top (section 12.3.2). Its worst hold at FF is slice
0's ``part_force[1]`` into ``u_return.return_force[0][1]`` (+2.1 ps), just
ahead of ``force_ready`` into the force FIFO's ``count[2]`` (+2.2 ps). The
handshake outputs and ``reg_rdata`` leave the top through the AND with
``rst_n_core`` (section 5), and the worst output setup of
``particle_ready``, ``force_valid`` and ``reg_rdata`` starts at that
register.

12.3.2 Partitions
~~~~~~~~~~~~~~~~~

A partition's budget is set per interface from the top's share of each
path at 769 ps (specification, section 19.3). The budget is the top's
share, and the partition keeps the rest of the 769 ps cycle, from which its
setup time and the clock uncertainty are taken. The budgets hold in both
modes and are given below, from ``constraints/1300/pme_slice.sdc``,
``constraints/1300/pme_front.sdc`` and the partitions' sign-off
configurations (``signoff/pme_slice_1300.toml``,
``signoff/pme_front_1300.toml``).

============  ===================================  ==========  ===========  ===========
Partition     Ports                                Budget      Inside       Release 1.3
============  ===================================  ==========  ===========  ===========
pme_slice     ``bc_*``                             250 ps      519 ps       500 ps
pme_slice     ``fw_*``                             520 ps      249 ps       500 ps
pme_slice     ``dr_rvalid``, ``dr_rdata``          530 ps      239 ps       500 ps
pme_slice     every other input and output         500 ps      269 ps       500 ps
pme_slice     ``rst_n``                            270 ps      499 ps       300 ps
pme_front     ``particle_valid``, ``_data``        450 ps      319 ps       600 ps
pme_front     ``particle_ready``                   600 ps      169 ps       600 ps
pme_front     ``ctl_mode``, ``ctl_start``,         480 ps      289 ps       500 ps
              ``ctl_shift``
pme_front     every other input and output         500 ps      269 ps       500 ps
pme_front     ``rst_n``                            300 ps      469 ps       300 ps
============  ===================================  ==========  ===========  ===========

The slice's broadcast budget (250 / 519 ps) comes from the measured
crossing of the register bank that the top places beside each slice's
pins. On the routed top the fields reach the slice pins 122 to 202 ps
after the top's mean clock arrival at SS, and the top keeps those 202 ps
and 48 ps for placement (specification, section 19.3). The front end's
particle inputs are driven from the top's pin register, so the top keeps an
ordinary share of them. ``particle_ready`` drives the top's west pin and
the pin register's clock gate, so the top keeps the 600 ps of release 1.3
for its wire and the 450 ps outside.

12.3.3 Register port
~~~~~~~~~~~~~~~~~~~~

The register port keeps 330 ps outside in both directions and no minimum
delay. Its cycle behaviour is that of release 1.3 and of the
Sussexite-PME interface document, section 4. ``reg_ack`` rises in the cycle after the request, a
write takes effect at the edge that takes the request, and ``reg_rdata``
is 0 outside a read's acknowledge cycle. After the grade's RTL freeze, the
control registers' next state was formed twice from registers and write
data alone, with the CONTROL write decode as the last select, and the read
word and the read were registered apart and joined at ``reg_rdata``
(commit ``8845dbd``, specification, section 19.13). The change took the
address compare out of the next-state logic, where ``reg_addr[5]`` to
``ctl_mode`` had missed setup by 23.3 ps at SS. ``reg_rdata`` is now the
AND of the read word register and the read flag register, one gate after
the registers, in place of a register at the port. The reset register
``rst_n_core`` forces it to 0 through a further AND (section 5).

The register port's worst slack in ``func`` at the top's sign-off of the
run at ``37832ac`` is given below.

=============  ==============  =========  ==============================================
Direction      Check           Slack      Path
=============  ==============  =========  ==============================================
Inputs         setup, SS       +15.9 ps   ``reg_addr[7]`` to ``u_control.error``
Inputs         hold, FF        +7.6 ps    ``reg_addr[0]`` to ``u_control.read_word[16]``
Outputs        setup, SS       +86.0 ps   ``rst_n_core`` to ``reg_rdata[13]``
Outputs        hold, FF        +49.9 ps   ``u_control.read_word[9]`` to ``reg_rdata[9]``
=============  ==============  =========  ==============================================

12.4 Clock
----------

12.4.1 Distribution
~~~~~~~~~~~~~~~~~~~

The clock enters at the south-west corner, at x = 6.012 um. The top's trunk
follows the rules of section 4.1, north through the west channel to the
central channel and east to the point where the corners of the four slices
meet, with its coordinates taken from the grade's partition places. The
front end's branch, the partitions' own trees and the SRAM clock gates are
built as in release 1.3. After the tree is built, the top's port registers
are brought nearer the mean of the top's registers and timing is repaired
again. The pin register of the particle inputs takes its clock through its
own clock gate, enabled by ``particle_ready``.

The arrival at each partition's clock pin is given below in the two
readings of section 4.1. The views' reading is taken from the top's final
layout with extracted parasitics and the partitions' Liberty views, as
``make handoff GRADE=1300`` wrote it to ``pme_top_CORNER_clock.txt`` on the
build of the run at ``37832ac``, and it has no driving cell on ``clk``. The
global-route reading is the top's own report after global routing in that
run (``build/1300/pme_top/grt_CORNER.txt``), with the constraints'
``BUFx4_ASAP7_75t_L`` driving ``clk``, and it has no TT corner. The four
slices lie within 0.3 ps of each other, and the latest is shown.

================  ======  ===========  ===========  ============  ======
Clock pin         Corner  Early,       Late,        Late,         Budget
                          views        views        global route
================  ======  ===========  ===========  ============  ======
``u_slice*/clk``  SS      145.6 ps     184.3 ps     180.6 ps      230 ps
``u_slice*/clk``  TT      125.4 ps     159.4 ps
``u_slice*/clk``  FF      116.6 ps     148.6 ps     127.0 ps
``u_front/clk``   SS      286.3 ps     347.8 ps     323.4 ps      230 ps
``u_front/clk``   TT      236.0 ps     287.9 ps
``u_front/clk``   FF      211.2 ps     258.5 ps     219.2 ps
================  ======  ===========  ===========  ============  ======

The budget is the trunk's share of the 600 ps insertion, as in section
4.1. The front end's tree is shorter than the slice's, so its branch
carries the difference, and the front end's pin is later than the trunk's
share, as in release 1.3. The run wrote no reading of the pin arrivals that
has both the final layout and the driving cell, and none of the clock slew
at the partitions' clock pins.

12.4.2 Insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival at the registers of each level and the flat figures
across the three levels are given below, in the form of section 4.2.
Figures marked "alone" come from each level's sign-off report, figures
marked "views" from the clock files that ``make views`` wrote beside each
partition's views at a clock slew of 40 ps at the pin, and flat figures
from the clock tree check of the run at ``37832ac``. Flat timing has no TT
corner.

===============================================  ============  ================  ================  ================
Item                                             Budget        SS                TT                FF
===============================================  ============  ================  ================  ================
Slice, pin to mean register, alone               320 ps        314.9 ps          248.1 ps          213.4 ps
Slice, pin to mean register, views               320 ps        293.8 ps          235.2 ps          204.4 ps
Front end, pin to mean register, alone           320 ps        174.3 ps          133.6 ps          112.2 ps
Front end, pin to mean register, views           320 ps        152.6 ps          120.6 ps          103.6 ps
Top's own registers, port to mean, alone                       505.1 ps          408.3 ps          358.9 ps
Slices' registers, mean, latest slice, flat                    532.6 ps                            380.6 ps
Front end's registers, mean, flat                              539.1 ps                            379.5 ps
Top's registers, mean, flat                                    534.3 ps                            374.7 ps
Insertion across levels, flat                    600 ps        560.1 ps                            399.6 ps
Skew across levels, flat                         100 ps        49.0 ps                             41.3 ps
Slice's registers, spread, flat                  50 ps         36.8 ps                             27.9 ps
Front end's registers, spread, flat              50 ps         29.7 ps                             28.9 ps
Slice's SRAM lead, flat                          -25 to 40 ps  5.7 to 21.1 ps                      -1.9 to 14.8 ps
Front end's SRAM lead, flat                      -25 to 40 ps  -5.7 to 6.3 ps                      -6.3 to 6.1 ps
Clock slew, worst sink, flat                     60 ps         58.2 ps                             53.1 ps
Clock slew, worst network pin, flat              60 ps         110.6 ps                            101.5 ps
Top's port registers from its mean, flat         30 ps         -10.8 ps                            -13.4 ps
Top's mid-point mean from the die's, flat        10 ps         +1.7 ps                             -3.9 ps
===============================================  ============  ================  ================  ================

At FF the SRAM lead's budget is -25 to 28 ps. Every flat item meets its
budget at both corners except the slew at the pins of the clock network
(28,797 pins), which stays a pending item of the run. At SS 92 pins are
over 60 ps: 55 inputs of the top's own tree buffers, seven outputs of the
top's tree, two inputs of the front end's row buffer clock gates, and in
each slice three tree buffer inputs and four clock gate inputs. The worst
is 110.6 ps at the input of the top's buffer ``clkbuf_2_2__f__05176_``. At
FF 31 pins are over, and the worst is 101.5 ps at the same pin. Every
register and SRAM clock pin is within the limit.

Sign-off of each partition gives a skew of 33.4 ps inside the slice and
32.9 ps inside the front end, against 50 ps. At both corners the latest
sink is a register of the front end's gradient unit
(``u_front/u_gradient.shift_q[2]``). The earliest is an SRAM clock pin of
slice 2 at SS (``u_slice2/g_bank[1].u_bank.u_density.u_macro/clk``) and a
register of the top's force FIFO (``u_force_fifo.g_entry[7].entry[100]``)
at FF. The worst clock slew at a sink lies at a register of the top's force
FIFO (``u_force_fifo.g_entry[4].entry[77]``) at both corners. The front
end's register mean lies 6.7 ps after the slices' at SS and 0.9 ps before
them at FF, a swing of 7.6 ps.

The port registers of the top must lie within 30 ps of the mean of the
top's registers. The run at ``37832ac`` has 413 of them, the reset register
``rst_n_core`` among them, and they lie within the window at both corners,
as given below by unit.

======================  =========  ===================  ===================
Unit                    Registers  From the mean, SS    From the mean, FF
======================  =========  ===================  ===================
Particle pin register   129        -3.1 to +8.4 ps      -4.2 to +4.1 ps
Force FIFO              137        -10.8 to +0.5 ps     -13.4 to 0.0 ps
Density FIFO            84         -8.5 to -0.5 ps      -9.9 to +5.0 ps
Register port control   62         -6.4 to +1.9 ps      -7.9 to -2.3 ps
Reset register          1          -7.4 ps              -9.7 ps
======================  =========  ===================  ===================

The worst port register is the force FIFO's ``u_force_fifo.out_data[0]`` at
both corners. The last row of the first table compares the mean of the
mid-points of early and late arrival over the top's registers (491.2 ps at
SS, 344.3 ps at FF) with that over every sink of the die (489.5 ps and
348.2 ps). The top's spare flops have no clock and are left out of every
figure.

12.5 Reset
----------

The reset is that of release 1.3 (section 5). The synchronizer beside the
pin is sampled by one register of the top, ``rst_n_core``, which drives
the reset of the top and the ``rst_n`` pin of every partition, and the
handshake outputs and ``reg_rdata`` are ANDed with it. The requirements on
``rst_n`` and its 400 ps bound at the top are unchanged. On the routed top
of the run at ``37832ac`` the reset entry check found one register behind
the synchronizer, reached 344.7 ps after ``rst_n`` with its setup, within
the 400 ps. The particle pin register's taken flag is reset with the top's
other registers, and its data register has no reset. The slice's reset
budget is 270 ps in place of 300 ps (section 12.3.2).

12.6 Power and supply drop
--------------------------

The static drop limit of 2.5% is shared as 1.5% in the top and 1.0% in each
partition, as in release 1.3. The top takes its supply over 47 M9 pin
shapes of each net, the slice over 52 M5 pin shapes of each net and the
front end over six M5 pin shapes of each net. The SRAMs of the grade's IR
analysis are estimated at 1.63 mW per ``fakeram_256x64`` and 2.71 mW per
``fakeram_256x128`` (specification, section 19.8). Power is that of the
testbench's workload run at TT with ``clk`` at 0.77 ns, and the drop is
static with ideal supplies at the pins. The power and drop of each level
are given below, from the run at ``37832ac``.

=========================  ==========  ==========  =====  ================  ============================
Level                      Power       SRAMs       Limit  Drop VDD / VSS    Run
=========================  ==========  ==========  =====  ================  ============================
``pme_slice_1300``, each   24.72 mW    20.26 mW    1.0%   0.24% / 0.27%     slice sign-off
``pme_front_1300``         12.50 mW    9.98 mW     1.0%   0.34% / 0.38%     front end sign-off
``pme_top_1300``, own      4.28 mW                 1.5%   0.83% / 0.93%     top sign-off
Whole block                115.65 mW               2.5%   1.17% / 1.32%     top sign-off, targets check
=========================  ==========  ==========  =====  ================  ============================

The top's sign-off counts each partition at the power of its own sign-off,
so the top's own power is its total less the partitions' (111.37 mW). The
whole block's drop is the top's drop added to the worse partition's, the
front end's on both nets. The top's worst drop on VSS lies over the front
end, at ``u_front``, and on VDD at a buffer of the top's clock tree in the
west edge channel beside it (``clkbuf_3_0__f_clock_tap``, at x = 4.32 um
and y = 134.19 um).

12.7 Layers and spare cells
---------------------------

The routing, clock, pin and supply layers of every level are those of
section 7. Inside those layers the grade's global routes keep smaller
reserves (5% on M2 to M5 in the partitions, and 5% in place of 15% on M4
in the top), and the
top's signal nets that run between the two columns of slices are routed on
M6 and M7, above the slices.

Every level carries spare clusters of the base sets of section 8.1,
planned again on the grade's floorplans (``flow/1300/LEVEL/spares.csv``).
No spare is used, since the grade has no metal configuration, and every
spare is tied and fixed as in section 8.2. The clusters of the final
layouts of the run at ``37832ac`` are given below, from the spare check of
that run, against a reach of 50 um.

=============  ==========  ===========  ========  ========
Level          Clusters    Spare cells  Reach     Used
=============  ==========  ===========  ========  ========
``pme_slice``  16          432          31.3 um   none
``pme_front``  7           126          47.1 um   none
``pme_top``    26 + 6      354          46.5 um   none
=============  ==========  ===========  ========  ========

The whole design holds 4 x 432 + 126 + 354 = 2,208 spare cells, as in
release 1.3.

12.8 Latency and rates
----------------------

The gather path takes three more register stages than in release 1.3: one
at the particle pins, one for the broadcast bank beside each slice and one
for the slice's particle stage (specification, section 19.4). The rates are
unchanged. The figures below come from the workload run of the top's
sign-off, against the goals of the grade's limits, in the run at
``37832ac`` for the grade, and from the recorded sign-off figures of
release 1.3 in ``runs/signoff.csv`` for 1.3.

=====================================  ==========  ===========  ===========
Figure                                 Goal        Release 1.3  Grade
=====================================  ==========  ===========  ===========
Gather latency                         25 cycles   21 cycles    24 cycles
Deposit, cycles per particle           4.0         4.0          4.0
Gather, cycles per particle, 2 lanes               6.0          6.0
Gather lane cycles per particle        12          12           12
Density, cycles per beat               1.0         1.0          1.0
Potential, cycles per beat             2.0         2.0          2.0
=====================================  ==========  ===========  ===========

12.9 Changes at the ports
-------------------------

The ports, their directions and widths, the register map and the modes are
those of release 1.3. The changes that bear on integration, found by
comparing the grade's RTL and constraints with release 1.3's, are listed
below.

=============================  ==========================================  ==========================================
Item                           Release 1.3                                 Grade
=============================  ==========================================  ==========================================
Period in ``func``             833 ps                                      769 ps, with the same port delays in ps
Particle inputs                into the front end's input flops, loaded    into one register at the top's west pins
                               in cycles with ``particle_ready`` high      without a second entry, loaded in cycles
                                                                           with ``particle_ready`` high, and taken by
                                                                           the front end in the next cycle
``particle_ready``             register of the front end, high for         unchanged at the port, with the transfer
                               single cycles, with the transfer read       read one cycle later from the top's pin
                               one cycle later from the front end's        register
                               registered valid
Gather latency                 21 cycles                                   24 cycles
``reg_rdata``                  a register                                  AND of the read word and read flag
                                                                           registers, cycles unchanged
``force_ready``,               read by the output FIFOs' pop logic         read by shallower logic, the pop
``density_ready``                                                          registered inside, handshake unchanged
Event counters                 wrap, saturate in the metal configuration   saturate in the RTL
Density accumulation           saturates in the ECO configuration          saturates in the RTL
Pin positions                  ``flow/pme_top/pin_map.csv``                ``flow/1300/pme_top/pin_map.csv``, the
                                                                           same edges, layers, shapes and order
Die                            508.080 x 254.040 um                        512.400 x 256.200 um
Configurations                 frozen, ECO and metal                       one
=============================  ==========================================  ==========================================

12.10 Hand-off views
--------------------

``make handoff GRADE=1300`` writes the grade's views to
``build/1300/handoff/NAME/`` for three configurations, with the files and
checks of sections 9.1 and 9.2 at the grade's period of 769 ps and from the
grade's constraints. The views are built, never committed. The configurations
are listed below.

==================  ===========  ===========================================  ======================
Configuration       Cell         Built from                                   Partitions linked
==================  ===========  ===========================================  ======================
``pme_slice_1300``  pme_slice    the grade slice's routed database and views  none
``pme_front_1300``  pme_front    the grade front end's routed database and    none
                                 views
``pme_top_1300``    pme_top      the grade top's routed database and merged   ``pme_slice_1300``,
                                 GDS                                          ``pme_front_1300``
==================  ===========  ===========================================  ======================

Each Liberty view is written by a session of its own with one corner
loaded, as in release 1.3. After the views are written, each is read back
by the tool that takes it, as listed below. Every read-back fails the
target when it fails.

=================  ==================================  ===================================================
View               Read back by                        Passes when
=================  ==================================  ===================================================
LEF                the router, with the kit's LEF      for a partition, the outline and pin shapes equal
                                                       the master in the top's layout, and for every
                                                       configuration, every port of the netlist is a pin
                                                       of the abstract with its direction, and every pin
                                                       a port
Netlist            the router, linked against the      links with every cell found, the top's with the
                   kit's cells and SRAMs               partitions' modules
Liberty            the timer, in a wrapper             a path from an input into a register check and one
                                                       from the clock to an output, at each corner
SPEF               the timer, on the linked netlist    at each corner, every driver with a load is
                                                       annotated, the top's nets by its own file and each
                                                       partition's under its instance
SDC                the timer, on the routed database   the file of each mode and corner gives the source's
                                                       worst setup and hold slack at that corner to
                                                       0.01 ps
GDS                the merge check                     each partition's cell in the top's GDS has the
                                                       shapes of the partition's own GDS
=================  ==================================  ===================================================

The read-back of the abstract, the netlist and the parasitics is
``flow/handoff/readback.tcl``. It failed on a copy of the slice's abstract
with one pin renamed and on a copy of its typical parasitics with one
loaded net's section removed. Drivers without a load (outputs of spare
cells, unused SRAM read bits and carry outputs) have no parasitics and are
counted apart.

On the build of the run at ``37832ac``, ``make handoff GRADE=1300`` built
the views of all three configurations and every read-back passed. The
constraints are written for each mode and corner (section 9.1), and each
file was read back at its own corner. The worst slack of the source
constraints at each corner is given below, setup and hold in ps, as the
read-back found it.

==================  ======  ===================  ===================  ===================
Configuration       Mode    SS                   TT                   FF
==================  ======  ===================  ===================  ===================
``pme_slice_1300``  func    +10.20 / +25.65      +79.20 / +14.07      +109.04 / +7.08
``pme_slice_1300``  shift   +9241.21 / +25.65    +9310.20 / +14.07    +9340.04 / +7.08
``pme_front_1300``  func    +31.02 / +31.64      +65.20 / +19.09      +83.10 / +12.34
``pme_front_1300``  shift   +9262.02 / +31.64    +9296.21 / +19.09    +9314.10 / +12.34
``pme_top_1300``    func    +11.54 / +25.30      +87.91 / +11.68      +123.78 / +3.12
``pme_top_1300``    shift   +311.59 / +25.30     +344.94 / +11.68     +361.09 / +3.12
==================  ======  ===================  ===================  ===================

The written constraints gave the same figures, except the slice's setup
in ``func`` at SS (+10.21 ps). These figures come from the hand-off session's
timing of the routed database and are not the sign-off slacks of section
12.3.1.

12.11 Flat timing
-----------------

Flat timing of the grade links the netlists of the three levels and reads
each level's parasitics, with the top's constraints and the clock
propagated, as in section 10. ``make flat-timing`` does so from the routed
databases with the top's source constraints, and ``make handoff-flat
GRADE=1300`` from the netlists, parasitics and written constraints of the
grade's hand-off views. The worst slack by mode and corner is given below,
from the flat timing of the run at ``37832ac`` and from ``make
handoff-flat`` on the same build after it. No mode or corner has a negative
slack. Flat timing has no TT corner.

======  ======  ==========  ==========  ========================
Mode    Corner  Setup       Hold        Run
======  ======  ==========  ==========  ========================
func    SS      +15.1 ps    +25.4 ps    ``make flat-timing``
func    FF      +118.9 ps   +6.0 ps     ``make flat-timing``
shift   SS      +311.6 ps   +25.4 ps    ``make flat-timing``
shift   FF      +361.1 ps   +6.0 ps     ``make flat-timing``
func    SS      +11.6 ps    +25.3 ps    ``make handoff-flat``
func    FF      +123.8 ps   +3.1 ps     ``make handoff-flat``
shift   SS      +311.6 ps   +25.3 ps    ``make handoff-flat``
shift   FF      +361.1 ps   +3.1 ps     ``make handoff-flat``
======  ======  ==========  ==========  ========================

The worst paths are the same in both runs and are given below.

=====  ===========  ======================================  ========================================
Check  Where        From                                    To
=====  ===========  ======================================  ========================================
Setup  func, SS     ``particle_data[93]``                   ``u_particle_pins.held_data[93]``
Setup  func, FF     ``particle_data[109]``                  ``u_particle_pins.held_data[109]``
Setup  shift, SS    ``rst_n``                               ``u_reset_sync.stage[2]``, recovery
       and FF
Hold   SS and FF,   ``force_ready``                         ``u_force_fifo.count[2]``
       both modes
=====  ===========  ======================================  ========================================

The worst setup in ``shift`` is the bound of 400 ps on ``rst_n`` into the
synchronizer. ``make flat-timing`` gives the pin register's worst setup
path at SS 4.9 ps more than the top's sign-off (+10.2 ps on the same path,
section 12.3.1), and the hold from ``force_ready`` into ``count[2]`` at FF
3.8 ps more (+2.2 ps at sign-off). ``make handoff-flat`` reads 3.5 ps less
setup at SS and 2.9 ps less hold at FF than ``make flat-timing``, because
the written constraints refer the port delays to the top's own register
nearest the mean arrival, while the source constraints read in a flat
session take the mean over the partitions' registers as well (run record
"Hand-off constraints at every corner").

The source constraints in a flat session refer the output budgets to a
register of a slice, whose clock path leaves the top's tree at the slice's
pin, so a register of the top that launches an output shares less of the
clock path with it than in the top's own timing. The grade top's repair
after routing therefore holds every output 20 ps beyond its budget
(``flow/1300/pme_top/port_reference.tcl``). Release 1.3 and the derivative
keep no such margin.

12.12 Liberty views
-------------------

The worst path of each kind that the Liberty check of ``make handoff
GRADE=1300`` found on the build of the run at ``37832ac`` is given below,
in the form of section 9.3. The setup at the pin and the clock-to-output
include the clock tree inside the view's cell. The top's setup is negative
because its registers are clocked well after its clock pin, 505.1 ps on
average at SS (section 12.4.2). The top's worst output at every corner is
a bit of ``reg_rdata``, which leaves the top through the AND with
``rst_n_core`` (section 12.5).

================  ======  ==============  ===================  ===================================
View              Corner  Setup at pin    Clock to output      Worst input / output
================  ======  ==============  ===================  ===================================
pme_slice         SS      104.0 ps        444.7 ps             ``rst_n`` / ``scan_out[2]``
pme_slice         TT      53.0 ps         343.7 ps             ``rst_n`` / ``scan_out[3]``
pme_slice         FF      24.6 ps         295.5 ps             ``rst_n`` / ``scan_out[3]``
pme_front         SS      172.9 ps        289.9 ps             ``rst_n`` / ``fw_data[61]``
pme_front         TT      116.6 ps        220.4 ps             ``rst_n`` / ``fw_data[61]``
pme_front         FF      86.1 ps         183.5 ps             ``rst_n`` / ``fw_data[61]``
pme_top           SS      -118.5 ps       765.3 ps             ``density_ready`` / ``reg_rdata[13]``
pme_top           TT      -119.3 ps       601.3 ps             ``density_ready`` / ``reg_rdata[13]``
pme_top           FF      -120.7 ps       514.0 ps             ``density_ready`` / ``reg_rdata[11]``
================  ======  ==============  ===================  ===================================

The pins of each view without a timing arc are listed below, alike at all
three corners. The slice's view checks 319 of its 320 inputs and times all
167 outputs, the front end's 184 of 209 and 353 of 356, and the top's 234
of 262 and all 235.

============  ================================================================  =====================
View          Inputs without a check                                            Outputs without an arc
============  ================================================================  =====================
pme_slice     ``scan_en``                                                       none
pme_front     ``scan_en``, ``particle_data`` bits [7:0], [39:32] and [71:64]    ``pt_wx[47]``,
                                                                                ``pt_wy[47]``,
                                                                                ``pt_wz[47]``
pme_top       ``scan_en``, ``reg_wdata[31:5]``                                  none
============  ================================================================  =====================

Unlike release 1.3's top, the grade top's view has a check on every bit of
``particle_data``, since the top's pin register takes all 128 bits (section
12.9). The front end's view keeps the unchecked bits of release 1.3.

13. Full-rate derivative
========================

The full-rate derivative builds the engine with four weighting lanes, so
that gather takes one particle every 3 cycles, and runs ``clk`` at 833 ps
in ``func`` and 10 ns in ``shift``. It is to be released as 3.0. Its RTL is
the grade's with its own package, which differs from the release package
in ``WEIGHTING_LANES`` alone, and it is built with ``GRADE=fullrate`` into
``build/fullrate/`` (Sussexite-PME specification, section 20). Its ports,
register map, modes and scan ports are those of release 2.0, and both late
changes are in its RTL. It has one configuration, with no ECO and no metal
change.

The derivative's top was laid out again with the single reset register
of section 5, release 1.3's bound of 60 um between the cells of its clock
tree and its scan chains ordered from their ports (run record "Derivative
top's clock slew and scan wire"). Unless a table says otherwise, the
figures below come from the run of ``make signoff GRADE=fullrate
SIGNOFF_RECORD=--record`` at commit ``af9ef24``, in a clone with an empty
build folder, which signed off all three configurations
(``pme_slice_fullrate``, ``pme_front_fullrate`` and ``pme_top_fullrate``,
SIGNOFF PASS). None of the three reports is a release sign-off. The run
took 54 min 33 s and ended with exit status 2 on three items of the
project's pending list: the clock slew at the pins of the clock network,
104.9 ps at SS with 48 pins over 60 ps (section 13.4.2), the top's scan
wire, 13.123 mm of link wire against the project's limit of 9.170 mm by
``scripts/scan_wire.py`` on the top's final DEF, and one track of
global-route overflow in the slice's final report, none after the repairs
that follow it. The scan wire and the overflow do not bear on
integration.

The slice and the front end were laid out again from unchanged inputs, and
their sign-off figures equal those of the derivative's closure pass at
commit ``cd7ea47`` (run record "Full-rate derivative, closure on the frozen
outlines"). Sign-off figures are read from each level's sign-off report of
the run at ``af9ef24``, and flat figures from its flat timing and clock
tree check.
The targets figures come from ``python3 scripts/check_targets.py --grade
fullrate`` and the spare figures from ``python3 scripts/check_spares.py``
on the run's final DEFs, both run by ``make signoff``. ``make handoff
GRADE=fullrate`` and ``make handoff-flat GRADE=fullrate`` were run on the
same build after it, both with exit status 0, and the hand-off figures come
from their output (section 13.10).

13.1 Design
-----------

Every outline of the derivative differs from those of releases 1.3 and
2.0. The outlines were sized at the derivative's RTL freeze from the placed
cell area of its first full pass, by the relation of the specification's
section 20.10 (``flow/fullrate/outline.mk``). The die and core of each
level are given below, from the sign-off reports of the run at
``af9ef24``.

=============  ====================  ====================  ====================  ====================
Level          Release 1.3 die, um   Grade die, um         Derivative die, um    Derivative core, um
=============  ====================  ====================  ====================  ====================
``pme_top``    508.080 x 254.040     512.400 x 256.200     536.160 x 268.080     536.112 x 267.840
``pme_slice``  222.210 x 115.020     224.208 x 116.100     236.952 x 122.040     234.792 x 119.880
``pme_front``  27.660 x 242.040      27.984 x 244.200      26.256 x 256.080      24.084 x 253.800
=============  ====================  ====================  ====================  ====================

The top is placed from the partitions' outlines by the rules of release
1.3. Its die is twice as wide as it is high, and the targets check of the
run found its 15 channels 6.000 to 12.000 um wide. The front end stands in
the west column, and the four slices in two rows and two columns east of
it, with their pin edges turned towards the central channel. The places of
the partitions in the top's final layout of the run at ``af9ef24`` are
given below, as the lower-left corner of each instance.

============  ===========  ========================  ===========
Instance      Master       Place, um                 Orientation
============  ===========  ========================  ===========
``u_front``   pme_front    6.000, 6.000              N
``u_slice0``  pme_slice    44.256, 6.000             N
``u_slice1``  pme_slice    293.184, 6.000            FN
``u_slice2``  pme_slice    44.256, 140.040           FS
``u_slice3``  pme_slice    293.184, 140.040          S
============  ===========  ========================  ===========

The targets check of the run counts 190,788 cells without spares against
the derivative's target of 194,368, 2,208 spare cells, and 6,856 hold
buffers in the whole design against a limit of 9,383. Of these, the top
holds 1,341, each slice 1,256 and the front end 491, as
``scripts/hold_classes.py`` counts them in the final DEF of each level.

13.2 Pin map
------------

13.2.1 Top level
~~~~~~~~~~~~~~~~

The top's pins keep the edges, layers, shapes and names of releases 1.3
and 2.0, and their positions move with the die. The pin groups are listed
below with their span along the edge, measured from the south-west corner
of the die (536.160 x 268.080 um) to the pin centres, from
``flow/fullrate/pme_top/pin_map.csv``, which holds all 498 pins. The map is
generated by ``scripts/pin_map.py`` from the top's placed DEF of a
derivative build and names that DEF in its header. The floorplan check of
the run at ``af9ef24`` passed against that map, and against both
partitions' maps.

=====================  ======  =====  ====  =====================  ======  ==================
Interface              Edge    Layer  Pins  Span along edge (um)   Pitch   Ports
=====================  ======  =====  ====  =====================  ======  ==================
Clock and reset        south   M5     2     6.204 to 6.300         0.096   ``clk``, ``rst_n``
Register port          south   M5     75    6.396 to 48.108        0.048   ``reg_*``
Scan                   south   M5     45    48.252 to 535.308      0.048   ``scan_*``
Particles in           west    M4     130   7.980 to 92.940        0.576   ``particle_*``
Forces out             west    M4     114   102.444 to 165.660     0.096   ``force_*``
Solver link            north   M5     66    26.988 to 33.660       0.096   ``potential_*``
Solver link            north   M5     66    37.500 to 47.340       0.096   ``density_*``
=====================  ======  =====  ====  =====================  ======  ==================

The pitch is the smallest spacing of the group. The register port has no
pin between 8.508 and 37.260 um. Six neighbouring pairs of register port
pins (such as ``reg_addr[3]`` and ``reg_addr[1]``) and four pairs of scan
pins (such as ``scan_in[8]`` and ``scan_in[0]``) stand 0.048 um apart. The
clock pin lies at x = 6.300 um and the reset pin beside it at x = 6.204 um.

The order along each edge is that of releases 1.3 and 2.0 with one
exception. On the south edge ``scan_out[18]`` (x = 48.684 um) now lies west
of ``scan_out[17]`` (x = 48.732 um), where both releases place it east of
it.

13.2.2 Partitions
~~~~~~~~~~~~~~~~~

The partitions' pins keep the edges, layers, shapes, names and order of
releases 1.3 and 2.0. The edges below are those of the partition in its own
orientation, from ``flow/fullrate/pme_slice/pin_map.csv`` and
``flow/fullrate/pme_front/pin_map.csv``.

============  =====================================  ======  =====  =======================
Partition     Pins                                   Edge    Layer  Span along edge (um)
============  =====================================  ======  =====  =======================
pme_slice     every signal pin                       north   M5     3.660 to 235.596
pme_slice     ``clk``                                north   M5     235.596 (east end)
pme_slice     ``rst_n``                              north   M5     118.476 (middle)
pme_front     ``particle_*``                         west    M4     2.412 to 95.292
pme_front     ``potential_*``                        north   M5     18.876 to 25.116
pme_front     every other signal pin                 east    M4     3.948 to 253.836
pme_front     ``clk``                                east    M4     127.980 (middle)
============  =====================================  ======  =====  =======================

The front end's particle, event and test pins were moved below the foot
of its row buffer stack (y = 95.95 um), so that its global route ends
without overflow (run record "Full-rate front end, global-route overflow",
section 1).

13.2.3 North edge
~~~~~~~~~~~~~~~~~

The solver abuts the top's north edge. In the derivative that edge lies at
y = 268.080 um, 11.880 um higher than in the grade and 14.040 um higher than
in release 1.3, and it is 23.760 um longer than the grade's and 28.080 um
longer than release 1.3's. The solver link's pins keep their order. Their
centres lie at y = 268.038 um, and their spans are given below.

===============  =====================  =====================  =====================
Pins             Release 1.3 span, um   Grade span, um         Derivative span, um
===============  =====================  =====================  =====================
``potential_*``  25.548 to 31.884       25.788 to 32.172       26.988 to 33.660
``density_*``    35.532 to 44.844       35.820 to 45.228       37.500 to 47.340
===============  =====================  =====================  =====================

Against the grade the ``potential_*`` pins move east by 1.200 to 1.488 um
and the ``density_*`` pins by 1.680 to 2.112 um, and against release 1.3 by
1.440 to 1.776 um and 1.968 to 2.496 um. The spacing is not kept pin for
pin. Six gaps between ``potential_*`` pins and seven between ``density_*``
pins are 0.144 um wide, against one of each in the grade, so the solver's
pins must be placed from the derivative's map.

13.3 Port budgets
-----------------

13.3.1 Top level
~~~~~~~~~~~~~~~~

The external port delays are those of releases 1.3 and 2.0 in picoseconds,
and at 833 ps the engine keeps the share of each port path that release 1.3
kept. The minimum of every budget, the driving cell and the load are those
of section 3.1. The budgets are given below by interface, from
``constraints/fullrate/pme_top.sdc``, which ``signoff/pme_top_fullrate.toml``
reads for both modes.

=====================  ===========  ============  ==================================
Interface              ``func``     ``shift``     Ports
=====================  ===========  ============  ==================================
Particles in           450 ps       4,000 ps      ``particle_valid``, ``_data``,
                                                  ``_ready``
Forces out             420 ps       4,000 ps      ``force_valid``, ``_data``,
                                                  ``_tag``, ``_ready``
Solver link            300 ps       4,000 ps      ``density_*``, ``potential_*``
Register port          330 ps       4,000 ps      ``reg_*``
Scan                   333.2 ps     4,000 ps      ``scan_en``, ``scan_in``, ``scan_out``
Reset                  400 ps max   400 ps max    ``rst_n``
=====================  ===========  ============  ==================================

The scan ports and every port in ``shift`` get 40% of the period. The
worst slack of each interface at the top's sign-off in ``func`` is given
below, setup at SS and hold at FF, from the sign-off timing of the run at
``af9ef24``. The partitions are timed there by their Liberty views.
The timing lists the worst path into each end point, so an interface's
figure is the worst of the end points whose worst path starts at one of its
ports, and a port path that is not the worst into its end point is not
seen.

========================  ==========  ==========  ==========================================
Interface                 Setup, SS   Hold, FF    Worst end (setup / hold)
========================  ==========  ==========  ==========================================
Particles in              +49.3 ps    +11.4 ps    pin register ``held_data[124]``, from
                                                  ``particle_data[124]`` / ``held_data[19]``
``particle_ready``        +100.7 ps   +98.5 ps    the output port, from ``rst_n_core`` /
                                                  from ``u_front``
Forces out                +100.4 ps   +52.0 ps    ``force_data[35]`` / ``force_data[58]``
``force_ready``           +33.9 ps    +12.8 ps    the force FIFO's ``count[2]`` /
                                                  ``popped``
Solver link, inputs       +33.1 ps    +6.8 ps     ``u_control.ctl_mode[0]``, from
                                                  ``density_ready`` / ``potential_data[63]``
                                                  into the front end
Solver link, outputs      +156.9 ps   +55.1 ps    ``potential_ready`` / ``density_data[30]``
Register port, inputs     +20.6 ps    +10.0 ps    ``u_control.read_word[0]``, from
                                                  ``reg_addr[2]`` / ``u_control.read_taken``,
                                                  from ``reg_we``
Register port, outputs    +130.0 ps   +55.0 ps    ``reg_rdata[8]`` / ``reg_rdata[21]``
Scan, inputs              +54.4 ps    +10.1 ps    ``scan_in[19]`` / ``scan_in[18]``, into the
                                                  front end
Scan, outputs             +102.1 ps   +109.0 ps   ``scan_out[20]`` / ``scan_out[21]``
========================  ==========  ==========  ==========================================

The top's worst setup at SS is the path from the force write register
``u_force_write.slice_fw_data[53]`` to slice 1's ``fw_data[53]`` pin
(+18.3 ps), within the 520 ps that the slice leaves the top on ``fw_*``
(section 13.3.2). Its worst hold at FF is ``u_return.partial_tag[4]`` into
``u_return.sum_tag[4]`` (+4.9 ps), and the worst from a port is
``potential_data[63]`` into the front end (+6.8 ps). The handshake outputs
and ``reg_rdata`` leave the top through the AND with ``rst_n_core``
(section 13.5), and the
worst output setup of ``particle_ready``, ``force_valid``,
``potential_ready`` and ``reg_rdata`` starts at that register. The top's
repair after
routing pads hold to 10 ps, since sign-off read the register port's hold
4.6 ps below the repair's own 6 ps in the first full pass (run record
"Full-rate derivative, closure on the frozen outlines", section 6).

13.3.2 Partitions
~~~~~~~~~~~~~~~~~

Each partition keeps the grade's budget of every interface, which is the
top's share of the path in picoseconds, and takes the rest of the 833 ps
cycle, from which its setup time and the clock uncertainty are taken
(specification, section 20.6). Each partition thus gains the 64 ps of the
period on every interface against the grade. The budgets hold in both
modes and are given below, from ``constraints/fullrate/pme_slice.sdc`` and
``constraints/fullrate/pme_front.sdc``.

============  ===================================  ==========  ===========  ===========  ===========
Partition     Ports                                Budget      Inside       Grade,       Release 1.3
                                                                            inside       budget
============  ===================================  ==========  ===========  ===========  ===========
pme_slice     ``bc_*``                             250 ps      583 ps       519 ps       500 ps
pme_slice     ``fw_*``                             520 ps      313 ps       249 ps       500 ps
pme_slice     ``dr_rvalid``, ``dr_rdata``          530 ps      303 ps       239 ps       500 ps
pme_slice     every other input and output         500 ps      333 ps       269 ps       500 ps
pme_slice     ``rst_n``                            270 ps      563 ps       499 ps       300 ps
pme_front     ``particle_valid``, ``_data``        450 ps      383 ps       319 ps       600 ps
pme_front     ``particle_ready``                   600 ps      233 ps       169 ps       600 ps
pme_front     ``ctl_mode``, ``ctl_start``,         480 ps      353 ps       289 ps       500 ps
              ``ctl_shift``
pme_front     every other input and output         500 ps      333 ps       269 ps       500 ps
pme_front     ``rst_n``                            300 ps      533 ps       469 ps       300 ps
============  ===================================  ==========  ===========  ===========  ===========

At their own sign-off in ``func`` the slice keeps +32.0 ps of setup at SS
and +4.7 ps of hold at FF, and the front end +48.2 ps and +10.5 ps. The
slice's worst setup path lies inside lane 0, and both partitions' worst
hold paths end at the scan input of a flop.

13.3.3 Register port
~~~~~~~~~~~~~~~~~~~~

The register port keeps 330 ps outside in both directions and no minimum
delay, and its logic is the grade's (section 12.3.3). ``reg_rdata`` is the
AND of the read word register and the read flag register, one gate after
the registers, and its cycle behaviour is that of release 1.3 and of the
Sussexite-PME interface document, section 4. The reset register
``rst_n_core`` forces it to 0 through a further AND (section 13.5). The
register port's worst slack in ``func`` at the top's sign-off of the run
at ``af9ef24`` is given below.

=============  ==============  =========  ==============================================
Direction      Check           Slack      Path
=============  ==============  =========  ==============================================
Inputs         setup, SS       +20.6 ps   ``reg_addr[2]`` to ``u_control.read_word[0]``
Inputs         hold, FF        +10.0 ps   ``reg_we`` to ``u_control.read_taken``
Outputs        setup, SS       +130.0 ps  ``rst_n_core`` to ``reg_rdata[8]``
Outputs        hold, FF        +55.0 ps   ``u_control.read_word[21]`` to ``reg_rdata[21]``
=============  ==============  =========  ==============================================

13.4 Clock
----------

13.4.1 Distribution
~~~~~~~~~~~~~~~~~~~

The clock enters at the south-west corner, at x = 6.300 um. The top's trunk
follows the rules of section 4.1 with its coordinates taken from the
derivative's partition places, and the top's own tree is built with
section 4.1's bound of 60 um between its cells, which the tree builder
holds where the rows allow (cells up to 153 um apart in the run at
``af9ef24``). The slices' clock pins take no delay buffer. The front end's
branch, the partitions' own trees, the SRAM clock gates and the particle
pin register's clock gate are built as in the grade. The derivative's tree
differs in five settings. The top's own branch aims 4 ps before the
slices' registers at the tree step, because routing moved the top's
registers 0 to 8 ps later against them in five passes. The top's branch
pads are held to a slew of 45 ps at their loads. The clock nets of the
top's own tree that span more than 150 um are held to M6 and M7 (nine nets
in the top's layout). The partitions make the drivers of their slow clock
nets larger after the tree, and the top does not, since at the top that
step put 2.55% of static drop on the west column in closure pass 1. Each
large driver of the top's tree (BUFx12f, BUFx16f, BUFx24 and INVx13) that
stands beyond the M5 straps of its row is moved to within 1.5 um of them
before the last legalization, because the rows of the west channel are
fed by one pair of straps alone (66 cells in the run at ``af9ef24``).

The arrival at each partition's clock pin is given below in the two
readings of section 4.1. The views' reading is taken from the top's final
layout with extracted parasitics and the partitions' Liberty views, as
``make handoff GRADE=fullrate`` wrote it to ``pme_top_CORNER_clock.txt`` on
the build of the run at ``af9ef24``, and it has no driving cell on
``clk``. The global-route reading is the top's own report after global
routing (``build/fullrate/pme_top/grt_CORNER.txt``), with the constraints'
``BUFx4_ASAP7_75t_L`` driving ``clk``, and it has no TT corner. The four
slices lie within 0.7 ps of each other in the views' reading and are equal
in the global route's, and the latest (``u_slice1``) is shown.

================  ======  ===========  ===========  ============  ======
Clock pin         Corner  Early,       Late,        Late,         Budget
                          views        views        global route
================  ======  ===========  ===========  ============  ======
``u_slice*/clk``  SS      156.3 ps     199.9 ps     196.6 ps      240 ps
``u_slice*/clk``  TT      135.0 ps     173.0 ps
``u_slice*/clk``  FF      126.1 ps     162.0 ps     139.2 ps
``u_front/clk``   SS      261.7 ps     325.7 ps     304.1 ps      240 ps
``u_front/clk``   TT      219.7 ps     274.5 ps
``u_front/clk``   FF      200.4 ps     251.5 ps     213.4 ps
================  ======  ===========  ===========  ============  ======

The budget is the trunk's share of the 600 ps insertion in the
derivative, which gives 240 ps to the trunk and 310 ps to each partition
(specification, section 20.8). The front end's tree is shorter than the
slice's, so its branch carries the difference, and the front end's pin is
later than the trunk's share, as in releases 1.3 and 2.0. The run wrote
no reading of the pin arrivals that has both the final layout and the
driving cell, and none of the clock slew at the partitions' clock pins.

13.4.2 Insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival at the registers of each level and the flat figures
across the three levels are given below, in the form of section 4.2.
Figures marked "alone" come from each level's sign-off report, figures
marked "views" from the clock files that ``make views`` wrote beside each
partition's views at a clock slew of 40 ps at the pin, and flat figures
from the clock tree check of the run at ``af9ef24``. The partitions' rows
equal those of the closure pass. Flat timing has no TT corner. The row of
the worst network pin counts every pin of the clock network, the inputs
and outputs of its buffers and clock gates as well as its sinks.

===============================================  ============  ================  ================  ================
Item                                             Budget        SS                TT                FF
===============================================  ============  ================  ================  ================
Slice, pin to mean register, alone               310 ps        298.3 ps          234.0 ps          200.6 ps
Slice, pin to mean register, views               310 ps        277.8 ps          221.6 ps          192.1 ps
Front end, pin to mean register, alone           310 ps        186.9 ps          143.1 ps          120.3 ps
Front end, pin to mean register, views           310 ps        164.5 ps          129.6 ps          111.2 ps
Top's own registers, port to mean, alone                       495.2 ps          401.4 ps          354.7 ps
Slices' registers, mean, latest slice, flat                    530.4 ps                            380.7 ps
Front end's registers, mean, flat                              531.4 ps                            381.4 ps
Top's registers, mean, flat                                    527.9 ps                            375.8 ps
Insertion across levels, flat                    600 ps        557.4 ps                            402.7 ps
Skew across levels, flat                         100 ps        62.2 ps                             49.1 ps
Slice's registers, spread, flat                  50 ps         46.6 ps                             34.9 ps
Front end's registers, spread, flat              50 ps         36.3 ps                             34.6 ps
Slice's SRAM lead, flat                          -25 to 40 ps  6.4 to 34.4 ps                      1.5 to 26.2 ps
Front end's SRAM lead, flat                      -25 to 40 ps  -4.5 to 19.9 ps                     -15.1 to 8.1 ps
Clock slew, worst sink, flat                     60 ps         54.9 ps                             41.5 ps
Clock slew, worst pin of the network, flat       60 ps         104.9 ps                            98.3 ps
Top's port registers from its mean, flat         30 ps         -23.2 ps                            -14.6 ps
Top's mid-point mean from the die's, flat        10 ps         -1.4 ps                             -3.4 ps
===============================================  ============  ================  ================  ================

At FF the SRAM lead's budget is -25 to 28 ps. The insertion of 557.4 ps
at SS meets the closure goal of 580 ps as well as the limit (specification,
section 20.14). Every flat item meets its budget at both corners except the
slew at the pins of the clock network (33,266 pins), which fails the clock
tree check at both corners and stays a pending item of the run. Sign-off of
each partition gives a skew of 38.8 ps inside the slice and 34.7 ps inside
the front end, against 50 ps.

At SS the latest sink is a register of slice 1's bank 0
(``u_slice1/g_bank[0].u_bank.force_q[67]``), and at FF a register of the
front end (``u_front/start_q``). At both corners the earliest sink is an
SRAM clock pin of slice 0
(``u_slice0/g_bank[1].u_bank.u_density.u_macro/clk``). The worst sink slew
lies at a register of the top's return (``u_return.return_force[2][32]``)
at SS and of the top's force FIFO
(``u_force_fifo.g_entry[5].entry[21]``) at FF. The front end's register
mean lies 1.3 ps after the slices' at SS and 1.1 ps after them at FF, a
swing of 0.2 ps.

The pins of the clock network over 60 ps are counted below by level and
kind. The worst pins are the inputs of the first buffers of the top's gated
sub-trees, the clock input of the sequencer's count gate and those of the
front end's row buffer gates, on a tree built with the bound of 60 um and
with its large drivers beside the straps (section 13.4.1). At both corners
the worst is the input of a first buffer below the return's partial gate
``u_return.u_partial_gate`` (``clkbuf_2_3__f__05176_/A``, 104.9 ps at SS
and 98.3 ps at FF). The top's clock gates over the limit are the
sequencer's count gate (``u_sequencer.u_count_gate``, 101.9 ps at SS) and
five entry gates of the density FIFO. The top's output over the limit at
SS is that of the broadcast unit's channel gate.

=========  ======================================  ========  ========  ========
Level      Pins over 60 ps                         SS        FF        Worst, SS
=========  ======================================  ========  ========  ========
top        tree buffer inputs                      32        26        104.9 ps
top        clock gate inputs                       6         6         101.9 ps
top        clock gate outputs                      1         0         61.4 ps
front end  tree buffer inputs                      2         1         72.0 ps
front end  row buffer clock gate inputs            3         3         95.9 ps
slice      force clock gate input, each slice      1         0         60.1 ps
All                                                48        36
=========  ======================================  ========  ========  ========

Every level's sign-off passed on the slew at its sinks alone. Releases 1.3
and 2.0 fail the same check, with 30 and 92 pins over 60 ps at SS
(sections 4.2 and 12.4.2).

The port registers of the top must lie within 30 ps of the mean of the
top's registers. The run at ``af9ef24`` has 413 of them, the reset register
``rst_n_core`` among them, and they lie within the window at both corners,
as given below by unit.

======================  =========  ===================  ===================
Unit                    Registers  From the mean, SS    From the mean, FF
======================  =========  ===================  ===================
Particle pin register   129        -23.2 to +10.0 ps    -14.6 to +3.6 ps
Force FIFO              137        -7.0 to +2.9 ps      -10.1 to -2.2 ps
Density FIFO            84         -14.6 to +1.0 ps     -6.5 to +7.0 ps
Register port control   62         -22.2 to +1.9 ps     -13.7 to -3.2 ps
Reset register          1          -14.6 ps             -6.5 ps
======================  =========  ===================  ===================

The worst port register is the pin register's ``taken_q`` at both corners.
The last row of the first table compares the mean of the mid-points of
early and late arrival over the top's registers (483.2 ps at SS, 343.7 ps
at FF) with that over every sink of the die (484.6 ps and 347.1 ps). The
top's spare flops have no clock and are left out of every figure.

13.5 Reset
----------

The reset is that of release 1.3 (section 5) with the grade's particle pin
register (section 12.5). The synchronizer beside the pin is sampled by one
register of the top, ``rst_n_core``, which drives the reset of the top and
the ``rst_n`` pin of every partition, and the handshake outputs and
``reg_rdata`` are ANDed with it. The requirements on ``rst_n`` and its
400 ps bound at the top are unchanged. On the routed top of the run at
``af9ef24`` the reset entry check found one register behind the
synchronizer, reached 370.8 ps after ``rst_n`` with its setup, within the
400 ps. The slice's reset budget is the grade's 270 ps, so the slice keeps
563 ps (section 13.3.2). At the top's sign-off the path from
``rst_n_core`` to slice 1's ``rst_n`` pin keeps +43.5 ps at SS, and the
bound on ``rst_n`` leaves 305.8 ps to the synchronizer's clear pins.

13.6 Power and supply drop
--------------------------

The static drop limit of 2.5% is shared as 1.5% in the top and 1.0% in each
partition, as in release 1.3. The top takes its supply over 49 M9 pin
shapes of VDD and 50 of VSS, the slice over 55 M5 pin shapes of each net
and the front end over six M5 pin shapes of each net. The SRAMs of the
derivative's IR analysis are estimated at 1.5 mW per ``fakeram_256x64``
and 2.5 mW per ``fakeram_256x128`` (specification, section 20.7). Power is
that of the testbench's workload run at TT with ``clk`` at 0.834 ns, and
the drop is static with ideal supplies at the pins. The power and drop of
each level are given below, from the run at ``af9ef24``.

=============================  ==========  ==========  =====  ================  ============================
Level                          Power       SRAMs       Limit  Drop VDD / VSS    Run
=============================  ==========  ==========  =====  ================  ============================
``pme_slice_fullrate``, each   23.15 mW    18.82 mW    1.0%   0.25% / 0.23%     slice sign-off
``pme_front_fullrate``         11.80 mW    9.39 mW     1.0%   0.17% / 0.21%     front end sign-off
``pme_top_fullrate``, own      4.29 mW                 1.5%   0.77% / 0.88%     top sign-off
Whole block                    108.71 mW               2.5%   1.02% / 1.11%     top sign-off, targets check
=============================  ==========  ==========  =====  ================  ============================

The top's sign-off counts each partition at the power of its own sign-off,
so the top's own power is its total less the partitions' (104.42 mW). The
whole block's drop is the top's drop added to the worse partition's, the
slice's on both nets. The whole block keeps within the 175 mW goal on the
workload's power, against 104.28 mW in release 1.3 and 115.65 mW in the
grade. The top's worst drop on both nets lies at the front end's supply
pins (``u_front``, at x = 19.296 um on VDD and 18.816 um on VSS,
y = 133.98 um), halfway up the west column.

13.7 Layers and spare cells
---------------------------

The routing, clock, pin and supply layers of every level are those of
section 7, and every level takes the grade's layer settings (section 12.7).
In addition the top's own clock nets that span more than 150 um are routed
on M6 and M7 (section 13.4.1). At sign-off of the run at ``af9ef24`` no
signal net of a partition lies above M5 and none of the top above M7.

Every level carries spare clusters of the base sets of section 8.1,
planned again on the derivative's frozen floorplans
(``flow/fullrate/LEVEL/spares.csv``). No spare is used, since the
derivative has no metal configuration, and every spare is tied and fixed as
in section 8.2. The clusters of the final layouts of the run at
``af9ef24`` are given below, from the spare check of that run, against a
reach of 50 um.

=============  ==========  ===========  ========  ========
Level          Clusters    Spare cells  Reach     Used
=============  ==========  ===========  ========  ========
``pme_slice``  16          432          34.1 um   none
``pme_front``  7           126          47.2 um   none
``pme_top``    26 + 6      354          47.4 um   none
=============  ==========  ===========  ========  ========

The whole design holds 4 x 432 + 126 + 354 = 2,208 spare cells, as in
releases 1.3 and 2.0.

13.8 Latency and rates
----------------------

The derivative has the grade's three added register stages on the gather
path, and its slice takes three cycles fewer than the grade's, because
every bank starts in the same cycle at four lanes (specification, section
20.3). Gather takes one particle every 3 cycles, twice the rate of releases
1.3 and 2.0, and the other rates are unchanged. The figures below come
from the workload run of the top's sign-off, against the goals of the
derivative's limits, in the run at ``af9ef24``. Those of release 1.3 and
the grade are those of section 12.8.

=====================================  ==========  ===========  ===========  ==========
Figure                                 Goal        Release 1.3  Grade        Derivative
=====================================  ==========  ===========  ===========  ==========
Gather latency                         25 cycles   21 cycles    24 cycles    21 cycles
Weighting lanes                        4 or more   2            2            4
Gather, cycles per particle            3.0         6.0          6.0          3.0
Gather lane cycles per particle        12          12           12           12
Deposit, cycles per particle           4.0         4.0          4.0          4.0
Density, cycles per beat               1.0         1.0          1.0          1.0
Potential, cycles per beat             2.0         2.0          2.0          2.0
=====================================  ==========  ===========  ===========  ==========

The force FIFO holds 10 entries, which cover the derivative's credit loop
of 24 cycles at 3 cycles a particle with 2 entries to spare, so
``force_ready`` held high never slows gather (specification, section 20.4).

13.9 Changes at the ports
-------------------------

The ports, their directions and widths, the register map and the modes are
those of releases 1.3 and 2.0. The changes that bear on integration, found
by comparing the derivative's RTL, constraints and pin map with those of
both releases, are listed below.

=============================  ============================  ============================  ============================
Item                           Release 1.3                   Grade (release 2.0)           Derivative
=============================  ============================  ============================  ============================
Period in ``func``             833 ps                        769 ps                        833 ps
Port delays                    those of section 3.1          the same in ps                the same in ps
Gather rate                    one particle per 6 cycles     one particle per 6 cycles     one particle per 3 cycles
Gather latency                 21 cycles                     24 cycles                     21 cycles
Particle inputs                into the front end's input    into the top's pin register   as in the grade
                               flops
``particle_ready``             register of the front end     unchanged at the port, with   as in the grade
                                                             the transfer read from the
                                                             pin register
``reg_rdata``                  a register                    AND of the read word and      as in the grade
                                                             read flag registers
``force_ready``,               read by the output FIFOs'     read by shallower logic,      as in the grade
``density_ready``              pop logic                     handshake unchanged
Event counters                 wrap, saturate in the metal   saturate in the RTL           as in the grade
                               configuration
Density accumulation           saturates in the ECO          saturates in the RTL          as in the grade
                               configuration
Pin map                        ``flow/pme_top/``             ``flow/1300/pme_top/``        ``flow/fullrate/pme_top/``
                               ``pin_map.csv``               ``pin_map.csv``               ``pin_map.csv``
Order along the south edge     ``scan_out[17]`` west of      as in release 1.3             ``scan_out[18]`` west of
                               ``scan_out[18]``                                            ``scan_out[17]``
Die                            508.080 x 254.040 um          512.400 x 256.200 um          536.160 x 268.080 um
Configurations                 frozen, ECO and metal         one                           one
Whole-block power, workload    104.28 mW                     115.65 mW                     108.71 mW
=============================  ============================  ============================  ============================

To take the derivative in place of release 1.3, an integrator must make
the changes below.

- Place the block from the derivative's abstract and pin map. The die
  grows by 28.080 x 14.040 um, every pin moves, the north edge lies
  14.040 um higher and the solver link's pins lie 1.440 to 2.496 um
  further east (section 13.2.3).
- Route ``scan_out[17]`` and ``scan_out[18]`` to their exchanged places.
- Keep ``clk`` at 833 ps and the port delays of section 3.1.
- Offer a gather particle every 3 cycles and hold ``force_ready`` high to
  reach the full gather rate. The handshakes are those of release 1.3.
- Drop the ECO and metal configurations, since both late changes are in
  the derivative's RTL.
- Generate scan patterns from the derivative's netlists, and take its
  timing, parasitics and layout from its own hand-off views.

To take the derivative in place of the grade, an integrator must make the
changes below.

- Run ``clk`` at 833 ps (1.2 GHz) in place of 769 ps. The derivative is
  not timed at 769 ps.
- Count on 21 cycles of gather latency in place of 24, and a gather rate
  of one particle every 3 cycles in place of 6.
- Place the block from the derivative's abstract and pin map. The die
  grows by 23.760 x 11.880 um, the north edge lies 11.880 um higher and the
  solver link's pins lie 1.200 to 2.112 um further east.
- Route ``scan_out[17]`` and ``scan_out[18]`` to their exchanged places.
- Generate scan patterns from the derivative's netlists, and take its
  timing, parasitics and layout from its own hand-off views.

13.10 Hand-off views
--------------------

The derivative's views are built by ``make handoff GRADE=fullrate``, which
writes them to ``build/fullrate/handoff/NAME/`` for three configurations
(``pme_slice_fullrate``, ``pme_front_fullrate`` and ``pme_top_fullrate``),
with the files, checks and read-backs of sections 9.1, 9.2 and 12.10 at
833 ps and from the derivative's constraints. The views are built, never
committed.

On the build of the run at ``af9ef24``, ``make handoff GRADE=fullrate``
built the views of all three configurations in 2 min 43 s and ``make
handoff-flat GRADE=fullrate`` timed them flat in 37 s, both at 2 threads
and with exit status 0. The constraints are written for each mode and
corner (section 9.1), and each file was read back at its own corner. Every
view was read back, as listed below.

============================================  ==========================================================
Check                                         Result
============================================  ==========================================================
SDC of each mode and corner, by the timer     same setup and hold slack as the source constraints, every
                                              configuration, mode and corner
Liberty at SS, TT and FF, by the timer        each view timed alone in a wrapper, every configuration
Partition LEF against the top's layout        outline and pins as in the top's layout, slice and front end
Top GDS                                       the slice and front end cells equal their own GDS
LEF and netlist by the router, SPEF by the    every port an abstract pin with its direction, every
timer                                         driver with a load annotated, every level and corner
Flat timing from the views                    no negative slack in either mode at SS or FF (section 13.11)
============================================  ==========================================================

The worst slack of the source constraints at each corner is given below,
setup and hold in ps, as the read-back found it. The written constraints
gave the same figures. These figures come from the hand-off session's
timing of the routed database and are not the sign-off slacks of section
13.3.

======================  ======  ===================  ===================  ===================
Configuration           Mode    SS                   TT                   FF
======================  ======  ===================  ===================  ===================
``pme_slice_fullrate``  func    +22.65 / +21.41      +121.57 / +14.47     +157.66 / +5.44
``pme_slice_fullrate``  shift   +9189.65 / +21.41    +9288.57 / +14.47    +9324.66 / +5.44
``pme_front_fullrate``  func    +45.29 / +34.78      +106.40 / +19.61     +127.10 / +11.00
``pme_front_fullrate``  shift   +9212.29 / +34.78    +9273.40 / +19.61    +9294.11 / +11.00
``pme_top_fullrate``    func    +15.65 / +22.89      +125.62 / +18.30     +164.92 / +10.07
``pme_top_fullrate``    shift   +303.94 / +22.89     +340.39 / +18.30     +357.85 / +10.07
======================  ======  ===================  ===================  ===================

These views come from a sign-off run of the derivative, not from a release
run.

13.11 Flat timing
-----------------

Flat timing of the derivative links the netlists of the three levels and
reads each level's parasitics, with the top's constraints and the clock
propagated, as in section 10. ``make flat-timing`` does so from the routed
databases with the top's source constraints, and ``make handoff-flat
GRADE=fullrate`` from the netlists, parasitics and written constraints of
the derivative's hand-off views. The worst slack by mode and corner is
given below, from the flat timing of the run at ``af9ef24`` and from
``make handoff-flat`` on the same build after it. No mode or corner has a
negative slack. Flat timing has no TT corner.

======  ======  ==========  ==========  ========================
Mode    Corner  Setup       Hold        Run
======  ======  ==========  ==========  ========================
func    SS      +15.1 ps    +22.9 ps    ``make flat-timing``
func    FF      +160.9 ps   +7.8 ps     ``make flat-timing``
shift   SS      +303.9 ps   +22.9 ps    ``make flat-timing``
shift   FF      +357.9 ps   +7.8 ps     ``make flat-timing``
func    SS      +15.9 ps    +22.9 ps    ``make handoff-flat``
func    FF      +164.9 ps   +7.8 ps     ``make handoff-flat``
shift   SS      +303.9 ps   +22.9 ps    ``make handoff-flat``
shift   FF      +357.9 ps   +7.8 ps     ``make handoff-flat``
======  ======  ==========  ==========  ========================

The worst paths of ``make flat-timing`` are given below. ``make
handoff-flat`` finds the same paths, and reads the worst setup in ``func``
at SS 0.8 ps higher (+15.9 ps).

=====  ===========  ========================================  ========================================
Check  Where        From                                      To
=====  ===========  ========================================  ========================================
Setup  func, SS     ``reg_addr[1]``                           ``u_control.read_word[4]``
Setup  func, FF     ``force_ready``                           enable of ``u_force_fifo``'s head clock
                                                              gate
Setup  shift, SS    ``rst_n``                                 ``u_reset_sync.stage[2]``, recovery
       and FF
Hold   SS, both     ``u_sequencer.clr_addr[1]``               ``u_force_write.slice_fw_data[108]``,
       modes                                                  scan input
Hold   FF, both     ``u_slice0/g_bank[3].u_bank.``            ``u_slice0/g_bank[3].u_bank.``
       modes        ``contribution_q[27]``, and the same in   ``contribution_q[30]``, scan input
                    every slice
=====  ===========  ========================================  ========================================

The worst setup in ``shift`` is the bound of 400 ps on ``rst_n`` into the
synchronizer. The top's worst sign-off path, from
``u_force_write.slice_fw_data[53]`` to slice 1's ``fw_data[53]`` pin, ends
inside the slice when the levels are timed flat. Flat timing gives
``reg_addr[1]`` into ``read_word[4]`` 5.7 ps less setup at SS than the
top's sign-off (+20.8 ps), which times the partitions by their Liberty
views. The top's worst sign-off hold, ``u_return.partial_tag[4]`` into
``sum_tag[4]`` (+4.9 ps), is not among the 30 worst hold ends of flat
timing at FF, which reach +11.5 ps.
