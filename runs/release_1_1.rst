..
   ============================================================================
   release_1_1.rst : power and area recovery, release 1.1
   ============================================================================

Release 1.1
===========

1. Result
---------

Release 1.1 keeps the interface of release 1.0 and recovers power and area.
Every SRAM is clocked only in its access cycles, the scan chains are
reordered by clock leaf once the tree is built, the SRAMs are clocked a
little ahead of their registers, the top's hold repair leaves alone the ends
that already meet its margin, the top's pins are fixed to 1.0's map, and the
top's global route starts from no overflow. The saturation ECO was retaken
on the new routed slice with its own patches.

``make signoff SIGNOFF_RECORD=--record`` was run on a clean clone of commit
``717f07f`` with an empty build folder, starting at 16:33 UTC on
2026-12-25. It rebuilt the slice, the front end and the top to GDS, wrote
the partitions' views, made the saturation ECO on the routed slice, ran the
sign-off command on the five configurations one at a time and then every
check of the project's own. It ended with exit status 0 after 50 minutes
53 seconds. The run recorded its figures in ``runs/signoff.csv``, which was
committed from it. The clone stood beside the project's lock folder, so the
lock check ran and passed in every configuration. Its final DEFs of the
slice, the front end, the top and the ECO slice, and the ECO's list of
changes, are byte-identical to those of the build in the workspace from
which the figures below were first read. ``make handoff`` and
``make handoff-flat`` were run on the same build after the run ended
(section 8).

The table gives each step of the release run and its result.

