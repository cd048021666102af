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

Two configurations of the design are handed off. The frozen configuration is
the design as signed off. The ECO configuration carries the late change of
saturating accumulation (Sussexite-PME specification, section 16), applied
as an ECO to the routed slice. It keeps the top's layout, and the ECO slice
takes the place of the slice in all four instances.

Every figure below names the run that produced it. Unless a section says
otherwise, the figures come from the release run of commit ``67588fc``
(``runs/release.rst``), which rebuilt every level to GDS from a clean
checkout, made the saturation ECO on the routed slice and signed off all
five configurations. Sign-off figures are read from each configuration's
report (``build/signoff/NAME/report.json``). Flat figures come from
``make flat-timing`` and the clock tree check on the routed databases of
all three levels, and from ``make eco-flat`` for the ECO configuration.
Figures of the views come from ``make handoff``, run once on the build of
the release run after it ended.

2. Pin map
==========

2.1 Top level
-------------

Every signal pin of ``pme_top`` lies on the west, north or south edge, and
none on the east edge. Pins on the west edge are on M4 and pins on the north
and south edges on M5. The pin groups are listed below, with their span
along the edge measured from the south-west corner of the die. The spans are
read from the top's final DEF of the release run, and ``make handoff``
writes the same map port by port to ``pme_top_pins.txt``. Each group is
held to its edge segment by the floorplan, and the placer sets the order
and spacing inside it, so the spans can move between layouts of the top.

=====================  ======  =====  ====  =====================  ==================
Interface              Edge    Layer  Pins  Span along edge (um)   Ports
=====================  ======  =====  ====  =====================  ==================
Clock and reset        south   M5     2     5.868 to 5.964         ``clk``, ``rst_n``
Register port          south   M5     75    6.060 to 45.612        ``reg_*``
Scan                   south   M5     45    45.708 to 507.276      ``scan_*``
Particles in           west    M4     130   7.596 to 88.044        ``particle_*``
Forces out             west    M4     114   97.068 to 156.972      ``force_*``
Solver link            north   M5     132   25.548 to 44.844       ``density_*``,
                                                                   ``potential_*``
=====================  ======  =====  ====  =====================  ==================

The clock pin lies at x = 5.964 um on the south edge, in the south-west
corner below the west channel, and the reset pin beside it at x = 5.868 um.
Within the register port the pins of the two directions are interleaved.
In the solver link the ``potential_*`` pins lie from 25.548 to 31.884 um,
west of the ``density_*`` pins, which lie from 35.532 to 44.844 um.

2.2 Partitions
--------------

Each partition faces the top's channels with its pins. The slice has every
signal pin on its north edge, which the top turns towards the central
channel (the specification, section 14.1, gives the orientations). The front
end has its particle pins on its west edge, beside the top's particle pins,
its potential pins on its north edge and all others on its east edge,
facing the west channel. The edges below are those of the partition in its
own orientation, as ``make handoff`` wrote them to ``LEVEL_pins.txt`` on the
release build. They are the same as in the layouts before the release.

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

3. Port budgets
===============

3.1 Top level
-------------

A budget is the input or output delay of a port, counted from the mean clock
arrival at the registers of the level that owns the port. Every budget has a
minimum of 0 ps, every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output is loaded with 10 fF. The budgets of the top are given below by
interface, from ``constraints/pme_top.sdc`` and ``signoff/pme_top.toml``.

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
is driven by a copy of the top's reset register placed beside its pin, so it
needs far less than the other ports.

4. Clock
========

4.1 Distribution
----------------

The clock enters at the south-west corner. The top's trunk runs north
through the west channel to the central channel and east along it to the
point where the corners of the four slices meet, where it branches to the
four slice clock pins. One branch feeds the front end's clock pin on the
middle of its east edge. Each partition builds its own tree below its clock
pin, and the SRAM clock pins are on the register trees.

The budgets of insertion and skew are given in the specification, section
12. The arrival at each partition's clock pin is given below in two
readings. The views' reading is taken from the top's final layout with
extracted parasitics and the partitions' Liberty views, as ``make handoff``
wrote it to ``pme_top_CORNER_clock.txt`` on the release build. Like the
top's Liberty view, it has no driving cell on ``clk``. The global-route
reading is the top's own report after global routing in the release run
(``build/pme_top/grt_CORNER.txt``), with the ``BUFx4_ASAP7_75t_L`` of the
constraints driving ``clk``, and it has no TT corner. The four slices lie
within 0.5 ps of each other, and the latest is shown.

