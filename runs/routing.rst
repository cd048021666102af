..
   ============================================================================
   routing.rst : clock tree and routing of the slice and front end
   ============================================================================

Clock tree and routing of the partitions
========================================

1. Result
---------

Both partitions were taken from placement through the clock tree, global
and detailed routing, fill and GDS. Both meet setup and hold at both
corners after extraction. The router left no violation on either level,
and global routing ended with no overflow on either. The table gives the
figures of the kept runs (slice run route-9, front end run route-4), from
``build/NAME/routed_report.txt`` (extracted parasitics, setup at SS, hold
at FF). They rest on the constraints that give ``rst_n`` 300 ps of input
delay.

============================  =============  =============
Figure                        ``pme_slice``  ``pme_front``
============================  =============  =============
Setup WNS at SS (ps)          +14.1          +26.0
Setup TNS at SS (ps)          0.0            0.0
Hold WNS at FF (ps)           +8.9           +7.8
Hold WNS at SS (ps)           +23.0          +21.3
Latest register clock, SS     410.4 ps       209.9 ps
Register skew, SS / FF        28.0 / 17.8    18.7 / 16.5
Port registers from the mean  12.8 / 9.1     8.7 / 12.0
Accumulate loop slack, SS     86.2 ps        n/a
Router violations             0              0
Cells (no taps, fill)         32,700         8,367
Cell area                     4,722.0 um2    1,217.3 um2
============================  =============  =============

Clock latencies and skews count every register clock pin, with the 5%
derate and the port's driving cell. The tree builder itself reported 361.7
to 380.0 ps in the slice, against the 320 ps that a partition may take, so
the slice is about 60 ps over its share of the insertion budget. Its tree
is 12 to 14 buffers deep. The same flow on the netlist synthesized from the
first constraints gave 317.5 to 339.4 ps. Port registers are the 484
(slice) and 517 (front end) registers on paths from data ports or to
outputs, and their spread is the largest distance of one of them from the
mean of all registers. The accumulate loop (``pending_q`` and
``lower_sum_q`` of every bank) keeps 86.2 ps and 89.5 ps, above the 60 ps
that it must keep at sign-off.

2. Flow
-------

The tree is built after the SRAM clock pins are cut, of SLVT buffers, with
the clock wires estimated on M5 and a skew bound of 25 ps. Each SRAM is then
clocked by a buffer at its pin, fed from the tree three levels above its
nearest ungated leaf, so that it is clocked ahead of the registers that
write it. The SDC is read again with the tree marked built, so that the
port budgets follow the registers' mean arrival, and timing is repaired
with a hold margin of 8 ps. ``scan_en`` is left free from then on, with
setup from it not timed, so that hold repair also covers the shift paths.
The accumulate loop's registers are repaired against 60 ps of extra setup
uncertainty. After detailed routing, setup and
hold are repaired again on extracted parasitics and the changed nets are
routed again.

3. Runs
-------

The table below lists each run that changed the flow or the floorplan.
Runs marked grt stopped at global routing. WNS is at SS and hold at FF,
from the global-route estimate or, for routed runs, from extraction.

=====  =========  =========  ========  =================================================
Run    Level      WNS (ps)   Hold      Finding and change
=====  =========  =========  ========  =================================================
grt-1  slice      -363       n/a       LVT tree of 356 to 373 ps, over 320. The tree is
                                       now SLVT. Freeing ``scan_en`` also timed setup
                                       into the gate enables (-176 ps), which is now
                                       cut.
grt-1  front      failed     n/a       Global routing overflowed: 572 nets had to pass
                                       the 10.6 um column beside the stacked row
                                       buffers, where the router counted 391 tracks.
                                       1,440 hold buffers sat at the SRAM pins, whose
                                       clock came over 132 um of leaf wire.
grt-2  front      failed     n/a       A clock buffer at each SRAM pin cut the hold
                                       buffers to 853, but 540 nets still crossed the
                                       column. The row buffers now have 15.12 um of
                                       rows between them.
grt-3  front      +10.3      +1.8      Routed with no overflow.
grt-2  slice      -322       +7.9      Register skew 158 ps at global routing against
                                       22 ps at the tree. The SRAMs' hold needs 2,798
                                       buffers.
grt-3  slice      -269       +1.3      SRAMs clocked two levels above the leaves, 2,269
                                       hold buffers. Latest clock 500 ps, in the bank
                                       channels.
grt-4  slice      -290       -50.2     ``repair_clock_tree`` on the global routes
                                       undid its round (skew 235 ps). Dropped later.
grt-5  slice      -52.5      +8.9      SRAM row lifted 6.48 um off the core edge.
                                       Register skew back to 39 ps.
grt-6  slice      -95.8      +8.3      Slew aim 75 ps deepened the tree by 23 ps,
                                       and ``repair_clock_tree`` kept rounds that lost
                                       setup. Both taken back.
route  front      +14.8      -3.1      Hold met on estimates missed on extraction. A
                                       repair on extracted parasitics was added.
route  front      +23.5      +8.5      Signed off as open (structure).
route  slice      -22.6      +10.5     All misses are ``rst_n`` into clock gate
                                       enables. ``-clone_clock_gates`` changed nothing.
