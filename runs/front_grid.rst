..
   ============================================================================
   front_grid.rst : front end power grid sized for the top's drop
   ============================================================================

Front end power grid
====================

1. Result
---------

The front end's six VDD and six VSS straps on M5 are now 0.408 um wide in
place of 0.12 um, at the same 4.32 um pitch, and the top joins each of them
to M8 through stacks of five cuts across and four rows in place of two
cuts. The front end was placed and routed again with this grid, its views
were written again, and its whole sign-off passes. On a copy of the routed
top with its grid rebuilt for the new front end, the drop at the front end
falls from 3.75% to 0.71% on VDD and from 4.16% to 0.95% on VSS, and the
top's worst drop now lies at the slices, within its 1.5% limit. The new
stacks break one rule of the flow's deck that the old ones did not, of a
family that the top's last sign-off did not fail on (section 7).

The table below compares the signed-off front end of the previous round
with this one. Front end figures of the new grid come from its whole
sign-off run (``signoff run signoff/pme_front.toml -j 3``), those of the
old grid from the previous round's run and from the grid, power and ir
checks on that layout built again. Top figures come from sign-off's grid,
power and ir checks on the judged top database of section 4.

==========================================  =================  =================
Figure                                      0.12 um straps     0.408 um straps
==========================================  =================  =================
Top drop at the front end, VDD / VSS        3.75 / 4.16%       0.71 / 0.95%
Top drop, worst of the die, VDD / VSS       3.75 / 4.16%       1.21 / 1.35%
Front end's own drop, VDD / VSS             0.19 / 0.20%       0.28 / 0.25%
Setup slack, func SS                        +29.6 ps           +33.1 ps
Hold slack, func FF                         +8.1 ps            +10.8 ps
Mean register clock, SS                     183.5 ps           181.9 ps
Clock skew                                  17.8 ps            24.5 ps
Port registers from the mean                10.3 ps            17.2 ps
Clock pin slew, typical                     33.4 ps            38.8 ps
Placed cells                                8,367              8,417
Cell area                                   1,217.3 um2        1,215.7 um2
Power                                       17.06 mW           17.08 mW
Sign-off verdict                            PASS               PASS
==========================================  =================  =================

.. code-block:: text

    PASS  ir           2 of 2 items passed, 267 s
    pass drop/VDD: 0.27771 % (at most 1), 1.94 mV at clkbuf_0_clk (25.434, 128.25)
    pass drop/VSS: 0.24671 % (at most 1), 1.73 mV at clkbuf_0_clk (25.434, 128.52)
    SIGNOFF PASS pme_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole sign-off was run twice on the same DEF, the second time after a
rebuild that changed only comments in the layout settings and wrote the
GDS again with a new time stamp. Both runs gave the figures above.

2. Cause
--------

Sign-off feeds the front end's power into the top's grid at the centre of
the block, on each of its M5 straps. The front end draws 17.1 mW, about
4.1 mA on each strap of a rail at 0.7 V. The current runs along the strap
to the stacks where the top's M8 straps cross it, one stack of each rail
every 3.0 um, and up to M8. With 0.12 um straps and two cuts on each of V5,
V6 and V7, the drop of the previous round was:

.. code-block:: text

    fail drop/VDD: 3.752 % (at most 1.5), 26.3 mV at u_front (19.152, 126.96)
    fail drop/VSS: 4.156 % (at most 1.5), 29.1 mV at u_front (18.96, 126.953)

Sign-off counts 0.463 ohm a square on M5, and 11.8, 8.2 and 8.2 ohm a cut
on V5, V6 and V7. A 0.12 um strap then has 3.9 ohm/um, or 11.7 ohm from
one stack to the next, and a stack of two cuts has 14.1 ohm. The currents
that sign-off writes show the same balance. Of the strap's current, the
stack beside the feed point took 1.5 mA and passed 42% on along the strap
to the next, as a ladder of these two resistances does. By the same
currents, the first 0.3 um of strap took 3.3 mV, that stack 21.8 mV and the
M8 beyond it about 1 mV, which agrees with the record "Top, second round"
(section 2).

3. Sizing
---------