================  ======  ===========  ===========  ============  ======
Clock pin         Corner  Early,       Late,        Late,         Budget
                          views        views        global route
================  ======  ===========  ===========  ============  ======
``u_slice*/clk``  SS      131.3 ps     167.2 ps     202.7 ps      230 ps
``u_slice*/clk``  TT      113.8 ps     145.2 ps
``u_slice*/clk``  FF      106.6 ps     136.6 ps     145.9 ps
``u_front/clk``   SS      216.8 ps     255.0 ps     288.4 ps      230 ps
``u_front/clk``   TT      169.5 ps     199.3 ps
``u_front/clk``   FF      143.9 ps     169.6 ps     180.2 ps
================  ======  ===========  ===========  ============  ======

The budget is the trunk's share of the 600 ps insertion, and each partition
has 320 ps of its own. The front end's tree is shorter than the slice's, so
its branch carries the difference, and the front end's pin is later than the
trunk's share. The release run wrote no reading of the pin arrivals that has
both the final layout and the driving cell.

4.2 Insertion and skew
----------------------

The mean clock arrival at the registers of each level, measured alone from
its own clock port, is given below with the flat figures across all three
levels. Figures marked "alone" come from each configuration's sign-off
report. Figures marked "views" come from ``LEVEL_CORNER_clock.txt``, which
``make views`` writes beside each partition's views at a clock slew of 40 ps
at the pin. The flat figures come from flat timing and the clock tree check
of the frozen database, and are late arrivals over every flop and SRAM
clock pin of the level. Flat timing has no TT corner.

===============================================  ======  =========  =========  =========
Item                                             Budget  SS         TT         FF
===============================================  ======  =========  =========  =========
Slice, pin to mean register, alone               320 ps  251.7 ps   197.6 ps   169.3 ps
Slice, pin to mean register, views               320 ps  232.2 ps   186.1 ps   161.6 ps
ECO slice, pin to mean register, alone           320 ps  253.2 ps   198.8 ps   170.4 ps
ECO slice, pin to mean register, views           320 ps  233.4 ps   187.0 ps   162.4 ps
Front end, pin to mean register, alone           320 ps  181.9 ps   137.8 ps   114.3 ps
Front end, pin to mean register, views           320 ps  161.0 ps   125.0 ps   105.5 ps
Top's own registers, port to mean, alone                 424.2 ps   346.5 ps   308.1 ps
Slices' registers, mean, latest slice, flat              448.2 ps              322.7 ps
Front end's registers, mean, flat                        460.1 ps              295.5 ps
Top's registers, mean, flat                              456.7 ps              328.9 ps
Insertion across levels, flat                    600 ps  480.7 ps              343.0 ps
Skew across levels, flat                         100 ps  82.0 ps               88.2 ps
Top's port registers from its mean, flat         30 ps   -12.9 ps              -9.4 ps
Top's mid-point mean from the die's, flat        10 ps   +6.5 ps               +6.8 ps
===============================================  ======  =========  =========  =========

Sign-off of each configuration gives a skew of 28.6 ps inside the slice,
32.4 ps inside the ECO slice and 24.5 ps inside the front end, against
50 ps. Every flat item meets its budget at both corners. The latest sink is
an entry of the output FIFO at SS and a register of ``u_broadcast`` at FF,
and the earliest is an SRAM clock pin in the front end's gradient row
buffers at both. The last row compares the mean of the mid-points of early
and late arrival over the top's registers (418.6 ps at SS) with that over
every sink of the die (412.1 ps), since the port budgets count from the
former alone and from the latter in flat timing. Flat timing of the ECO
database (``make eco-flat``) gives the same insertion, skew and port
figures, with the slices' mean at most 1.3 ps later. Note that a partition
measured alone has a buffer driving its clock pin, so its own figures leave
out the effect of the trunk's slew at that pin.

5. Reset
========

``rst_n`` is active low and asynchronous at the pin. It passes through the
three-stage synchronizer ``pme_reset_sync``, placed beside the pin, which
asserts at once and releases on the third rising edge, and then through one
register stage of the top. Copies of that register, one beside each
partition's ``rst_n`` pin, drive the partitions, so that every level enters and
leaves reset on the same edge.

The requirements on ``rst_n`` are listed below.

