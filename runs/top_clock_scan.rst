..
   ============================================================================
   top_clock_scan.rst : tops' clock slew, scan wire and overflow brought back
   ============================================================================

Tops' clock slew, scan wire and overflow brought back
=====================================================

1. Result
---------

Release 1.3's top was laid out again with the reset entry change kept. Its
clock tree is now built with a bound of 60 um on the way between two cells
of the tree, its four slice clock pins hang on one delay buffer so that the
slices stay level with the top's later tree, and its scan chains are
ordered from their ports. All six configurations of release 1.3 gave
SIGNOFF PASS (section 4). The same changes on the derivative's top brought
its two figures within the bounds asked for, but its sign-off failed on
static drop and its reset entry check on the reset's delay, so the
derivative keeps its layout of the run at ``37832ac``. The four figures are
given below.

=========================================  ==========  ============  ============  ==================
Figure                                     Bound       Before the    After the     Now
                                                       reset change  reset change
=========================================  ==========  ============  ============  ==================
Release 1.3, clock slew at every pin, SS   103.9 ps    103.9 ps      116.9 ps      103.9 ps
Release 1.3, top global-route overflow     0 tracks    0             1 track       0
Derivative, clock slew at every pin, SS    126.8 ps    126.8 ps      128.0 ps      128.0 ps (98.4 ps
                                                                                   in the failed run)
Derivative, top scan wire                  13.502 mm   13.502 mm     13.636 mm     13.636 mm (13.501
                                                                                   mm in the failed
                                                                                   run)
=========================================  ==========  ============  ============  ==================

"Before" is release 1.3's release run at ``aaa448e`` and the derivative's
closure pass at ``cd7ea47``, "after" the runs at ``7af6b69`` (release 1.3)
and ``37832ac`` (derivative), and "now" the run of section 4 at ``bed1b9b``
for release 1.3. Release 1.3's worst pin is each slice's density SRAM clock
gate, as before the reset change, and the top's own worst pin reads
82.9 ps. Its ECO and metal forms read 104.6 ps at the same gate of the ECO
slice, which was not laid out again. With the top's own worst pin at
97.9 ps before the reset change, that gate was their worst pin then as
well, though their reading was not recorded. Release 1.3's other figures
are given below.

=============================  ==============  ==============
Figure                         After the       Now
                               reset change
=============================  ==============  ==============
Top, sign-off                  +10.4 / +8.1    +11.3 / +6.8
ECO top, sign-off              +10.4 / +9.7    +11.3 / +6.8
Metal top, sign-off            +10.4 / +9.7    +11.2 / +6.7
Flat, func                     +14.7 / +6.7    +3.9 / +6.7
Flat, ECO and metal            +7.3 / +5.1     +3.3 / +5.1, +2.2 / +5.1
Insertion, SS / FF             498.2 / 364.9   523.7 / 382.4
Skew, SS / FF                  55.8 / 49.4     78.2 / 62.2
Top mean from die, SS / FF     +3.0 / +2.6     -7.0 / -5.1
Pins over 60 ps, SS / FF       86 / 41         30 / 14
Scan wire, top (mm)            11.147          10.809
Hold buffers, top              1,055           1,117
Power, whole block (mW)        104.28          104.38
Reset entry check              310.6 ps        301.8 ps
Metal change, counter setup    +18.4 ps        +14.9 ps
=============================  ==============  ==============

Slack is setup at SS and hold at FF in ``func``, in ps. Flat setup fell to
3.9 ps, on ``particle_data`` through four hold buffers into the front end's
particle registers. It stays within its limit, and the README lists it as
thin. The metal change took the same 39 spares as the committed list.

2. Causes
---------

Clock slew. The tree builder drove the registers of each clock gate of the
top, which lie in the channels beside every slice, from few buffers over
long nets. In release 1.3 the worst pin was the input of a leaf buffer of
``u_return.u_pair_gate``, on a net of 277.9 um from one BUFx12f at
x = 133 um to two groups of leaf buffers at x = 37 to 43 um and x = 229 to
255 um. The net already ran on M6 (218.7 um) and M7 (56.7 um). In the
derivative the worst pin was the clock input of ``u_return.u_sum_gate``, on
a net of 346.4 um, and the next a net of 323.2 um below ``_05176_``.

::

    pme_top    buffer_in     219    57     116.9  clkbuf_leaf_7__04202_/A (BUFx12f_ASAP7_75t_SL)
    pme_top    gate_in        40    14     128.0  u_return.u_sum_gate.u_icg/CLK (ICGx5_ASAP7_75t_SL)