============================  =============================================
Step                          Result
============================  =============================================
``pme_slice`` sign-off        SIGNOFF PASS, 28 checks
``pme_front`` sign-off        SIGNOFF PASS, 28 checks
``pme_top`` sign-off          SIGNOFF PASS, 29 checks (power goal included)
``pme_slice_eco`` sign-off    SIGNOFF PASS, 29 checks (frozen included)
``pme_top_eco`` sign-off      SIGNOFF PASS, 29 checks (power goal included)
Flat timing, frozen           pass in func and shift at SS and FF
Clock tree check, frozen      pass at SS and FF
Targets check                 pass (utilization, outline, channels, SLVT,
                              levels' IR)
Flat timing and clock, ECO    pass in func and shift at SS and FF
Floorplan, pin map and scan   pass at every level
SRAM clock check              11 SRAMs of the partitions and 8 of the ECO
                              slice behind their own gates
Scan shift                    22,094 flops of the top on 22 chains, 4,376
                              of the slice and 1,413 of the front end pass
Four-state run, reset starts  pass
Saturation bench, patched     every run passes, ``+test=saturate`` included
Saturation run, frozen RTL    fails, as it must
============================  =============================================

2. SRAM clocks
--------------

In release 1.0 all 35 SRAMs were clocked in every cycle. The SRAM view
charges 1.345 pJ on each clock edge whether ``ce_in`` is high or not, so an
SRAM's clock pin drew 3.23 mW at 1.2 GHz, 112.9 mW for the 35, while the
workload enables a slice's arrays in 4.2 to 9.3% of its cycles and the row
buffers in 42%. Commit ``45434ee`` clocks every SRAM through a
``pme_clock_gate`` of its own inside its wrapper, enabled by the access
enable. In scan shift the gate's test enable runs the clock and ``ce_in`` is
held low (specification, section 10.1). This is an RTL change after freeze,
made for this finding. The locked testbench passes on the RTL at every
level, and CI's equivalence proof of the placed slice passes.

The change was given a review of its own (``doc/design_review.rst``,
section 4). Its one serious finding (DR-22) was in the flow, not the RTL:
the clock tree steps took every SRAM clock pin off its net and joined it to
an ungated branch, so the gates would have driven nothing. Commit
``04b9221`` takes each SRAM's gate off the clock before the tree instead,
sizes it to ``ICGx8DC_ASAP7_75t_SL`` for the macro's 25 fF clock pin, places
it beside the pin and hangs it two levels above the nearest leaf.
``make sram-clock-check`` fails unless every SRAM clock pin is driven by its
own wrapper's gate. It failed on the 1.0 databases with all 11 SRAMs of a
slice and the front end, and passes on the release build and the ECO slice.

3. Power
--------

Power is that of sign-off's power check, the top-level testbench's workload
(13.0 us) on each level's routed netlist with extracted parasitics at TT.
``scripts/power_groups.py`` splits it by group from sign-off's instance
table, the workload's activity and the SRAM view, and fails unless the
groups add up to sign-off's figure. The 1.0 figures come from the 1.0
databases built again from commit ``67588fc`` and sign-off's power check on
them, which read 46.946, 17.080 and 207.671 mW as recorded for 1.0. The 1.1
figures come from the release run.

==================================  ==========  ==========  ==========  ==========
Group (mW)                          Slice 1.0   Slice 1.1   Front 1.0   Front 1.1
==================================  ==========  ==========  ==========  ==========
SRAM clock pins                     25.803      1.709       9.676       4.072
SRAM accesses, Liberty              0.022       0.014       0.317       0.252
SRAM power stated in the limits     16.000      16.000      4.500       4.500
Clock buffers and inverters         1.623       1.762       0.480       0.405
Clock gates, SRAM gates included    0.060       0.084       0.011       0.046
Registers                           1.131       1.124       0.789       0.780
Combinational and repair cells      1.076       1.076       0.823       0.775
Hold buffers                        0.111       0.084       0.084       0.079
Leakage                             1.120       1.105       0.400       0.400
Total, sign-off power_mw            46.946      22.959      17.080      11.310
==================================  ==========  ==========  ==========  ==========

The top counts each partition at the power of its own sign-off run. The
table gives the top's own groups and its total.

==================================  ==========  ==========
Group (mW)                          Top 1.0     Top 1.1
==================================  ==========  ==========
Four slices, own runs               187.785     91.837
Front end, own run                  17.080      11.310
Clock buffers and inverters         1.026       1.097
Clock gates                         0.035       0.039
Registers                           0.778       0.778
Combinational and repair cells      0.851       0.857
Hold buffers                        0.057       0.034
Leakage                             0.058       0.057
Total, sign-off power_mw            207.671     106.009
==================================  ==========  ==========

The SRAM clock pins of the slice toggle in 6.6% of the cycles on average
(density arrays 8.8 to 9.1%, force arrays 4.2%), and those of the row
buffers in 42.1%. The SRAM power that the limits state (1.5 and 2.5 mW an
SRAM) does not change with gating, and is 68.5 mW of the top's 106.0 mW.
The goal on ``power_mw`` of at most 175 mW passes at both top
configurations. Every level draws less than in 1.0.

4. Hold buffers
---------------

``scripts/hold_classes.py`` counts a level's hold buffers by the endpoint
that each chain of them reaches. The table gives the classes of the final
layouts of 1.0 (built again from ``67588fc``) and of the release run.

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Class                      Slice 1.0   Slice 1.1   Front 1.0   Front 1.1   Top 1.0     Top 1.1
=========================  ==========  ==========  ==========  ==========  ==========  ==========
SRAM input                 1,013       571         92          139         0           0
Scan input (SI)            727         39          423         27          2,465       289
Register data input        449         567         238         196         1,323       393
Partition input pin        0           0           0           0           96          139
Output port                0           0           0           0           1           0
Other logic input          152         133         41          140         33          114
Total                      2,341       1,310       794         502         3,918       935
=========================  ==========  ==========  ==========  ==========  ==========  ==========

The whole design carries 4 x 1,310 + 502 + 935 = 6,677 hold buffers,
against 14,075 in 1.0 and a target of 7,000. With the ECO slice, which has
1,276, it is 6,541. Hold uncertainty stays 8 ps, and the flow's hold repair
margins stay those of 1.0 (8 ps in the partitions, 15 ps in the top's tree
step). The top's repair after routing now also aims at 15 ps, up from 4 ps.

The causes and fixes, class by class:

* Scan inputs. Chains were stitched by placement before the tree, so that
  consecutive flops often sat on different leaves and differently gated
  branches. In the slice at global route, links inside one leaf carried 2
  of the 794 buffers at scan inputs and links between different gates 774.
  ``flow/scan_reorder.tcl`` now reorders every chain after the tree, leaf
  by leaf, with its own flops, ports and inversion, and stops the flow if a
  chain comes out wrong (commit ``8d06001``). The scan shift simulation
  passes on every chain, and fails on a netlist copy with a skipped flop and
  on one with two chains crossed.
* SRAM inputs. The SRAM view asks 50 ps of hold at every input, with 8 ps of
  uncertainty, against registers on the same tree. Each gate is now fed two
  levels above its nearest leaf (it was one in the slice), so that the
  slice's SRAM clock pins lie 13 to 32 ps ahead of its register mean at SS
  and 5 to 17 ps at FF. In the slice's trial builds this took the SRAM-input
  class from 1,103 to 531 (one level against two), while SRAM input setup
  kept over 90 ps and the accumulate loop over 60 ps. Three levels took it to
  324 in a trial build at global route, but put the SRAMs up to 59 ps ahead
  of the slice's mean at SS, which by estimate would bring the skew across
  both levels to about its 100 ps budget. That was not built further. The
  front end's row buffers were three levels up in 1.0 and the earliest sink
  of the die, about 51 ps ahead of its registers at SS. At two levels they
  lay within -16 to +2 ps of its register mean in the trial builds.
* Data inputs. Most of these are input-port registers, whose hold counts
  from the register that the port delays take as reference. That register
  is now chosen after a global route in the tree step, which moved it from
  8 ps ahead of the routed mean to within 3 ps.
* The top. Its hold repair kept buffers in hand at ends that already met
  its margin: after routing in 1.0 it took 1,509 buffers for 116 ends below
  a 4 ps margin. Both of its repairs now leave those ends alone, and the
  chain reorder covers its two chains. The worst of the remaining hold paths
  start at the front end's outputs, whose clock branch is padded with delay
  buffers that lose more delay at FF than the slices' tree does. A branch
  that tracks the slices' across corners was not tried.

5. Cells
--------

The final layouts hold 4 x 30,837 + 8,098 + 12,377 = 143,823 cells, against
151,700 in 1.0 and a target of 145,000. With the ECO slice (31,071 cells)
the design holds 144,759. Nothing of the function was removed. The planned
size of every level, with the reasons each is off its first estimate, is
in the specification, section 1.1.

6. Pins and routing of the top
------------------------------

The top's pins are now placed from ``flow/pme_top/pin_map.csv``, which
``scripts/pin_map.py`` wrote from the 1.0 build's DEFs, so they stand where
they stood in 1.0. Maps of the partitions are written the same way.
``make check-floorplan`` fails on a pin off its map, a missing or added pin,
a changed outline or a changed order along an edge, in the top, each
partition and the partition views the top was placed with. It was seen to
fail on six edited copies (a top pin moved by 0.48 um, one put on another
layer, one renamed, a slice pin moved by 0.096 um, two slice pins swapped,
and a slice view with a moved pin) and passes on the release build.

The one track of overflow in 1.0's global route sat on a horizontal M4 edge
at (172.7, 124.3) um, in the central channel above ``u_slice0``'s pin edge,
and not at ``u_slice2`` as 1.0's record read it from the router's tightest
area. In about 30 global routes of six placements every overflowed edge lay
on a column of the grid's M5 straps in the west half of the central
channel, where the via stacks take M2 to M4 tracks, and the overflow came
and went at 0 to 3 tracks with any small change. Keeping 5% of M2 in
place of the platform's quarter (``flow/pme_top/route_layers.tcl``) left no
overflow in any of the six, 1.0's own placement included, and the release
run's global route ends with none.

7. The ECO
----------

The ECO was retaken by ``make eco`` on the routed slice of this release,
with the same patches. On the new slice its first form did not close: 12
shorts and spacing markers stayed at the south-east corner of bank 3's
force SRAM, the repair after routing undid every round, and the loop read
-240 to -320 ps. Bank 3's loop registers lie west of two SRAMs and its read
registers east of them. Seeded between their inputs, new gates landed over
the macros and were legalized up to 45 um away, 143 of them in the strip of
rows under a force SRAM, whose wires can leave it only at the macro's
corner. ``eco/eco.tcl`` now starts each new gate at the register its cone
ends at (largest move 5.5 um), holds new cells out of the strips under the
SRAMs until the last repair, routes again every signal net within 6 um of
an SRAM's pin-side corner with the changed nets, and checks the route and
calls the router again until no marker is left. Its ``[frozen]`` list was
written again by ``make eco-except``.

===================================  ================  ================
Figure                               1.0               1.1
===================================  ================  ================
Cells added / removed                1,806 / 1,468     1,754 / 1,520
Cells moved / resized                0 / 0             0 / 0
Nets with changed pins, rerouted     not recorded      2,735
Nets beside SRAM corners, rerouted   none              1,588
Accumulate loop, frozen reserve      83.4 ps           90.6 ps
Accumulate loop after the ECO        31.2 ps           22.4 ps
Sign-off setup / hold, ECO slice     +42.0 / +4.3 ps   +22.4 / +8.6 ps
Nets rerouted, sign-off's count      4,966             5,845
===================================  ================  ================

The loop figures are the flow's, on the extraction of the routed slice at
the sign-off constraints. The 1.0 figures come from ``runs/eco_slice.rst``.

8. Release figures
------------------

The table gives release 1.0 against release 1.1. The 1.0 figures come from
its release run (``runs/release.rst``), and power and hold buffers by class
from the 1.0 databases built again (sections 3 and 4). The 1.1 figures come
from this release run. Sign-off figures are setup at SS and hold at FF with
extracted parasitics.

=================================  ================  ===================  ================  ============================
Figure                             Target            1.0                  1.1               Run
=================================  ================  ===================  ================  ============================
Power, slice, each                 lower than 1.0    46.95 mW             22.96 mW          sign-off power
Power, front end                   lower than 1.0    17.08 mW             11.31 mW          sign-off power
Power, top, whole block            <= 175 mW         207.67 mW            106.01 mW         sign-off power, goal
Power, ECO slice, each             lower than 1.0    46.98 mW             22.99 mW          sign-off power
Power, ECO top, whole block        <= 175 mW         207.79 mW            106.13 mW         sign-off power, goal
Hold buffers, slice / front end    reported          2,341 / 794          1,310 / 502       ``scripts/hold_classes.py``
Hold buffers, top / ECO slice      reported          3,918 / not counted  935 / 1,276       ``scripts/hold_classes.py``
Hold buffers, whole design         <= 7,000          14,075               6,677             4 slices, front end, top
Hold buffers, design with ECO      <= 7,000          not counted          6,541             4 ECO slices, front end, top
Cells, slice / front end / top     reported          32,057 / 8,417 /     30,837 / 8,098 /  final DEF
                                                     15,055               12,377
Cells, whole design                <= 145,000        151,700              143,823           final DEF
Cells, design with ECO             <= 145,000        153,052              144,759           final DEF
Setup / hold, slice                0 or more         +34.9 / +3.5 ps      +21.6 / +7.3 ps   sign-off slack
Setup / hold, front end            0 or more         +33.1 / +10.8 ps     +15.2 / +9.2 ps   sign-off slack
Setup / hold, top                  0 or more         +30.8 / +3.7 ps      +25.9 / +7.1 ps   sign-off slack
Setup / hold, ECO slice            0 or more         +42.0 / +4.3 ps      +22.4 / +8.6 ps   sign-off slack
Setup / hold, ECO top              0 or more         +30.8 / +3.7 ps      +25.9 / +7.1 ps   sign-off slack
Accumulate loop, frozen reserve    >= 60 ps          83.4 ps              90.6 ps           slice's routed report
Accumulate loop after the ECO      0 or more         31.2 ps              22.4 ps           ECO's routed report
Flat setup func SS / hold func FF  0 or more         +29.1 / +0.9 ps      +11.4 / +8.7 ps   ``make flat-timing``
Flat setup shift SS / hold FF      0 or more         +321.9 / +0.9 ps     +315.3 / +8.7 ps  ``make flat-timing``
Flat ECO, setup SS / hold FF       0 or more         +29.1 / +1.9 ps      +11.4 / +8.9 ps   ``make eco-flat``
Insertion across levels, SS / FF   <= 600 ps         480.7 / 343.0 ps     510.0 / 358.7 ps  ``make clock-tree-check``
Skew across levels, SS / FF        <= 100 ps         82.0 / 88.2 ps       73.8 / 61.2 ps    ``make clock-tree-check``
Port registers from level mean     <= 30 ps          12.9 ps              17.9 ps           ``make clock-tree-check``
IR drop, slice, VDD / VSS          <= 1.0%           0.48% / 0.40%        0.46% / 0.48%     sign-off ir
IR drop, front end, VDD / VSS      <= 1.0%           0.28% / 0.25%        0.22% / 0.21%     sign-off ir
IR drop, top, VDD / VSS            <= 1.5%           1.21% / 1.35%        0.74% / 0.85%     sign-off ir
IR drop, levels added, VDD / VSS   <= 2.5%           1.69% / 1.75%        1.20% / 1.33%     ``make targets-check``
Utilization at placement           52% / 54%         52.03% / 53.48%      52.06% / 53.43%   ``make targets-check``
Global-route overflow, top         0                 1 track              0                 top's global route
ECO cells added / nets rerouted    <= 2,524 / 7,896  1,806 / 4,966        1,754 / 5,845     sign-off goals
=================================  ================  ===================  ================  ============================


After the run, ``make handoff`` built and checked the views of all five
configurations on the same build, with every check passed, and
``make handoff-flat`` gave from the hand-off views the same worst slack as
flat timing of the routed databases, in func and shift at SS and FF, for
the frozen and the ECO configuration. The clock arrival files of the views
equal, byte for byte, those written on the workspace build. The integration
notes (``doc/integration.rst``) give the views' figures.

9. Not checked, and open
------------------------

Every sign-off check and every check of the project's own passes, and
``signoff/pending`` is empty. These items are open or thin:

* The slice's SRAM clock pins lead its registers by up to 32 ps at SS, by
  design. With them, the slice's sinks spread over 57.7 ps in flat timing,
  over the 50 ps that the specification gives a partition (section 12). Its
  registers alone spread 45.1 ps at sign-off.
* The front end's row buffer 0 has its clock pin on the core edge, beside
  the strip without rows, so its gate stands about 43 um from the pin. On
  the release build that pin sees 62.9 ps of slew at SS (the other two row
  buffers 29.6 and 30.3 ps), read by the layout's timer with the slow
  parasitics. Sign-off's clock slew check leaves macro pins out.
* Flat setup at SS holds by 11.4 ps (29.1 ps in 1.0), inside the front end's
  gradient unit (``minus_x_q[0]`` into ``delta_q[0][0][15]``), where its own
  sign-off reads 15.2 ps. Flat hold at FF holds by 8.7 ps on scan links
  inside the slices.
* Sign-off's own comparison of each synthesized netlist with the RTL rests
  740 of the slice's 14,155 compare points (``partial_high_q`` and others) and 21 of
  the front end's 4,819 on 20,000 random cycles, as its notes say. Its
  comparison of the layout netlists with the synthesized ones is complete,
  with ``scan_en`` held at 0.
* The accumulate loop keeps 22.4 ps after the ECO, against 31.2 ps in 1.0.
  The ECO routes again 1,588 nets beside the SRAM corners that it did not
  change (section 7).
* In a trial build at global route the reorder doubled the scan wire of the
  top's own chains (5.9 to 12.8 mm by the router's estimate), because the
  channels hold flops of many leaves side by side. The release build was
  not measured for it.
* The front end's ``scan_in[0]`` reaches its first scan flop without a port
  buffer from placement on. Sign-off's port buffer check passes on the
  release build because hold repair put a buffer there.
* Power rests on the SRAMs' typical-only view and on the SRAM power that the
  limits state (68.5 mW of the top's 106.0 mW, unchanged by gating). Glitch
  power is not counted. The top counts each slice at the power of the
  slice's own run.
* DRC runs on the windows that sign-off draws, not on the whole layout.