route  slice      -16.4      +8.2      ``rst_n`` pin moved to the middle of the edge.
route  slice      -15.8      +10.0     Repair on extraction may move clocks of late
                                       registers. Sign-off -27.2 ps.
route  slice      -32.6      +9.8      Each gate moved one stage down its branch.
                                       Taken back.
route  slice      +15.2      +8.8      Gates replaced by ICGx2 copies at the leaves.
                                       Clock slew 125 ps at typical.
route  slice      +12.2      +9.0      ICGx5 copies. Mean clock 375 ps at sign-off.
route  slice      +17.0      +5.2      Setup reserve on the accumulate loop.
route  front      +20.4      +3.3      Gate copies in the front end too.
route  slice      +14.1      +8.9      ``rst_n`` input delay 300 ps, gate copies
                                       taken out. Kept.
route  front      +26.0      +7.8      As the slice. Kept.
=====  =========  =========  ========  =================================================

4. Front end congestion
-----------------------

With the three row buffers stacked at the north end, their pins faced a
column too narrow for rows, and every wire between them, the force-write
pins and the gradient unit crossed the foot of that column:

.. code-block:: text

    [WARNING GRT-1285] 572 nets must cross the edge of the area from (17.1, 115.1)
    to (27.7, 242.0) um, but at these settings the router counts 391 tracks
    across it, so the route can't finish.

Full-width rows between the buffers let the logic that serves each buffer
sit beside it. The stack grew by 30.24 um and the particle pins on the west
edge were shortened by the same amount.

5. Slice clock tree and the SRAM row
------------------------------------

At the tree the slice's registers spread over 22 ps, but at global routing
over 158 ps, with the latest bank registers at 500 ps. A gated branch of
bank 3 drove registers in two pin channels:

.. code-block:: text

     4   46.0   26.7   30.1  360.1 ^ clkbuf_0__05149_/Y (BUFx12f_ASAP7_75t_SL)
    14   10.9   44.8  138.4  498.4 ^ clkbuf_leaf_0__05149_/Y (BUFx4_ASAP7_75t_SL)

M1 to M4 are blocked over the SRAMs and M5 runs north-south only, so with the
row flush on the core edge each channel was open to the north alone, and a
wire between two channels went round the macros, about 80 um further than
the tree's estimate. Lifting the row by 24 rows opened a corridor under it.
The same change took the density read mux (``select_bank_q`` to
``dr_rdata``) from -322 ps to within the clock.

6. Reset into the clock gates
-----------------------------

With the first constraints (500 ps of input delay on every port), the
remaining misses of the slice were the reset into the clock gate enables,
of which the worst was:

.. code-block:: text

     500.0  803.2 v input external delay
      17.8  821.0 v rst_n (in)
      25.6  846.6 v input618/Y (BUFx12f_ASAP7_75t_SL)
      26.7  873.3 v remap4443/Y (AND2x4_ASAP7_75t_SL)
      11.4  884.7 ^ rebuffer4256/Y (INVx8_ASAP7_75t_SL)
       5.6  890.3 ^ g_bank[3].u_bank.u_gate_pending.u_icg/ENA (ICGx1_ASAP7_75t_L)
     115.3  948.3   clock network delay (propagated)
                    -15.8   slack (VIOLATED)

The input delay counts from the registers' mean arrival (303 ps), and the
gate was clocked 188 ps ahead of it, since the tree pads a gated branch
below its gate (six buffers of fanout one or two in this branch). The path
itself takes 87 ps. Copying the gates next to their registers changed
nothing, and the reset pin at the middle of the edge and a repair allowed to
move late clocks gained 6 ps and 1 ps. Sign-off read this layout at
-27.2 ps.

Two further layouts replaced each gate by copies at the leaves of its
branch (250 copies of 53 gates), so that the padding carries the free clock
and each copy is clocked one stage ahead of its registers. Setup then met
(+20.1 ps at sign-off with ICGx2 copies, +18.1 ps with ICGx5), but ICGx2
left 1,300 clock pins over the 60 ps slew limit at the typical corner
(125 ps), and with ICGx5 the mean register clock rose from 294 ps to 375 ps
and the clock slew to 59.2 ps, against the 320 ps insertion share.

The constraints then gave ``rst_n`` 300 ps of input delay, as the top
drives it from a copy of its reset register beside each partition. With
that, the layout without gate copies meets setup, and the copies were taken
out again. The accumulate loop of the banks, which must keep 60 ps at
sign-off, had kept only 35 to 52 ps in the earlier layouts, so the flow now
repairs these registers against 60 ps of extra setup uncertainty
(``ACCUMULATE_RESERVE``), which the sign-off SDC does not hold. The loop then
kept 86.2 ps.

7. Not checked
--------------

The figures of section 1 rest on the SRAMs' abstract, typical-only timing
model and are estimates where a path touches a macro. The CI floorplan check
reads 53.5% utilization on the routed slice, as the clock tree and the hold
buffers add to the placed cells, and it is meant for the placement. The
sign-off runs are recorded in ``signoff_partitions.rst``.