Scan wire. The scan wire is counted from ``scan_in`` to the first flop and
from the last flop to ``scan_out``. The reorder kept the repair buffers at
either end of each chain and started from the last of them, so a chain's
new order began where the old one had, far from its port. In the
derivative chain 21 holds flops at x < 200 um only, while both its ports
lie at the south edge (x = 535 and 268 um). The reorder also counted every
net between two clock leaves as a level, so the repeaters of a deeper tree
raised the cost of leaving a leaf: on the derivative the tree's bound
alone took the wire from 13.636 to 14.057 mm.

Overflow. Release 1.3's top ended with one track over on M4 at the mouth of
the central channel beside slice 2's south edge. Each placement and tree
of the top routes that mouth a little differently: the bound alone left
three tracks there, the kept layout none, and a trial with stretch moves
of up to eight flops one.

3. Fixes and trials
-------------------

Each trial was laid out from the same partitions, at the thread counts of
``make signoff`` (top at 8 threads in release 1.3, 4 in the derivative),
and read with ``make flat-extract``, ``make flat-timing`` and the clock
tree check. The trials are listed below in the order they were made.
Figures are at SS, and a worst pin marked "top" is the top's own, where the
slices' 103.9 ps is the die's worst.

=========================================  =============  ==========  =========  =========  ===================================
Trial                                      Worst clock    Scan wire   Overflow   Flat func  Result
                                           pin, SS                                setup
=========================================  =============  ==========  =========  =========  ===================================
Release 1.3, layout at ``7af6b69``         116.9 ps       11.147 mm   1 track    +14.7 ps   the starting point
Release 1.3, long tree nets held to M6     116.1 ps       11.147 mm   0          +14.0 ps   not taken: the nets ran on M6 and
and M7 (17 nets over 150 um)                                                                M7 already
Release 1.3, drivers of tree nets over     118.7 ps       11.148 mm   0          -72.6 ps   not taken: 11 drivers made larger,
60 ps made larger, before balancing                                                         the worst net's slew fell 3.4 ps on
                                                                                            the estimates
Release 1.3, tree bound of 60 um           72.6 ps (top)  11.034 mm   3 tracks   +3.9 ps    not taken: the top's registers
                                                                                            19.7 ps after the die's at SS,
                                                                                            against 10 ps
Release 1.3, tree bound of 100 um          72.1 ps (top)  11.316 mm   0          +0.6 ps    not taken: 14.5 ps after the
                                                                                            die's, hold +0.9 ps at FF
Release 1.3, bound of 60 um, slice pins    65.8 ps (top)  11.035 mm   0          +7.4 ps    carried on; sign-off slack of the top
delayed                                                                                     +11.8 / +7.3 ps
Release 1.3, the same, scan order from     82.9 ps (top)  10.809 mm   0          +3.9 ps    kept, signed off at ``bed1b9b``; the metal
the ports, branch levels, moves of up to                                                    change took the committed 39 spares
three flops
Release 1.3, the same with moves of up     not read       10.894 mm   1 track    not read   not taken
to eight flops and reversals over the
whole chain
Release 1.3, moves of up to eight flops    68.9 ps (top)  10.887 mm   1 track    -82.2 ps   not taken: the tree step ended
and 5% kept on M4                                                                           61 ps short of setup on the force
                                                                                            FIFO's read paths
Derivative, layout at ``37832ac``          128.0 ps       13.636 mm   0          +15.2 ps   the starting point
Derivative, tree bound of 60 um            105.1 ps       14.057 mm   0          +21.0 ps   scan wire longer
Derivative, with moves of up to three      107.5 ps       13.763 mm   0          +15.6 ps
flops
Derivative, with branch levels             98.2 ps        13.635 mm   0          +12.9 ps
Derivative, with the chains' ends at       not read       13.513 mm   0          not read
their ports
Derivative, with moves of up to eight      98.4 ps        13.501 mm   0          +15.4 ps   signed off at ``bed1b9b``: top FAIL
                                                                                            on static drop (section 4)
flops
Derivative, with reversals over the        not read       not read    not read   not read   not taken: 1,072 violations left by
whole chain (13.243 mm at the tree)                                                         detailed routing at the centre
                                                                                            crossing on M6
Derivative, order of ``bed1b9b``, bound    not read       not read    not read   not read   not taken: 1,028 violations left by
of 100 um                                                                                   detailed routing at the centre
                                                                                            crossing on M6
Derivative, order of ``bed1b9b``, bound    118.1 ps       13.638 mm   0          +19.8 ps   not taken: scan wire over 13.502 mm
of 150 um
=========================================  =============  ==========  =========  =========  ===================================

