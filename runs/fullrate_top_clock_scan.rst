..
   ============================================================================
   fullrate_top_clock_scan.rst : derivative top's clock slew and scan wire
   ============================================================================

Derivative top's clock slew and scan wire
=========================================

1. Result
---------

The derivative's top was laid out again with the reset entry change kept
and its RTL unchanged. Its tree takes release 1.3's bound of 60 um between
tree cells, and its chains are ordered from their scan ports. Two faults
that this layout met in its first sign-off at ``bed1b9b`` were mended where
they arose: the tree's large drivers are moved beside the power straps of
their rows, and the nets from ``rst_n`` to the reset synchronizer are kept
from repair. All three configurations of the derivative gave SIGNOFF PASS
(section 4). The two figures are given below.

=========================================  ==========  ==============  ==============  ==============
Figure                                     Bound       Closure pass,   Layout at       Now, ``af9ef24``
                                                       ``cd7ea47``     ``37832ac``
=========================================  ==========  ==============  ==============  ==============
Clock slew at every pin, worst at SS       126.8 ps    126.8 ps        128.0 ps        104.9 ps
Top scan wire                              13.502 mm   13.502 mm       13.636 mm       13.123 mm
=========================================  ==========  ==============  ==============  ==============

Both stay above the project's own targets of 60 ps and 9.170 mm, and stand
in ``signoff/pending`` with the new figures.

2. Causes
---------

Static drop. The rows of the west channel, between the front end and slice
0, run from x = 33.4 to 43.2 um. One pair of M5 straps crosses them, VSS at
x = 38.10 um and VDD at 38.29 um, since the top's straps end at the
partitions. A cell east of that pair draws its current along the two
18 nm rails from one side. The bounded tree put three BUFx12f leaf buffers
of the tap's net on one rail there, at x = 39.5 to 42.1 um, beside a trunk
inverter. Sign-off put the worst node at the outermost of them:

::

    FAIL  ir           1 of 2 items passed, 354 s
            fail drop/VSS: 1.6259 % (at most 1.5), 11.4 mV at clkbuf_leaf_8_clock_tap (42.552, 80.46)

Its power file gave those three buffers 34.1, 22.4 and 19.8 uW and the
trunk inverter 17.7 uW, about half of the 190 uW drawn between x = 30 and
50 um and y = 75 and 87 um. No node 5 um or more south of that row read
over 2.9 mV.

Reset entry. The slew repair that ends the tree step also buffers nets
ahead of set and reset pins against neighbours that switch, which no limit
asks for. On this layout it strung seven buffers on ``rst_n`` ahead of the
synchronizer, each driving the next from 1 um away:

::

     1    3.4   20.9   24.3   24.4 v input229/Y (BUFx2_ASAP7_75t_L)
     1    0.7    9.6   24.0   49.5 v load_slew5606/Y (BUFx2_ASAP7_75t_L)
     1    0.6    8.8   20.0   69.6 v load_slew8842/Y (BUFx2_ASAP7_75t_L)
     ...
     3    9.9   45.0   39.8  190.2 v load_slew8920/Y (BUFx3_ASAP7_75t_R)

Every one of them after ``load_slew5606`` first appears in the tree step's
database. The step's repair, run again on that database with the six
buffers taken out, put three back in the same place, and none with the
nets from ``rst_n`` to the synchronizer under ``set_dont_touch``.

Scan wire. With the same order, the trial with the drivers moved read
13.570 mm where the trial at ``bed1b9b`` had read 13.501 mm. The two
chains held their flops in the same sequence, but the legalizations after
the order put 696 of their flops up to 15 um elsewhere.

3. Fixes and trials
-------------------

The derivative's tree step (``flow/fullrate/pme_top/cts_repair.tcl``) now
puts the nets from ``rst_n`` through the buffers that placement left to the
synchronizer's clear pins under ``set_dont_touch``, which the database keeps
through the later stages. Before its last legalization it moves each
BUFx12f, BUFx16f, BUFx24 and INVx13 of the tree that lies beyond the span
of its row's straps to the nearest free place within 1.5 um of them, in its
own row or up to six rows away, and holds it there while the other cells
are legalized. The order's cost of a link across clock gates is 50 um a
level of the tree, not 100 (``TOP_SCAN_GATE_COST`` in ``tools/top.mk``).

Each trial was laid out from the same partitions with the top at 4 threads,
as ``make signoff GRADE=fullrate`` does, and read with the scan wire check,
``make flat-extract``, ``make flat-timing``, the clock tree check and
``make reset-entry-check``. Static drop, slack and electrical rules were read
by sign-off with ``--only ir,slack,electrical`` in a folder of their own.

=============================================  ===========  ==========  =============  ========  ===========  ====================
Trial                                          Worst clock  Scan wire   Flat func      Reset     Top static   Result
                                               pin, SS                  setup / hold   entry     drop
=============================================  ===========  ==========  =============  ========  ===========  ====================
Bound of 60 um, order from the ports, moves    98.4 ps      13.501 mm   +15.4 / +7.8   494.1 ps  1.63%        sign-off failed at
of up to eight flops (``bed1b9b``)                                      ps                                    ``bed1b9b``
The same, reset nets kept, drivers moved       109.2 ps     13.570 mm   +12.3 / +5.9   353.6 ps  0.77%        scan wire over
after the last repair                                                   ps                                    13.502 mm
The same, drivers moved ahead of the order     119.8 ps     13.612 mm   +17.7 / +7.8   not read  not read     not taken
                                                                        ps
