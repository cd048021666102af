..
   ============================================================================
   release_1_2.rst : spare cells and the metal-only counter ECO, release 1.2
   ============================================================================

Release 1.2
===========

1. Result
---------

Release 1.2 puts spare cells into the base layers of every level and makes
the first late change after a base-layer tape-out in metal only: the event
counters PARTICLES, CLIPPED and OUTSIDE saturate at 0xFFFFFFFF. It also
fixes the findings of release 1.1's review at their causes, and the
saturation ECO was retaken on the new routed slice.

``make signoff SIGNOFF_RECORD=--record`` was run on a clean clone of commit
``57d1219`` with an empty build folder, starting at 00:02 UTC on
2026-12-25. It rebuilt the slice, the front end and the top to GDS, wrote
the partitions' views, made the saturation ECO on the routed slice and the
counter ECO in metal on the routed top, ran the sign-off command on the six
configurations one at a time and then every check of the project's own. It
ended with exit status 2 after 70 minutes 40 seconds. The run recorded its figures in
``runs/signoff.csv``, which was committed from it. The clone stood beside the
project's lock folder, so the lock check ran in every configuration. Its
final DEFs of the slice, the front end, the top, the ECO slice and the metal
top are byte-identical to those of the workspace build from which the
figures below were first read. ``make handoff`` and ``make handoff-flat``
were run on the same build after the run ended. Both passed: the views of
all six configurations, ``pme_top_metal`` included, were built into
``build/handoff`` and checked, and flat timing from the views passed in func
and shift at SS and FF for every top configuration.

An earlier run of commit ``3616516``, whose layouts are the same, stopped
when the disk filled during the DRC of ``pme_top_eco``. It had given SIGNOFF
PASS at ``pme_slice``, ``pme_front``, ``pme_top`` and ``pme_slice_eco`` with
the figures below. Its log also showed that the top's stage report stopped
on the spare flops' clock pins, which read minus infinity. That report was
fixed (``bede7fa``), the disk was cleared and the release run was made
again. The run of ``bede7fa`` gave SIGNOFF PASS at all six configurations
and failed two checks of the project's own: the scan shift, which counted
the spare flops as registers lost from the chains although every chain
shifted its pattern, and the front end's spare coverage (section 2). The
scan shift check was given the spare flops as off the chains by design
(``09294f5``), the spare check was made to run on every layout before it
fails (``57d1219``), and the run was made a third time. The layouts of all
three runs are the same.

The table gives each step of the release run and its result.

============================  =============================================
Step                          Result
============================  =============================================
``pme_slice`` sign-off        SIGNOFF PASS, 28 checks
``pme_front`` sign-off        SIGNOFF PASS, 28 checks
``pme_top`` sign-off          SIGNOFF PASS, 29 checks (power goal included)
``pme_slice_eco`` sign-off    SIGNOFF PASS, 29 checks (frozen included)
``pme_top_eco`` sign-off      SIGNOFF PASS, 29 checks (power goal included)
``pme_top_metal`` sign-off    SIGNOFF PASS, 30 checks (frozen and power
                              goal included)
Flat timing and clock         pass in func and shift at SS and FF for the
                              frozen, ECO and metal databases
Targets check                 pass (utilization, outline, channels, SLVT,
                              levels' IR, cells and hold buffers)
Floorplan, pin map and scan   pass at every level
SRAM clock check              pass
Spare check                   fails on the front end (one row point 50.2 um
                              from its nearest cluster, limit 50 um), passes
                              on the slice, top, ECO slice and metal top
Scan shift                    22,094 flops of the top on 22 chains, 4,376
                              of the slice and 1,413 of the front end pass
Four-state run, reset starts  pass
Saturation bench, patched     every run passes, ``+test=saturate`` included
Saturation run, frozen RTL    fails, as it must
Counters bench, patched RTL   every run passes, ``+test=counters`` included
Counters run, metal netlist   passes
Counters run, frozen RTL and  fails, as it must
release netlist
============================  =============================================

2. Spare cells
--------------

Every level carries clusters of spare cells in its base layers
(specification, section 17). A stage after global placement and the scan
stitch (``flow/global_place_finish.tcl``, ``flow/spare_cells.tcl``) creates
the clusters of each level's table (``flow/LEVEL/spares.csv``, written by
``scripts/spare_plan.py``), ties every input to the cluster's tie cells,
holds the gates and ties as dont_touch and, once detailed placement has
legalized them, fixes them in place. Spare flops are on no scan chain and
not on the clock tree. The spares of the release layouts are given below.

