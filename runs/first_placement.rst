..
   ============================================================================
   first_placement.rst : first placement of the slice and front end
   ============================================================================

First placement
===============

1. Result
---------

Both partitions were placed at the slow corner with scan flops, clock gates,
5% derate and 25 ps setup uncertainty, and both meet the clock before the
clock tree: the slice with 15.0 ps of slack and the front end with 31.4 ps.
The slice is built with two weighting lanes. The figures are estimates,
since the SRAMs have a typical view only and the clocks are still ideal.
The table gives the figures of the kept run.

=============  ========  ========  ======  ======  ======  ==========
Level          WNS (ps)  TNS (ps)  Cells   SLVT    Util.   Scan flops
=============  ========  ========  ======  ======  ======  ==========
pme_slice      15.0      0.0       29,125  9.7%    52.0%   4,376
pme_front      31.4      0.0       7,417   6.8%    53.3%   1,413
=============  ========  ========  ======  ======  ======  ==========

Cells count every placed standard cell but taps, and utilization counts
cells, taps and macros over the core. Every scan flop is LVT, each partition
has four chains of equal length (1,094 flops in the slice, 351 to 354 in the
front end), and the checks of ``flow/check_placed.tcl`` (unconstrained
endpoints, legal placement, macros, supply pins, and the grid on the
floorplan) are clean at both levels. Sign-off's early run passes on both
placed DEFs (taps, constraints, exceptions). Every clock gate of the netlist
is still in place (53 in the slice, 9 in the front end), and ``scan_en``
reaches its 4,429 pins in the slice through a tree of 265 buffers, and its
1,422 pins in the front end through 56.

The accumulate loop of each bank has at least 73.3 ps of slack at placement
(``g_bank[3].u_bank.lower_sum_q[63]`` and ``pending_q[63]``), against the
60 ps that must be left at sign-off. The worst path of the slice runs
through a lane's multiplier (``g_lane[1].u_lane.operand_b`` to
``partial_high_q``), and that of the front end through the particle path
(``u_particle.position_q`` to ``high_low_q``).

2. Runs
-------

The placement was run five times before these figures held. Each row of the
table below is one run, with the change that followed it.

====  ===============================  =========  =========  ==============================================
Run   Setup                            Slice WNS  Front WNS  Finding and change
====  ===============================  =========  =========  ==============================================
1     4 lanes, outline from synthesis  +21.5      +41.0      Repair after detailed placement moved scan
                                                             flops to RVT. The barred-cell list is now set
                                                             before that repair.
2     as 1, flops LVT                  -15.0      +34.9      Front row buffer 0 lay just past the core
                                                             top after track snapping. The stack is now
                                                             aimed one track lower.
3     2 lanes, outline from synthesis  +2.6       +36.9      Utilization 53.7% and 55.5%, as scan, taps and
                                                             port buffers add 10 to 20% to the synthesized
                                                             area. Outlines now come from placed areas.
4     2 lanes, outline from placement  +15.0      +31.4      Kept.
5     as 4, density 0.50               -2.7                  Cells spread into the east channel, but the
                                                             longer wires cost 18 ps. Density stays 0.62.
====  ===============================  =========  =========  ==============================================

Runs 1 and 2 were made on the RTL with four lanes, so their slack is not
comparable with the later runs.

3. Faults met in the scripts
----------------------------

The first floorplans stopped on three faults of the scripts, each fixed
before run 1.

- The floorplan stage repairs timing before the flow sets its barred cells,
  and swapped registers to RVT, so the scan swap found a flop without an LVT
  twin (``busy``). The list is now set in a hook before that repair.
- The SRAMs first had a power grid of their own, whose M5 straps stopped at
  each macro's halo. With nothing above M5 in a partition, these straps and
  the SRAM supply pins were cut off from the rest (``check_power_grid`` found
  the M4 pins of every macro open). The core's M5 straps now run on over the
  macros and drop onto their M4 pins.
- The scan swap by ``swapMaster`` is refused, since SDFH has two pins more than
  DFFHQN, so each flop is made anew under its own name.

4. Not checked
--------------

Hold was not judged, as the clock tree is not built. Routing, the IR drop and
the clock tree were not run on these placements, and the top is not part of
this record.