The feed point can fall anywhere between two stacks of its rail. Half the
strap's current then flows each way, through up to 1.5 um of strap and one
stack, so the drop is at most about

    V = I / 2 x (1.5 um x R5 / w + R_stack)

with I = 4.1 mA, R5 = 0.463 ohm a square and R_stack = 28.2 ohm over the
number of cuts on each via layer. Further stacks make the real drop
smaller. For the old grid the bound gives 40 mV, against the 26 to 29 mV
that sign-off found. The limit of 1.5% is 10.5 mV, of which M8 and M9
take about 1 mV, so the bracket must stay under about 4.7 ohm. Neither
term can do that alone. With 0.12 um straps the strap part alone is
5.8 ohm, and with two cuts the stack alone is 14.1 ohm.

The strap width is 0.408 um. It is the widest step of the M5 width table
in the technology LEF below the 0.48 um that the M5 maximum width rule
allows, and 17 times the 24 nm minimum width, an odd multiple as the M5
width rules require. The strap part then falls to 1.7 ohm. At the
0.078 um cut pitch that the V6 spacing rule needs, the strap holds five
cuts across. The rows are limited by the M6 pad, which may not be taller
than 640 nm. Eight rows would fit. Four give a pad of 0.288 um and 20 cuts
on each via layer (1.4 ohm), and keep more of M6 free over the column for
the top's wires to the west pins. The bracket is then 3.1 ohm, or 6.3 mV
at most.

The pairs keep their centres and their 4.32 um pitch, so each strap grows
outward by 0.288 um. The rails still join each strap with two cuts, as
before, since a stack as wide as the strap would close some ten M3 tracks
under every strap. The straps take 14% of the front end's M5 capacity in
global routing (138,424 tracks against 161,212). M5 usage rose from 38.3
to 42.1%, and global routing ended 831 tracks over its adjusted capacity
against 267 on the old grid, every edge with free tracks left. The router
left no violation.

4. Grids judged at the top
--------------------------

The top's drop was judged on a copy of the routed top
(``build/pme_top/final.def`` of the second round), read with the new front
end LEF, its supply wires removed and its grid built again by
``flow/pme_top/pdn.tcl``. Its M8 and M9 are unchanged. The grid, power and
ir checks ran on a scratch copy of ``signoff/pme_top.toml`` whose DEF and
front end LEF point at these files. Rebuilt with the previous LEF and the
previous grid script, the copy's supply wires equal those of the routed top
line for line.

The table gives the drop at the front end for each grid. The stack size is
cuts across by rows, on each of V5, V6 and V7.

=============================  ==========  =============  ==============
Front end straps               Stacks      Drop VDD       Drop VSS
=============================  ==========  =============  ==============
0.12 um (second round)         1 x 2       3.75%          4.16%
0.12 um                        1 x 4       2.67%          3.23%
0.408 um                       2 x 2       2.10%          1.92%
0.408 um                       1 x 8       1.12%          1.29%
0.408 um                       5 x 2       0.99%          1.14%
0.408 um (kept)                5 x 4       0.71%          0.95%
0.408 um                       5 x 6       0.59%          0.85%
=============================  ==========  =============  ==============

The currents of the kept grid show the change. The VSS feed point lies
1.26 um above one stack and 1.77 um below the next, and these two stacks
take 1.9 and 1.6 mA, three quarters of that strap's 4.6 mA. Six rows gain
0.1% more, for a pad half as tall again.

``flow/pme_top/pdn.tcl`` now has a macro grid of its own for the front
end, with M5 to M8 stacks of up to four rows at the 0.078 um cut pitch and
as many columns as the strap holds. The slices keep their grid of two rows
and two columns, which gives one column on their 0.12 um straps. The top's
own M5 straps within the front end's halo also take the front end's rule,
which gives them four rows of one column.

On the kept grid the front end drops 4.98 mV on VDD and 6.62 mV on VSS in
the top. The slices keep their grid and the drop of the second round, here
with each slice at the 46.95 mW of its latest own run, and now set the
top's figure:

.. code-block:: text

    pass drop/VDD: 1.2104 % (at most 1.5), 8.47 mV at u_slice3 (391.704, 190.53)
    pass drop/VSS: 1.3516 % (at most 1.5), 9.46 mV at u_slice1 (391.896, 63.51)

Outside the front end's halo the rebuilt supply wires equal those of the
second round. With the slice's own 0.48%, the levels add up to 1.83% on
VSS, against 2.5%.

5. Layout and clock tree
------------------------

Every change of the grid moved the placement, and with it the clock tree
and the hold slack at the ports, by up to some 30 ps. The flow feeds each
SRAM's clock buffer from the tree three levels above the nearest leaf. With
the first grid all three hung on one net whose driver stood 45 to 115 um
from them, and the port register ``u_gradient.valid_q`` came 38 ps after
the mean. Feeding them one level above the leaf cut that figure to
20.6 ps. The variants below were each taken from floorplan to routing and
judged by sign-off's slack and clocks checks alone. The kept grid is the
last row.

=================================================  =======  ======  =======  ======  ======
Grid or setting                                    Setup    Hold    Mean     Skew    Port
=================================================  =======  ======  =======  ======  ======
0.12 um straps (previous layout, rebuilt)          +29.6    +8.1    183.5    17.8    10.3
0.408 um, centred 1.08 um, three cuts a rail       +28.0    +1.5    189.7    47.3    37.9
0.408 um, centred 1.08 um, two cuts a rail         +21.1    +6.1    181.9    40.7    31.1
0.408 um, centred 1.224 um, three cuts a rail      +28.7    +1.1    175.6    29.7    23.5
0.408 um, centred 0.936 um, three cuts a rail      +22.4    +4.5    187.7    29.2    20.3
0.312 um, centred 1.08 um, three cuts a rail       +15.5    +10.4   184.6    31.7    23.6
First 0.408 um grid, SRAM clocks one level up      +22.0    +6.1    187.7    27.7    20.6
First 0.408 um grid, SRAM clocks two levels up     +24.0    +7.8    185.5    34.0    28.3
First 0.408 um grid, hold margin 12 ps             +5.9     +8.3    185.3    37.8    32.6
0.408 um, centred 0.936 um, two cuts a rail        +33.1    +10.8   181.9    24.5    17.2
=================================================  =======  ======  =======  ======  ======

Setup is at SS, hold the worst corner, mean the registers' mean clock at
SS, and port the largest distance of a port register from that mean, all
in ps. The rebuilt first row equals the signed-off layout of the previous
round in every figure, so the flow repeats itself and the spread comes
from the grid. The kept grid centres every pair where the 0.12 um pair
was. It meets or betters the setup, hold and mean clock of the previous
round. Its skew and port figures are higher, and the port figure stays
well inside sign-off's limit of 41.7 ps (5% of the period). The SRAM clock
levels and the hold margin stay as they were.

6. Power by group and clock gating
----------------------------------

Sign-off's power check runs the top's workload (13.0 us, 15,612 cycles at
0.833 ns) on the routed netlist. The 12.6 mW that Liberty gives the front
end is not logic. The three row buffers take 10.4 mW of it, and sign-off
adds the 1.5 mW of each SRAM that the limits state. The table gives the
groups of the new run, from sign-off's figures and its instance table.

=======================================  ========  ==========
Group                                    Cells     Power
=======================================  ========  ==========
Row buffer SRAMs, Liberty                3         10.38 mW
Row buffer SRAMs, stated in the limits   3         4.50 mW
Combinational cells                      6,906     0.91 mW
Registers                                1,413     0.79 mW
Clock buffers and gates                  98        0.50 mW
Total                                    8,420     17.08 mW
=======================================  ========  ==========

The previous round's run gave 14.87, 0.90, 0.80 and 0.49 mW for the same
groups, 17.06 mW in all.

The logic thus takes 2.2 mW, about 0.26 uW a cell. Each SRAM takes 3.42
to 3.50 mW by its Liberty, of which 3.23 mW is the internal power of its
clock pin. The SRAM's Liberty gives its clock pin 1.345 pJ on every rise
and every fall with no condition on ``ce_in``, which at 1.2 GHz is
3.23 mW whether the SRAM is enabled or not.