=============  ========  ====  ====  =====  ====  ====  ====  ====  ====  ====  =====  =====  =====  =====
Level          Clusters  INV   BUF   NAND2  NOR2  OR4   AO22  XOR2  Flop  Tie   NOR4   NAND4  OAI21  Total
=============  ========  ====  ====  =====  ====  ====  ====  ====  ====  ====  =====  =====  =====  =====
``pme_slice``  16        48    48    48     48    48    48    48    48    48    0      0      0      432
``pme_front``  6         12    12    12     12    12    12    12    12    12    0      0      0      108
``pme_top``    26 + 6    32    32    32     32    32    38    32    32    44    30     12     6      354
=============  ========  ====  ====  =====  ====  ====  ====  ====  ====  ====  =====  =====  =====  =====

Every cluster stands within 0.9 um of its planned centre. Every point of the
rows lies within 33.0 um of a complete cluster in the slice and 47.1 um at
the top (limit 50 um). In the front end one point lies 50.2 um from its
nearest cluster, and ``make spare-check`` fails there: the ten rows left
above the row buffer stack for buffer 0's clock gate (section 5) came after
the clusters were planned from release 1.1's rows, and their far corner
(25.6, 240.7) lies just beyond the top cluster's reach. Planning the front
end's clusters again from the 1.2 rows would close it, but changes the front
end's layout and so every level above it, and was not tried before the
release. The miss stands in ``signoff/pending``. The top needs 26
plain clusters to reach its 2.5 mm of channels, which makes its spares 2.8%
of its cells, above the 1 to 2% aimed at. The pictures
``doc/images/pme_*_spares.png`` show each level with its clusters and their
50 um reach.