=====================================  ===============================================
Item                                   Requirement
=====================================  ===============================================
Minimum low time                       16 rising edges of a running clock
Internal reset asserted                at the first rising edge with ``rst_n`` low
Internal reset released                at the fourth or fifth rising edge after
                                       ``rst_n`` rises
In scan shift                          held high throughout
Pin to synchronizer                    400 ps at most, no hold check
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
static with ideal supplies at the pins.

========================  ==========  ==========  =====  ================  ==========================
Level                     Power       SRAMs       Limit  Drop VDD / VSS    Run
========================  ==========  ==========  =====  ================  ==========================
``pme_slice``, each       46.95 mW    42.86 mW    1.0%   0.48% / 0.40%     slice sign-off
``pme_front``             17.08 mW    14.88 mW    1.0%   0.28% / 0.25%     front end sign-off
``pme_top``, own          2.81 mW                 1.5%   1.21% / 1.35%     top sign-off
Whole block               207.67 mW               2.5%   1.69% / 1.75%     top sign-off, targets check
``pme_slice_eco``, each   46.98 mW    42.86 mW    1.0%   0.48% / 0.40%     ECO slice sign-off
``pme_top_eco``, own      2.81 mW                 1.5%   1.21% / 1.35%     ECO top sign-off
Whole block, ECO          207.79 mW               2.5%                     ECO top sign-off
========================  ==========  ==========  =====  ================  ==========================

The top's sign-off counts each partition at the power of its own sign-off,
so the top's own power is its total less the partitions' (204.87 mW, and
204.99 mW with the ECO slice). The whole block's drop is the top's drop
added to the worse partition's, as the targets check of the release run
adds them. That check does not run on the ECO configuration, whose whole
block drop is therefore not given. The top's worst drop lies over the
slices, at ``u_slice3`` on VDD and ``u_slice1`` on VSS.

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

8. Hand-off views
=================

8.1 Contents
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
``CELL_func.sdc``               flat constraints of ``func``, and ``CELL_shift.sdc`` of ``shift``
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
constraints are read with the mode set, after the clock tree, so that every
port delay refers to the register nearest the mean clock arrival, and are
written out flat. Flat timing across the levels reads the top's netlist and
parasitics with each partition's parasitics under its instance name.

8.2 Checks
----------

The build of each configuration fails unless every check below passes. Each
check was seen to fail on the bad input given.

===========================  ==========================================  ============================================
Check                        Passes when                                 Seen to fail on
===========================  ==========================================  ============================================
Constraints read back        the written SDC gives the same worst setup  a copy with the setup uncertainty raised
                             and hold slack at SS as the source          from 25 to 35 ps
                             constraints, to 0.01 ps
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

On the release build, the first run of ``make handoff`` built
``pme_slice`` and ``pme_front`` with every check passed, and stopped at the
check of the partitions in the top's GDS, which failed for the slice on six
layers, for example:

.. code-block:: text

    4 copies of pme_slice, 13260125 shapes each, 15901498 shapes outside them
    FAIL build/handoff/pme_top/pme_top.gds: pme_slice on 17/0: 1192056 shapes, the block's GDS has 1189414

The check compared each partition's cell with a copy of the partition's GDS
from which every shape drawn twice in one cell had been removed (520 shapes
in the slice's cells, 435 in the front end's). The top's GDS merge, however,
restores each partition's own cells as its GDS holds them, repeated shapes
included. The check now compares with the partitions' GDS as written. With
that change, ``make handoff`` was run again on the same build and passed
every check of all five configurations in 1 minute 41 seconds, the rest of
the ECO top against the frozen top included.

8.3 Liberty views
-----------------

The worst path of each kind that the Liberty check found is given below. The
setup at the pin is the time the view needs before the clock edge at its
clock pin, and the clock-to-output runs from that pin. Both include the
clock tree inside the view's cell. The top's setup is near zero or negative
because the registers behind its inputs are clocked about 420 ps after its
clock pin at SS. The figures come from ``make handoff`` on the release build.

