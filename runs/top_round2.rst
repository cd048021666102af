..
   ============================================================================
   top_round2.rst : second layout round of the top
   ============================================================================

Top, second round
=================

1. Result
---------

The top was synthesized again from the RTL of d197704, in which the
broadcast's x select no longer reads the front end's constant
``pt_wx[47]``, and taken through the layout flow to a merged GDS against
the partitions' final views. The router left no violation. The whole
sign-off run on this build meets setup and hold in both modes at every
corner and passes DRC and LVS, and the crossing and the unread inputs of
the first round are gone. The drop on the supplies was cut to less than
half but still misses its limit of 1.5%.

The table below compares the last build of the first round (views of
05:40) with this one. Figures marked "alone" time the top by itself
against the partition views with extracted parasitics. The flat figures
link all three levels.

=====================================  ===================  ===================
Figure                                 First round          Second round
=====================================  ===================  ===================
Sign-off, setup WNS / TNS (SS)         -40.1 / -3,293 ps    +3.3 / 0 ps
Sign-off, hold WNS                     +5.6 ps              +5.7 ps
Global route, setup WNS / TNS (SS)     -92.8 / -17,090 ps   -54.6 / -1,080 ps
Global route, overflow                 374 tracks           460 tracks
Alone, setup WNS / TNS (SS)            -47.7 / -4,842 ps    +16.3 / 0 ps
Alone, hold WNS (FF)                   +4.5 ps              -0.5 ps
Drop on VDD / VSS                      7.74 / 9.96%         3.75 / 4.16%
Flat func, setup WNS / TNS (SS)        -38.9 / -713 ps      -13.1 / -34 ps
Flat func, hold WNS (SS / FF)          +13.9 / +4.5 ps      +3.5 / -7.4 ps
Flat shift, setup WNS (SS / FF)        +288.4 / +346.9 ps   +301.6 / +356.6 ps
Flat shift, hold WNS (SS / FF)         +13.9 / +4.5 ps      +3.5 / -7.4 ps
Insertion, both levels (SS / FF)       642.4 / 419.7 ps     682.6 / 450.9 ps
Skew, both levels (SS / FF)            132.2 / 66.8 ps      163.5 / 92.1 ps
Standard cells (taps and fill aside)   13,946, 2,179 um2    15,344, 2,293 um2
=====================================  ===================  ===================

2. Supply drop
--------------

Sign-off feeds each partition's power into the top's grid at the centre of
the partition. The front end's 17.1 mW enter its six VDD straps on M5
(0.12 um wide) at the row through its centre, about 4 mA a strap, and
leave them through the M5 to M8 stacks where M8 crosses the straps. The
stacks are held to two cuts each way for the M6 width rule (M6.W.2), so a
stack is a narrow path. With M8 straps of 1.6 um every 20.7 um, most of a
strap's current went through the one stack beside the feed point.

``flow/pme_top/pdn.tcl`` now spreads more stacks along every partition
strap, with the cut pitches unchanged (0.078 um from M5 to M8, 0.114 um
from M8 to M9). The M8 straps are 0.96 um wide, where the spacing rule
falls to 0.5 um, at a pitch of 3.0 um, and M9 runs every 10.8 um in place
of 21.6 um. The steps were judged by sign-off's grid, power and ir checks
alone.

=========================================  ==================  ==========
Grid                                       Drop VDD / VSS      Stacks
=========================================  ==================  ==========
M8 1.6 um at 20.7 um, M9 at 21.6 um        7.74 / 9.96%        1x
M8 1.6 um at 5.6 um, M9 at 10.8 um         4.99 / 5.94%        3.7x
M8 0.96 um at 3.0 um, M9 at 10.8 um        3.75 / 4.16%        6.9x
=========================================  ==================  ==========

.. code-block:: text

    fail drop/VDD: 3.752 % (at most 1.5), 26.3 mV at u_front (19.152, 126.96)
    fail drop/VSS: 4.156 % (at most 1.5), 29.1 mV at u_front (18.96, 126.953)

The currents that sign-off writes show where the rest lies. The stack
nearest the feed point still carries 1.5 of the strap's 4.0 mA, and from
the currents in the neighbouring stacks and strap segments a 2 x 2 stack
has the resistance of about 4 um of the strap. Nearly all of the 26 mV is
dropped on the strap and these stacks, and little on M8 and M9. Reaching
10.5 mV with stacks of this size would take one every 0.5 um. The limit
needs either stacks of several times the cuts, which the M6 pad height of
640 nm allows only with more rows on V5 to V7, or wider M5 straps in the
front end, which are part of the front end's own grid.

3. Setup on force_ready
-----------------------

``force_ready`` enables every head register of the output FIFO
(``u_force_fifo.out_data``, 112 bits), and through the head's load the
FIFO's entry gates. The head was spread along the central channel, up to
177 um from the force pins on the west edge. ``flow/pme_top/regions.tcl``
now holds the head registers, ``out_valid`` and the logic between
``force_ready`` and their D pins (812 cells, found by tracing from the
port and back from the D pins) in a region of the west channel level with
the force pins. The entries stay with the adder tree.

With the head near the pins the entry gates became the worst endpoints.
Their enable also comes from ``force_ready``, but each gate sits near the
top of its own subtree, some 220 ps before the mean arrival that the port
budget counts from, and the gate needs 50 ps of setup:

.. code-block:: text

    u_force_fifo.g_entry[2].u_entry_gate.u_icg/ENA  1180.3  1200.0  -19.7 (VIOLATED)

``flow/pme_top/cts_repair.tcl`` therefore puts two delay buffers ahead of
each entry gate's clock pin before the repair, which moves the check and
the entries' registers about 30 ps later. The entries' read into the head
had 467 ps of slack, and the writes from the adder tree 169 ps. The setup
repair after the tree now aims at 20 ps (``SETUP_SLACK_MARGIN``), and the
repair after routing skips its slew repair, which had buffered some 1,600
nets over the partitions in every round and so had every round undone.
On the final build it found 124 hold misses (worst -14.9 ps) on the
extracted routes and added 1,726 hold buffers, which account for most of
the growth from 13,618 cells after the tree to 15,344.

=============================================  ==============  ==============
Build                                          Global route    Alone, routed
=============================================  ==============  ==============
Head region, old netlist                       -29.4 ps        +11.6 ps
Narrow M8 grid, old netlist                    not kept        -21.9 ps
Repair margin 20 ps, old netlist               -51.8 ps        +9.0 ps
New netlist                                    -62.0 ps        -19.7 ps
Entry gates delayed (final)                    -54.6 ps        +16.3 ps
=============================================  ==============  ==============

The first four builds read the netlist of the first round, although the
new one had been copied into the flow. The flow gets ``-o`` on the
netlist, so ``1_synth.odb`` was not rebuilt. ``tools/top.mk`` now removes
that database whenever the netlist in the results differs from the
synthesis output. The RTL change of d197704 is in the last two builds
only, and they alone are the top of this round.

The entry gates would need no clock delay if their enable did not depend on
``force_ready``. In ``pme_top_out_fifo`` the gate of entry ``e`` could be
enabled by ``push && (write_pointer == e)`` alone. A push then always
writes the entry at ``write_pointer``, which is free whenever a push is
allowed, and ``load_direct`` only decides whether ``write_pointer`` and
``count`` advance. The head's load could likewise take
``store_empty ? push_data : store[read_pointer]``, chosen without
``force_ready``, so that ``force_ready`` reaches only the head's enable.

4. Flat timing and clock tree
-----------------------------

Flat timing misses in two places, both at the head registers, whose
clock comes later than the mean over all three levels that the port
budgets count from when the levels are linked. At the slow corner the
head launches ``force_data[59]`` at 644 ps against a reference of 512 ps
(early derate), and the output misses by 13.1 ps (-33.7 ps in all). At
the fast corner ``force_ready`` misses hold into the head by 7.4 ps
(-116.9 ps in all), with the head clocked at 432 ps against 346 ps. The
top alone counts from the mean of its own registers, which lies later,
and meets both. The delayed entry
gates make the entries the latest sinks of the die, which raised the
insertion to 682.6 ps and the skew across levels to 163.5 ps at the slow
corner. The port registers of the top stay within 26.8 ps of the mean.

The target check passes utilization, the outline, the channels and the
SLVT shares (pme_top 20.9%). The drops of the levels added together
(4.24% on VDD and 4.59% on VSS, against 2.5%) fail with the top's own
drop.

5. Sign-off
-----------

One whole run was made with ``--record``, in 16.5 minutes on 8 jobs. It
ended in SIGNOFF FAIL with 26 checks passed, drc and record failed and ir
and levels open. The drc and record checks failed only on the pending rows
of the first round (M6.W.2, V7.M7.EN.1 and the missing record), under
which nothing fails now, and those rows were removed. The M5 to M8 stacks
of two cuts each way are therefore clean of the M6 width rule in the
windows that the deck ran on (266 of 1,326).

.. code-block:: text

    PASS  slack        42 of 42 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 281 s
    OPEN  ir           0 of 2 items passed, 290 s
    fail pending/rule/M6.W.2: nothing fails under the pending row pme_top:drc:rule/M6.W.2: remove the row
    fail pme_slice: build/signoff/pme_slice/report.json says PASS, but changed since: rtl/pme_top_broadcast.sv
    figures: ... cell_area_um2=2293.2 wire_length_um=4.1979e+05 power_mw=206.8 period_ns=0.833 setup_slack_ns=0.003337 hold_slack_ns=0.005697

The levels check took both partitions' passing reports as stale, since
they predated the change to ``rtl/pme_top_broadcast.sv``. The partitions
were signed off again after the run (both PASS), and the levels check
alone then passed its items, so its pending row was removed as well. The
whole run was not repeated with the cleaned pending rows, so the recorded
verdict is still the FAIL above.

6. Not checked
--------------

The head region and the entry gate delay were tried on this netlist once
each, and no other placement seed was run. A first build with the head
region, which found only 3 of its cells because of the escaped names,
stopped in detailed placement on every cell of the two other regions
(DPL-0036), and the cause was not found. The grid's DRC is known only
from the whole run. The pictures in ``doc/images`` other than
``pme_top_routed.png`` are from the first round.

Second whole run
----------------

After the partitions were signed off again on the current RTL (both
SIGNOFF PASS), the top's whole sign-off was repeated with ``--record`` and
the cleaned list of open items. It ends SIGNOFF OPEN: 28 checks pass,
``levels`` among them, and only ``ir`` stays open at 3.75% on VDD and
4.16% on VSS against 1.5%.