``scripts/check_spares.py`` was seen failing on edited copies of a routed
slice DEF, each on the fault made: a cluster deleted ("cluster c03 is
missing"), one spare deleted ("cluster c05 lacks 1 cells"), a cluster moved
by 10 um ("sits 10.1 um from its planned place"), a spare input moved onto a
logic net ("is on _00001_, not spare_c02_low_0, and spare_c02_nand2_0 is not
listed as used"), three clusters deleted (a row point 80.5 um from the
nearest complete cluster) and a logic net renamed ``spare_stray``. It also
failed on a top built before the port clusters' gates were changed, on
every spare whose master differed.

Equivalence, scan and the ECOs are unaffected. Sign-off's equivalence and
RTL comparison pass at every level with the spares in, no spare flop is on a
chain (scan shift passes on all chains), the saturation ECO on the routed
slice touches no spare, and its frozen check of placement passes.

3. Counter ECO in metal
-----------------------

The change (specification, section 18, interface document, section 5.1) is
applied by ``make metal-eco`` to the routed top of the release with the ECO
slices. The patched RTL (``eco/counters/pme_top_control.patch``) is
synthesized again for sign-off's equivalence. ``eco/metal_eco.tcl`` finds
each counter's 32 flops, the event register's loads in the counter's
increment cone and the free spares of the port clusters, takes for each
counter eight NOR4, two NAND4, one OAI21, one AO22 and one inverter, stops if
its choice differs from ``eco/counters/spares_used.csv``, reconnects the
spares in place and routes only the changed nets. No cell is added, removed,
resized or moved.

The spares used and left in each port cluster are given below. The 26 plain
clusters of the top are untouched.

=======  ====  =============================================  ==========
Cluster  Used  Taken                                          Gates left
=======  ====  =============================================  ==========
c00      10    5 NOR4, 2 NAND4, 1 OAI21, 1 AO22, 1 inverter    10
c01      0                                                     20
c02      4     4 NOR4                                         16
c03      10    5 NOR4, 2 NAND4, 1 OAI21, 1 AO22, 1 inverter    10
c04      6     5 NOR4, 1 NAND4                                14
c05      9     5 NOR4, 1 NAND4, 1 OAI21, 1 AO22, 1 inverter    11
=======  ====  =============================================  ==========

The counters' paths at SS and FF, on the layout's extraction, are given
below before and after the change (``build/metal/start_*.txt`` and
``routed_*.txt``). The worst path through the new gates is the event of
OUTSIDE through its inverter and OAI21 into the 32-bit increment.

=============================  ==============  ==============  ==============  ==============
Counter                        Setup SS        Setup SS        Hold FF         Hold FF
                               before          after           before          after
=============================  ==============  ==============  ==============  ==============
PARTICLES                      +184.3 ps       +85.4 ps        +33.0 ps        +42.9 ps
CLIPPED                        +163.4 ps       +69.1 ps        +31.2 ps        +44.6 ps
OUTSIDE                        +126.0 ps       +22.9 ps        +31.9 ps        +44.1 ps
Paths through the spares                       +22.9 ps                        +56.2 ps
=============================  ==============  ==============  ==============  ==============

Two earlier forms missed. The first plan (four LVT levels of OR4, OR4, AO22
and inverter) missed by 20.4 ps at SS on a trial top, as the change's
review (DR-33) had foreseen. The port clusters' extra gates were then made
SLVT NOR4, NAND4 and OAI21, which form the detector in three levels, and
that form still took its event from the existing RVT inverter ahead of the
clock gate's enable, where the two new loads cost 75 ps: +12.5 ps. With a
spare inverter on the event register's output the paths keep +22.9 ps.

Sign-off of ``pme_top_metal`` passes in all 30 of its checks. Its frozen
check against the release top finds no cell added, removed, resized or
moved and 156 nets rerouted (the ECO's own count is 154), with base layers,
ports, pins, pin order and outline held. Its equivalence check proves all
213 outputs and 3,180 registers of the routed netlist equal to the patched
RTL's new synthesis, and its RTL comparison proves the same against the
patched RTL. Its slack is +12.8 ps setup at SS and +9.4 ps hold at FF, and
its power 104.55 mW against the 175 mW goal. Flat timing of the metal ECO
database (ECO slices, front end and metal top) gives +7.3 ps setup at SS
and +5.1 ps hold at FF in func, +317.9 ps and +361.4 ps setup at SS and FF
in shift with +5.1 ps hold at FF, and passes the clock tree check (insertion
500.0 and 362.2 ps, skew 68.4 and 56.6 ps at SS and FF). The worst flat ends
are those of the ECO slices, not of the counters.

The run ``+test=counters`` (``eco/counters/pme_tb.patch``) presets the
counters after the clear of a phase, in RTL by a deposit into the counter
registers and in a netlist by forcing each counter flop's data input and the
counter clock gate's enable for one edge, and drives real particles of every
class. It reads each counter at 2^32 - 2, 2^32 - 1 and past it, alone and
together, from a single zero at each of the 32 bit positions of every
counter, and checks a new phase's clear, 4,739 checks in all. In the release
run it passes on the patched RTL (``make metal-bench``, with every other run
of the patched copy) and on the metal ECO's whole-block netlist (``make
metal-bench-gate``), and fails on the frozen RTL and on the release netlist
with counter mismatches such as "counter PARTICLES, step 17: seen 00000004,
expected ffffffff", which is what ``make metal-bench-frozen`` and ``make
metal-bench-release`` require.

4. Saturation ECO
-----------------

``make eco`` retook the saturation ECO of the routed slice with its own
patches and script. The slice's cells differ from 1.1's, so the frozen
exceptions were written again by ``make eco-except`` (``fc279f7``) and
checked by the ECO. The figures are given below with release 1.1's.

=======================================  ==============  ==============
Figure                                   1.1             1.2
=======================================  ==============  ==============
Cells added / removed                    1,754 / 1,520   1,769 / 1,476
Cells resized / moved                    0 / 0           0 / 0
Nets rerouted, ECO's count               5,845           2,741
Accumulate loop, frozen reserve          90.6 ps         79.4 ps
Accumulate loop after the ECO            22.4 ps         18.5 ps
Sign-off setup / hold, ECO slice         +22.4 / +8.6    +15.5 / +4.3
Sign-off setup / hold, ECO top           +25.9 / +7.1    +13.0 / +9.4
Flat func SS setup / FF hold, ECO        +11.4 / +8.9    +7.3 / +5.1
Insertion / skew SS, ECO database        510.0 / 72.9    500.0 / 68.4
=======================================  ==============  ==============

5. Clock findings of the 1.1 review
-----------------------------------

**Row buffer 0's gate.** Buffer 0 stood against the north edge of the
front end's core with its clock pin at the macro's north end, and the
column beside the row buffers has no rows, so its clock gate was legalized
into the rows below the macro, about 43 um from the pin. Ten rows are now
left above the stack (``ROW_BUFFER_TOP_GAP``), and the gate stands beside
the pin. The pin's slew went from 62.9 to 31.7 ps at SS and from 52.3 to
18.1 ps at FF in flat timing.

**Slew at every clock pin.** ``make clock-tree-check`` reads the slew at
every register and SRAM clock pin in flat timing against the tree's 60 ps
target at SS and FF, and fails above it. On the 1.1 build it failed:
"FAIL slow clock slew 62.9 ps at worst
(u_front/u_gradient.g_buffer[0].u_row_buffer.u_macro/clk), limit 60".
In the release build it passes, with the worst register or SRAM clock pin
at 51.7 ps at SS (a slice register) and 44.3 ps at FF.

**SRAM lead.** The slice's SRAM clock pins are clocked ahead of its
registers on purpose, to take hold repair off the SRAM inputs. Section 12 of
the specification now gives that lead its own budget row, -25 to 40 ps at
SS and -25 to 28 ps at FF from the registers' mean of the SRAM's own
partition, derived from the 100 ps skew across both levels, and the 50 ps
of a partition counts its registers alone. The clock tree check measures
both and fails outside them. It was seen failing on edited inputs, on a
register spread of 52.1 ps and on leads of +45.4 and -27.4 ps.
In the release build the slices' SRAM pins lead by -7.3 to 28.8 ps at SS
and -11.9 to 20.5 ps at FF, the front end's by 3.9 to 16.5 ps at SS, and the
slices' registers alone spread 39.7 ps at SS and 30.2 ps at FF.

**Front end's branch.** In 1.1 the front end's branch left the trunk at the
junction of the west and central channels and carried 13 delay buffers
(213 ps at SS), which lose more of their delay from SS to FF than the
slices' trees of large buffers and wide wires do. The front end's tree now
uses the slice's clock steps, gates and trunk rule, and the top feeds it
from a return leg of trunk stages that leaves the trunk one stage before the
centre, with two delay buffers making up the rest. The front end's register
mean against the slices' is given below, from ``make clock-tree-check``.

==========================================  ==============  ==============
Figure                                      1.1             1.2
==========================================  ==============  ==============
Front end / slices, register mean, SS       490.0 / 467.5   473.8 / 472.1
Front end / slices, register mean, FF       311.0 / 338.9   344.8 / 337.2
Swing (SS offset less FF offset)            +50.4 ps        -6.0 ps
==========================================  ==============  ==============

The later front end at FF asks for more hold delay at its inputs, and the
routed top's setup repair read those inputs 12.6 ps better than sign-off,
which failed them by 0.4 ps in a first build. The repair's setup margin was
raised from 12 to 25 ps (``9814756``), and the top then signed off at
+13.0 ps.

6. Scan wire and scan inputs
----------------------------

The scan wire of a level is measured by ``scripts/scan_wire.py`` as the
Manhattan distance between the placed origins of consecutive members of
every chain, scan ports included, through the partitions at the top. It fails
on a DEF whose chains it cannot trace, and was seen failing on a truncated
DEF, on a DEF with one scan input renamed and on a missing file. The figures
of the three releases are given below, with the scan-input hold buffers of
``scripts/hold_classes.py``.

===========  =========  =========  =========  ========  ===================
Level        1.0        1.1        1.2        Limit     Scan-input hold,
                                                        1.1 / 1.2
===========  =========  =========  =========  ========  ===================
Slice        10.69 mm   9.40 mm    8.62 mm    12.83 mm  39 / 27
Front end    4.22 mm    3.31 mm    3.27 mm    5.06 mm   27 / 20
Top          7.64 mm    14.42 mm   10.97 mm   9.17 mm   289 / 310
===========  =========  =========  =========  ========  ===================

The 1.1 reorder took each chain leaf by leaf, and the top's channels hold
about 1,650 flops of the gated FIFO entries side by side, each clock leaf
spread 90 to 130 um along the channel, so the chain crossed the channel
once for each leaf. The reorder now builds each chain as a short path over
its flops, by nearest flop and reversals, with a link between leaves charged
20 um per tree level behind one clock gate and 100 um across gates. The
slice and the front end are well inside 1.2 times their 1.0 length. The top
is not. Even a path that keeps every leaf whole needs about 8.7 mm inside
the leaves and 1.2 mm to the ports, and at the top's hold margin each link
that leaves a leaf costs 0.3 to 1 hold buffer at its scan input. Three
orders were tried: leaf after leaf (14.42 mm, 289 buffers), the short path
above (10.97 mm, 310) and the short path with a leaf charge of 3 um a level
(10.62 mm, 378). None meets both targets, and the top's scan wire stands in
``signoff/pending`` with its best figure. ``make scan-wire`` fails on it.

The front end's scan inputs had no port buffer, because ports are buffered
before global placement, when scan inputs have no load yet, and the stitch
then joined each to its first flop. The stitch now gives each of the front
end's scan inputs a BUFx3 beside its pin, held from placement to the final
layout. In three trial builds the same buffers in the slice came with 180 to
380 more hold buffers (1,488 to 1,692 against 1,280), so the slice's scan
inputs stay unbuffered, as do the top's own two chains, whose inputs carry
repair buffers.

7. Front end setup
------------------

Flat setup at SS fell from +29.1 ps in 1.0 to +11.4 ps in 1.1 on the front
end's gradient unit (``minus_x_q[0]`` into ``delta_q[0][0][15]``). The clock
costs that path the same in both releases, its cells lie within a few um in
both and no hold buffer was on it. The data path was 62 ps longer: the
subtractor was synthesized again for 1.1's SRAM gates into slower full
adders (27 ps), and the repairs after the tree and on global routes, run at
a 0 ps setup margin, gave the rest back for area and Vt (run record "Front
end setup margin and scan input buffers"). The front end's repairs now keep
a 30 ps setup margin. Its own sign-off setup went from +15.2 to +34.8 ps, and
flat setup of the die is +14.7 ps, now set by a path of the slice.

8. Release figures
------------------

The figures of release 1.1 and release 1.2 are given below, each with
the run or script that gave it on the release build.

=================================  ================  ===================  ===================  ============================
Figure                             Target            1.1                  1.2                  Run
=================================  ================  ===================  ===================  ============================
Power, slice, each                 reported          22.96 mW             22.51 mW             sign-off power
Power, front end                   reported          11.31 mW             11.52 mW             sign-off power
Power, top, whole block            <= 175 mW         106.01 mW            104.38 mW            sign-off power, goal
Power, ECO slice, each             reported          22.99 mW             22.55 mW             sign-off power
Power, ECO top, whole block        <= 175 mW         106.13 mW            104.55 mW            sign-off power, goal
Power, metal top, whole block      <= 175 mW         none                 104.55 mW            sign-off power, goal
Hold buffers, slice / front end    reported          1,310 / 502          1,280 / 508          ``scripts/hold_classes.py``
Hold buffers, top / ECO slice      reported          935 / 1,276          1,000 / 1,281        ``scripts/hold_classes.py``
Hold buffers, whole design         <= 7,000          6,677                6,628                ``make targets-check``
Hold buffers, design with ECO      <= 7,000          6,541                6,632                ``make targets-check``
Cells, slice / front end / top     reported          30,837 / 8,098 /     30,678 / 8,180 /     ``make buffer-counts``
                                                     12,377               12,093
Spare cells, slice / front / top   1 to 2%           none                 432 / 108 / 354      ``make spare-check``
Cells, whole design, no spares     <= 145,000        143,823              142,985              ``make targets-check``
Cells, with ECO slice, no spares   <= 145,000        144,759              144,157              ``make targets-check``
Spare cells, whole design          apart             none                 2,190                ``make targets-check``
Setup / hold, slice                0 or more         +21.6 / +7.3 ps      +21.1 / +4.9 ps      sign-off slack
Setup / hold, front end            0 or more         +15.2 / +9.2 ps      +34.8 / +5.4 ps      sign-off slack
Setup / hold, top                  0 or more         +25.9 / +7.1 ps      +13.0 / +9.4 ps      sign-off slack
Setup / hold, ECO slice            0 or more         +22.4 / +8.6 ps      +15.5 / +4.3 ps      sign-off slack
Setup / hold, ECO top              0 or more         +25.9 / +7.1 ps      +13.0 / +9.4 ps      sign-off slack
Setup / hold, metal top            0 or more         none                 +12.8 / +9.4 ps      sign-off slack
Flat setup func SS / hold func FF  0 or more         +11.4 / +8.7 ps      +14.7 / +6.7 ps      ``make flat-timing``
Flat setup shift SS / hold FF      0 or more         +315.3 / +8.7 ps     +317.9 / +6.7 ps     ``make flat-timing``
Flat ECO, setup SS / hold FF       0 or more         +11.4 / +8.9 ps      +7.3 / +5.1 ps       ``make eco-flat``
Flat metal, setup SS / hold FF     0 or more         none                 +7.3 / +5.1 ps       ``make metal-flat``
Flat metal shift, setup / hold     0 or more         none                 +317.9 / +5.1 ps     ``make metal-flat``
Insertion across levels, SS / FF   <= 600 ps         510.0 / 358.7 ps     498.4 / 362.2 ps     ``make clock-tree-check``
Skew across levels, SS / FF        <= 100 ps         73.8 / 61.2 ps       66.8 / 56.6 ps       ``make clock-tree-check``
Clock slew, worst pin, SS / FF     <= 60 ps          62.9 / 52.3 ps       51.7 / 44.3 ps       ``make clock-tree-check``
Row buffer 0 clock slew, SS / FF   <= 60 ps          62.9 / 52.3 ps       31.7 / 18.1 ps       flat timing
Slice spread, registers / all      <= 50 ps          45.1 / 57.7 ps       39.7 / 55.1 ps       ``make clock-tree-check``
SRAM lead, SS / FF                 -25 to 40 / 28    14 to 31 ps / none   -7.3 to 28.8 /       ``make clock-tree-check``
                                                                          -11.9 to 20.5 ps
Front end after slices, SS / FF    swing <= 15 ps    +22.5 / -27.9 ps     +1.7 / +7.8 ps       ``make clock-tree-check``
Port registers from level mean     <= 30 ps          17.9 ps              10.8 ps              ``make clock-tree-check``
IR drop, slice, VDD / VSS          <= 1.0%           0.46% / 0.48%        0.37% / 0.31%        sign-off ir
IR drop, front end, VDD / VSS      <= 1.0%           0.22% / 0.21%        0.30% / 0.32%        sign-off ir
IR drop, top, VDD / VSS            <= 1.5%           0.74% / 0.85%        0.81% / 0.87%        sign-off ir
IR drop, levels added, VDD / VSS   <= 2.5%           1.20% / 1.33%        1.18% / 1.19%        ``make targets-check``
Utilization at placement           52% / 54%         52.06% / 53.43%      52.26% / 53.69%      ``make targets-check``
Scan wire, slice / front / top     <= 1.2 x 1.0      9.40 / 3.31 /        8.62 / 3.27 /        ``make scan-wire``
                                                     14.42 mm             10.97 mm
Global-route overflow, top         0                 0                    1 track              top's global route
Accumulate loop, frozen / ECO      >= 60 / >= 0 ps   90.6 / 22.4 ps       79.4 / 18.5 ps       routed reports
Saturation ECO cells added /       reported          1,754 / 1,520        1,769 / 1,476        sign-off frozen
removed
Saturation ECO nets rerouted       reported          5,845                5,784                sign-off frozen
Metal ECO spares used / cells      no cell change    none                 39 / 0 added,        sign-off frozen,
changed                                                                   removed or moved     ``make spare-check``
Metal ECO nets rerouted            reported          none                 156                  sign-off frozen
Counter paths through spares,      0 or more         none                 +22.9 / +56.2 ps     metal ECO's reports
setup SS / hold FF
=================================  ================  ===================  ===================  ============================

9. Not checked, and open
------------------------

Every sign-off check passes in all six configurations. Two targets of the
project's own are not met and stand in ``signoff/pending``. The first makes
``make signoff`` end with exit status 2, as it must:

* The front end's spare clusters leave one point of its rows 50.2 um from
  the nearest cluster, against 50 um (``make spare-check``). The ten rows
  left above the row buffer stack for buffer 0's clock gate came after the
  clusters were planned from release 1.1's rows. Planning the front end's
  clusters again from the 1.2 rows would close it and was not tried.
* The top's scan wire is 10.97 mm against 9.17 mm, 1.2 times its 1.0 length
  (``make scan-wire``), with 310 scan-input hold buffers against 1.1's 289.
  Three orders of the chains missed (``runs/release_1_2.rst`` section 6). The
  slice and the front end are inside their limits.

These items are open or thin:

* The top's spares are 2.8% of its cells, above the 1 to 2% aimed at,
  since 26 plain clusters are needed to bring every point of its 2.5 mm of
  channels within 50 um of one.
* The top's global route ends with 1 track of overflow on one M4 edge of the
  central channel (0 in 1.1). Detailed routing finishes it with no
  violation.
* Flat setup at SS holds by 14.7 ps, on a path of the slice. The front end's
  gradient path, the 1.1 worst, is back near its 1.0 margin in the front
  end's own sign-off (+34.8 ps), but the die as a whole is not back at 1.0's
  +29.1 ps. Flat hold at FF holds by 6.7 ps.
* The counters' paths through the spares keep +22.9 ps at SS by the layout's
  timer. The metal change cannot be repaired in metal, so any later change of
  the top's base layers must keep the port clusters beside the counters.
* The accumulate loop keeps 18.5 ps after the saturation ECO (22.4 ps in
  1.1), against a frozen reserve of 79.4 ps.
* The slice's scan inputs and the top's own chains 20 and 21 have no port
  buffer, since in three trial builds the slice's buffers came with 180 to
  380 more hold buffers. Hold repair puts buffers there.
* The counters run presets the counters from inside the design, by a
  deposit in RTL and by forcing the counter flops' data inputs in a netlist,
  because 2^32 events cannot be simulated. The clear in the same cycle as an
  event cannot be reached from the ports, and the run reaches it by loading
  the event registers in that cycle. The run is a make target of its own,
  not part of the sign-off bench, which may not reach inside the design.
* Sign-off's own comparison of each synthesized netlist with the RTL rests
  some compare points on random cycles, as its notes say. Its comparison of
  the layout netlists with the synthesized ones is complete with
  ``scan_en`` at 0.
* Power rests on the SRAMs' typical-only view and on the SRAM power that the
  limits state. Glitch power is not counted. DRC runs on the windows that
  sign-off draws, not on the whole layout.