Larger drivers moved the worst net's slew by under 4 ps, since the wire's
own resistance sets it there, and broke setup. Holding long nets to M6 and
M7 changed nothing, since they ran there already. A bound of 60 um between
the tree's cells (``-distance_between_buffers``) cut the top's own worst
pin to 72.6 ps in release 1.3, but made the top's tree 28 ps later than the
slices' at the tree step, so that the top's registers lay 19.7 ps after the
die's against the check's 10 ps, and a bound of 100 um still 14.5 ps. The
builder keeps the bound where the rows allow: it reported cells up to
95 um apart in release 1.3 and 153 um in the derivative, where channels lie
far apart. Release 1.3 therefore delays the four slice clock pins, one
buffer on the trunk's last net, when the top's registers lie after the
slices' (``TOP_SLICE_PAD``).

The scan reorder now starts and ends each chain at its ports where the
repeaters at either end do not invert, counts only branching nets between
two leaves, and moves stretches of up to three flops after the reversals.
Release 1.3's chains shortened from 11.147 to 10.809 mm.

On the derivative the same tree and order, with stretches of up to eight
flops, read 98.4 ps and 13.501 mm in the trial and in the sign-off run at
``bed1b9b`` (section 4). That run failed the top on static drop: the tree
put some twenty BUFx12f leaf buffers of the force FIFO's entry gates side
by side in one row of the west channel, at y = 80.6 um from x = 34 to
43 um, beside twenty delay buffers of its early groups.

::

    FAIL  ir           1 of 2 items passed, 354 s
            fail drop/VSS: 1.6259 % (at most 1.5), 11.4 mV at clkbuf_leaf_8_clock_tap (42.552, 80.46)

The reset entry check then read 494.1 ps from ``rst_n`` against 400 ps.
The path runs through seven slew buffers on ``rst_n`` ahead of the
synchronizer and two repair buffers after it, where the trial with the
bound alone read 388.2 ps with one buffer ahead of it. The cause was not
found. The run was stopped after these two failures, a bound of 100 um
left detailed routing with 1,028 violations at the centre crossing on M6,
and a bound of 150 um read 118.1 ps with a scan wire of 13.638 mm. The
derivative's settings are therefore those of the run at ``37832ac``. Its
top with them was laid out again in a trial, from the partitions of the
trials, and gave that run's figures: 128.0 ps with 86 pins over at SS,
13.636 mm of scan wire, 556.8 ps of insertion and 370.5 ps in the reset
entry check.

4. Runs
-------

The runs were made in one clone of the repository in the machine's cache,
with an empty build folder before the first. Its lock check compared the
limits with the locked ones and passed.

=======================================================  ===========  ============  ====  ==================================
Run                                                      Commit       Time          Exit  Result
=======================================================  ===========  ============  ====  ==================================
``make signoff SIGNOFF_RECORD=--record``                 ``bed1b9b``  76 min 48 s   2     SIGNOFF PASS, 6 configurations;
                                                                                          pending ``clock_slew`` and
                                                                                          ``scan_wire`` alone
``make handoff``, ``make handoff-flat``                  ``bed1b9b``  3 min 59 s,   0     every view read back, flat timing
                                                                      1 min 0 s           passes
``make signoff GRADE=fullrate SIGNOFF_RECORD=--record``  ``bed1b9b``  stopped       -     slice and front end PASS, top FAIL
                                                                                          on static drop, reset entry check
                                                                                          FAIL
=======================================================  ===========  ============  ====  ==================================

The derivative's layout part of that run had been started beside release
1.3's sign-off, and its ``make signoff`` laid the slice and front end out
again, since a file date among their flow's inputs had changed. They came
out with their earlier sign-off figures. ``runs/signoff_clock/`` holds a
short excerpt of each configuration of release 1.3's run, written by
``scripts/signoff_excerpt.py``. Release 1.3's three synthesized netlists
carry the digests of ``runs/released_netlists.sha1``.

5. Open and unchecked
---------------------

* In these runs the derivative's clock slew at every pin (128.0 ps) and
  top scan wire (13.636 mm) stayed at their figures after the reset
  change. Its top was laid out again later with both faults mended where
  they arose, and read 104.9 ps and 13.123 mm (run record "Derivative top's
  clock slew and scan wire").
* Release 1.3's flat setup is 3.9 ps, and 2.2 ps in its metal form, down
  from 14.7 and 7.3 ps.
* The top's registers lie 7.0 ps before the die's at SS against 10 ps, and
  8.5 ps in the ECO and metal forms.
* The slices' density SRAM clock gates read 103.9 ps, and the ECO slice's
  104.6 ps. Neither partition was laid out again.
* Release 2.0 was not laid out again, and keeps its figures of the run at
  ``37832ac``.