================  ======  ==============  ===================  ===================================
View              Corner  Setup at pin    Clock to output      Worst input / output
================  ======  ==============  ===================  ===================================
pme_slice         SS      166.9 ps        418.5 ps             ``rst_n`` / ``scan_out[3]``
pme_slice         TT      105.7 ps        325.9 ps             ``rst_n`` / ``scan_out[3]``
pme_slice         FF      76.8 ps         275.2 ps             ``rst_n`` / ``scan_out[3]``
pme_front         SS      230.4 ps        360.5 ps             ``rst_n`` / ``fw_data[105]``
pme_front         TT      151.2 ps        264.5 ps             ``rst_n`` / ``fw_data[116]``
pme_front         FF      111.6 ps        215.3 ps             ``rst_n`` / ``fw_data[116]``
pme_top           SS      -4.6 ps         743.5 ps             ``density_ready`` / ``scan_out[19]``
pme_top           TT      -41.0 ps        553.1 ps             ``scan_in[16]`` / ``scan_out[19]``
pme_top           FF      -52.2 ps        465.1 ps             ``scan_in[16]`` / ``scan_out[0]``
pme_slice_eco     SS      166.3 ps        419.0 ps             ``rst_n`` / ``scan_out[2]``
pme_slice_eco     TT      105.5 ps        323.8 ps             ``rst_n`` / ``scan_out[3]``
pme_slice_eco     FF      76.5 ps         274.4 ps             ``rst_n`` / ``scan_out[3]``
pme_top_eco       SS      -4.6 ps         743.5 ps             ``density_ready`` / ``scan_out[19]``
pme_top_eco       TT      -41.0 ps        553.1 ps             ``scan_in[16]`` / ``scan_out[19]``
pme_top_eco       FF      -52.2 ps        469.6 ps             ``scan_in[16]`` / ``scan_out[10]``
================  ======  ==============  ===================  ===================================

Some pins of each view have no timing arc, as listed below. They are the
inputs held by case analysis or never read and the outputs that never
change, which the levels' sign-off configurations list as such.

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

9. Flat timing
==============

Flat timing links the netlists of all three levels and reads each level's
extracted parasitics, with the top's constraints and the clock propagated.
``make flat-timing`` does so from the routed databases, ``make eco-flat``
from the same databases with the ECO slice in all four instances, and
``make handoff-flat`` from the netlists and parasitics of each top
configuration's hand-off views. The worst slack of the release run by mode
and corner is given below. No mode or corner has a negative slack.

==============  ======  ======  ==========  ==========  ======================
Configuration   Mode    Corner  Setup       Hold        Run
==============  ======  ======  ==========  ==========  ======================
frozen          func    SS      +29.1 ps    +27.0 ps    ``make flat-timing``
frozen          func    FF      +180.2 ps   +0.9 ps     ``make flat-timing``
frozen          shift   SS      +321.9 ps   +27.0 ps    ``make flat-timing``
frozen          shift   FF      +361.2 ps   +0.9 ps     ``make flat-timing``
ECO             func    SS      +29.1 ps    +27.0 ps    ``make eco-flat``
ECO             func    FF      +180.0 ps   +1.9 ps     ``make eco-flat``
ECO             shift   SS      +321.9 ps   +27.0 ps    ``make eco-flat``
ECO             shift   FF      +361.2 ps   +1.9 ps     ``make eco-flat``
==============  ======  ======  ==========  ==========  ======================

The worst setup path at SS lies inside the front end, into
``u_particle.pt_weight_q[1][12]``. The worst hold path at FF runs from the
``reg_addr[3]`` port into ``u_control.reg_rdata[18]`` of the top, with
0.9 ps in the frozen configuration and 1.9 ps in the ECO one. The worst
hold at SS lies on a scan input of ``u_gradient.fw_data_q[100]`` in the
front end. ``make handoff-flat``, which links the netlists and parasitics
of the hand-off views instead of the routed databases, gave the same worst
slack in every mode and corner for both configurations on the release
build.

10. Rebuilding the views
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
``make handoff-frozen``                             ``build/handoff/`` for the three frozen levels
``make handoff-eco``                                ``make eco``, then ``pme_slice_eco`` and
                                                    ``pme_top_eco``
``make handoff``                                    both of the above
``make handoff-flat``                               flat timing of both top configurations from
                                                    their views
``make flat-extract flat-timing``                   flat timing of the three routed levels
``make clock-tree-check``                           insertion and skew across levels
==================================================  ================================================

Every hand-off session runs from the routed databases under
``build/NAME/flow/results/asap7/NAME/base/``, and writes its logs under
``build/handoff/NAME/work/``. The partitions' views are copied from what
``make views`` wrote, and the constraints, the checks and the top's own views
are written afresh. The synthesis, layout and simulation tools that run each
step are listed in ``tools/README.rst``.