Drivers after the last repair, links across    104.9 ps     13.123 mm   +15.1 / +7.8   370.8 ps  0.78%        kept, top slack
gates at 50 um a level                                                  ps                                    +18.3 / +4.9 ps
=============================================  ===========  ==========  =============  ========  ===========  ====================

Moving the drivers ahead of the order let it see where the legalization had
put the flops, but the wire came out longer. The lower cost of a link
across gates took the wire down by 447 um. The chains then change clock
gate 16 and 41 times, against 15 and 39 at the cost of 100.

4. Runs
-------

The runs were made in one clone of the repository in the machine's cache,
with an empty build folder before the first. Its lock check compared the
limits with the locked ones and passed.

=======================================================  ===========  ============  ====  ==================================
Run                                                      Commit       Time          Exit  Result
=======================================================  ===========  ============  ====  ==================================
``make signoff GRADE=fullrate SIGNOFF_RECORD=--record``  ``af9ef24``  54 min 33 s   2     SIGNOFF PASS, 3 configurations;
                                                                                          pending ``fullrate_clock_slew``,
                                                                                          ``fullrate_scan_wire`` and
                                                                                          ``fullrate_overflow`` alone
``make handoff GRADE=fullrate``                          ``af9ef24``  2 min 43 s    0     every view read back
``make handoff-flat GRADE=fullrate``                     ``af9ef24``  37 s          0     flat timing passes in both modes
=======================================================  ===========  ============  ====  ==================================

The top's layout in the run equals that of the kept trial, DEF for DEF. The
slice and the front end came out with the figures of their earlier runs.
The figures of the run that moved are given below, against the run at
``37832ac``.

=========================================  =================  =================
Figure                                     ``37832ac``        ``af9ef24``
=========================================  =================  =================
Top sign-off setup, SS / hold, FF          +10.6 / +5.7 ps    +18.3 / +4.9 ps
Flat, func, setup SS / hold FF             +15.2 / +7.8 ps    +15.1 / +7.8 ps
Insertion, SS / FF                         556.8 / 401.4 ps   557.4 / 402.7 ps
Skew, SS / FF                              63.1 / 49.1 ps     62.2 / 49.1 ps
Clock slew at registers, SS / FF           55.2 / 40.4 ps     54.9 / 41.5 ps
Clock slew at every pin, SS / FF           128.0 / 117.5 ps   104.9 / 98.3 ps
Pins over 60 ps, SS / FF                   86 / 38            48 / 36
Port registers from the top's mean, SS     14.2 ps            23.2 ps
Top's mean from the die's, SS / FF         -3.0 / -0.2 ps     -1.4 / -3.4 ps
Top scan wire                              13.636 mm          13.123 mm
Reset entry, ``rst_n`` to ``rst_n_core``   370.5 ps           370.8 ps
Top static drop, VDD / VSS                 1.10 / 1.15%       0.77 / 0.88%
Hold buffers, top / whole design           999 / 6,514        1,341 / 6,856
Cells without spares                       190,324            190,788
Power, whole block                         108.67 mW          108.71 mW
=========================================  =================  =================

The top's worst setup at SS is now from ``u_force_write.slice_fw_data[53]``
to slice 1's ``fw_data[53]``, and its worst hold at FF from
``u_return.partial_tag[4]`` to ``u_return.sum_tag[4]``. The worst pins of
the clock network are the first buffers of the top's gated sub-trees below
``_05176_``, the sequencer's count gate and the front end's row buffer
clock gates. ``runs/signoff_fullrate_clock/`` holds a short excerpt of each
configuration's sign-off, written by ``scripts/signoff_excerpt.py``, and
``runs/signoff.csv`` the figures that the run recorded.

5. Open and unchecked
---------------------

* The clock slew at every pin (104.9 ps at SS) and the top's scan wire
  (13.123 mm) stay above the project's targets of 60 ps and 9.170 mm.
* The nets from ``rst_n`` to the synchronizer take no buffer from any later
  repair. They carried up to 89 ps of slew at the synchronizer's pins on
  the estimates, against 320 ps.
* Only the tree's drivers of the four kinds named are moved beside the
  straps. Other cells beyond the straps of a channel row stay where the
  legalization puts them.
* The trial with a cost of 30 um a level across gates was stopped before
  its result, and no other cost was tried.
* Releases 1.3 and 2.0 were not signed off again. Their layout settings
  resolve to the same values as before, and the derivative's own step file
  holds the new steps. Release 1.3's top, laid out again from the scripts
  of ``d6dadb6`` on the build of its run at ``bed1b9b``, ran its tree step
  again and came out with a final DEF byte-equal to that run's. Release
  2.0, laid out from an empty build folder at ``16d41cc`` with the thread
  counts of its sign-off, read its figures of the run at ``37832ac``:
  13.027 mm of scan wire, 110.6 ps at its worst clock pin with 92 pins
  over, 560.1 ps of insertion and +15.1 ps of flat setup at SS. It was
  not signed off again.
