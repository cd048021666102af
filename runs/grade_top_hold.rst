..
   ============================================================================
   grade_top_hold.rst : input hold of the grade top at FF
   ============================================================================

Input hold of the grade top at FF
=================================

1. Cause
--------

The top's input delays refer to the register nearest the mean clock
arrival. The timer gives such a path no credit for the clock path that the
reference register shares with the capturing register (the reconvergence
line of every input path reads 0.0), so the 5% derates on both insertion
delays count in full. At FF the capture is taken late and the reference
early, and at SS the reverse. In sign-off at FF the reference
(``u_force_fifo.g_entry[2].entry[46]``) was clocked at 332.1 ps early and
``u_force_fifo.out_valid`` at 417.1 ps late, although their mid-points lay
only 18 ps apart.

The mid-point offsets themselves were small. The force FIFO's output
registers hung on a leaf reached over a branch that runs some 90 um east of
the tap and 150 um back west, and lay 16 to 18 ps after the mean at FF and
12 ps at SS. ``taken_q`` sits behind a delay buffer of the early-group step
and lay 2 ps after the mean at FF and 8 ps at SS. Every port register was
within the 30 ps window of the clocks check, which passed before and after.
The hold repair after routing reached the inputs in its first round, but
each round was undone because the setup total of the whole top got worse.

2. Fix
------

The grade's post-tree hook runs the release repair and then moves every
port register that lies more than 6 ps after the mean at either corner onto
a nearby leaf of the same clock gate whose registers lie nearer the mean.
Each move is timed and undone if it does not help, and no leaf takes more
than two. Setup and hold are then repaired again on the moved clocks. Only
6 registers were moved, so most of the gain below comes from the second
repair pass on a tree whose port registers were already near the mean, not
from the moves.

3. Results
----------

The table below compares sign-off (``--only slack,clocks``) of the top
built from the same partitions, before and after the change.

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
Setup, func SS                    -105.1 ps       +2.2 ps
Setup ends missing, func SS       260             0
Hold, func FF                     -26.1 ps        -8.8 ps
Hold ends missing, func FF        215             1
Hold, func TT                     -11.4 ps        met
force_ready hold, FF              -26.1 ps        +0.1 ps
particle_valid hold, FF           -19.0 ps        -8.8 ps
particle_data hold, FF            -5.4 ps         +0.8 ps
force_ready setup, SS             -8.4 ps         +4.5 ps
particle_data setup, SS           +13.7 ps        +2.2 ps
reg_addr setup, SS                -67.9 ps        +9.9 ps
out_valid clock, FF / SS          +17.9 / +12.3   +8.9 / +2.9
Clocks check                      pass            pass
================================  ==============  ==============

4. Open items
-------------

Hold at FF still fails on ``particle_valid`` into ``taken_q`` by 8.8 ps,
and the inputs' margins are thin at both corners (force_ready +0.1 ps at FF,
particle_data +2.2 ps at SS). The input windows cannot be widened much by
the tree while the reference path gets no reconvergence credit. Flat timing
and the other sign-off groups were not run on this build.