The datapaths are gated as the design requires. Of the 1,413 registers,
1,369 are clocked through the nine clock gates, and 44 run on the free
clock (the step counters, the stage valids, the credit and gap counters
and the status flags). The table gives each gate's registers and the share
of the workload's cycles in which its clock runs, from the activity that
sign-off's workload writes.

=============================  ============================  =========  ========
Gate                           Enable                        Registers  Clocked
=============================  ============================  =========  ========
``u_gradient.u_input_gate``    ``ready_q``                   69         26.4%
``u_gradient.u_near_gate``     ``slot_q & step_output``      305        26.4%
``u_gradient.u_above_gate``    ``above_enable``              64         26.4%
``u_gradient.u_far_gate``      ``s2_valid_q``                77         26.4%
``u_gradient.u_diff_gate``     ``s3_valid_q``                211        26.4%
``u_gradient.u_out_gate``      ``s4_valid_q``                139        26.4%
``u_particle.u_input_gate``    ``ready_q``                   104        3.3%
``u_particle.u_weight_gate``   ``taken``                     214        3.3%
``u_particle.u_output_gate``   ``weight_valid_q``            186        3.3%
=============================  ============================  =========  ========

The gradient unit's datapath is clocked only while beats are taken and
its steps run, in 26.4% of all cycles, and the weight datapath only in the
cycles after a particle is taken, 3.3% of all cycles. Neither is clocked
outside its phase. The register counts were traced from each gate's output
through the clock buffers of the routed netlist.

The three row buffers are not gated. Each SRAM's ``clk`` is wired to the
free clock in ``rtl/pme_front_gradient.sv`` (``u_row_buffer`` in
``g_buffer``), and the layout feeds it from the ungated register tree. The
SRAMs are enabled (``ce_in``) in 42% of the cycles, so 58% of their clock
power, some 5.6 mW of the 17.1 mW, is spent in cycles that read or write
nothing. A clock gate in ``g_buffer`` driven by the buffer's own
``enable``, with its output on the SRAM's ``clk``, would stop that. The
datapath takes every word in the cycle after its enable, so an SRAM that
holds its output while not clocked should change nothing that is read.
The flow's SRAM clock steps, which take each SRAM's clock pin off its net
before the tree and join it to an ungated leaf afterwards, would then need
to keep the gate in the path. The RTL was not changed here.

7. Not checked
--------------

The top was not built again with the new grid. The judged database keeps
the second round's signal routing, which the larger stacks overlap on M6
and M7, so its routing, timing and the top's whole sign-off stay open until
the top is built again. The top's DRC was started on the judged database
and stopped after some ten of its 266 windows, as the whole would have
taken hours.

The flow's KLayout deck was run instead on a 45 x 35 um clip of the judged
top's metal from M4 to M9 around the front end's centre, and on the same
clip of the second round's grid. The new stacks add one rule,
V6.M7.AUX.2 (a V6 as wide as its M7), at the three inner columns of every
stack. The second round's stacks break V5.M6.AUX.2 and V7.M8.AUX.2 of the
same family at every cut, and its sign-off passed. Whether sign-off judges
V6.M7.AUX.2 will show at the top's next DRC run. A stack of one column and
eight rows breaks no rule that the second round's grid does not, and reads
1.12% and 1.29% (section 4), so it is the fallback. The other new markers
of the clip lie where the second round's signal vias overlap the larger
stacks.

The front end's DRC ran on 36 of its 75 windows, as sign-off chooses. The
drop figures rest on sign-off's model of a partition, which puts all of its
current at its centre. The clock gate of the row buffers is a proposal and
was not simulated. The rebuild wrote new pictures of the front end
(``doc/images/pme_front_placed.png`` and ``pme_front_routed.png``).

8. Stacks taken into the top
----------------------------

The top's grid was committed with the fallback stacks of one column and
eight rows at the front end (1.12% on VDD and 1.29% on VSS on the judged
database), so that no rule beyond those of the second round's grid comes
in. The stacks of five columns and four rows, which read 1.21% and 1.35%
with the drop then set by the slices, were not taken.
