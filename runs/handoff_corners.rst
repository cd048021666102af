..
   ============================================================================
   handoff_corners.rst : hand-off constraints at every corner
   ============================================================================

Hand-off constraints at every corner
====================================

1. Cause
--------

The constraints of every level refer each port delay to the register nearest
the mean clock arrival of the corner that is loaded. Sign-off times each
corner in a session of its own, so at FF its port delays refer to the FF
mean register. The hand-off wrote one file a mode in a session that loaded
SS alone, and its read-back compared slack at SS only. The written file
therefore held the SS register for the minimum delays too, and an
integrator's hold analysis at FF with it did not reproduce sign-off.

On the grade's build of ``88f427e`` the mean register is a different one at
each corner in every level, as listed below for ``func``.

==========  ==================================================  ==================================================
Level       SS                                                  FF
==========  ==================================================  ==================================================
pme_slice   ``g_bank[1].u_bank.force_hold_q[53]``               ``g_bank[3].u_bank.contribution_q[58]``
pme_front   ``u_gradient.beat_q[31]``                           ``u_particle.position_q[1][15]``
pme_top     ``u_broadcast.g_slice[0].wz_q[5]``                  ``u_broadcast.g_slice[3].wy_q[34]``
==========  ==================================================  ==================================================

The SS file of each level, read at FF and compared with the source
constraints read at FF, failed the read-back in both modes. The figures are
worst slack in ps.

==========  ======  ============  =============  ===========  ============
Level       Mode    Setup source  Setup SS file  Hold source  Hold SS file
==========  ======  ============  =============  ===========  ============
pme_slice   func    109.04        112.51         7.08         7.08
pme_slice   shift   9340.04       9343.51        7.08         7.08
pme_front   func    83.10         79.54          12.34        12.34
pme_front   shift   9314.10       9310.54        12.34        12.34
pme_top     func    124.67        128.36         2.86         -0.31
pme_top     shift   361.09        361.09         2.86         -0.31
==========  ======  ============  =============  ===========  ============

The top's SS file reports a hold violation at FF that the source
constraints read at FF do not have.

The top's file also lacked the SRAMs' derate (0.90 early, 1.10 late), since
its session read no SRAM Liberty and the constraints find the SRAMs by their
library cells. Flat timing with that file read the worst path from an SRAM
at SS 10.9 ps better than with the derate (+128.29 ps against +117.39 ps,
into ``u_front/u_gradient.plus_y_q[24]``). The flat timing reports of this
build were otherwise the same with and without the derate, because no SRAM
path is among their 30 worst endpoints.

2. Fix
------

Each mode is now written at each corner, in a session with that corner's
cells and views alone, to ``CELL_MODE_CORNER.sdc`` for slow (SS), typical
(TT) and fast (FF). The single file of each mode is gone. The read-back
runs at each corner with that corner's file, and compares against the source
constraints read in the session of the same corner. The top's sessions read
the SRAMs' Liberty, so its files carry the derate. The top's Liberty views
are written from the corner's own ``func`` file. They came out byte for byte
the same as before. ``make handoff-flat`` times the top's written file of
each mode and corner in place of the source constraints. The flat timing
script needed no change, since the written file stands alone.

The partitions' SS files are byte for byte those that the single-file flow
wrote. The top's differ only in the four derate lines and the list of
libraries in their header.

3. Results
----------

After the change, ``make GRADE=1300 handoff`` passed every check. The
read-back gave the worst slack below, in ps, for both the source and the
written constraints, except the slice's setup in ``func`` at SS, which the written
file read as +10.21 ps. Hold is the same in both modes.

==========  ======  ==========  ===========  ==========
Level       Corner  Setup func  Setup shift  Hold
==========  ======  ==========  ===========  ==========
pme_slice   SS      +10.20      +9241.21     +25.65
pme_slice   TT      +79.20      +9310.20     +14.07
pme_slice   FF      +109.04     +9340.04     +7.08
pme_front   SS      +31.02      +9262.02     +31.64
pme_front   TT      +65.20      +9296.21     +19.09
pme_front   FF      +83.10      +9314.10     +12.34
pme_top     SS      +14.08      +311.59      +26.61
pme_top     TT      +88.08      +344.94      +13.84
pme_top     FF      +124.67     +361.09      +2.86
==========  ======  ==========  ===========  ==========

Flat timing from the views changed as below. Before, it read the source
constraints, which in a flat session take the mean over every register of
the three levels and picked a slice register at SS
(``u_slice0/g_bank[1].u_bank.force_q[86]``). After, it reads the written
files, whose reference is the top's own mean register.

======  ======  ============  ============  ===========  ===========
Mode    Corner  Setup before  Setup after   Hold before  Hold after
======  ======  ============  ============  ===========  ===========
func    SS      -2.2 ps       +14.1 ps      +25.6 ps     +25.6 ps
func    FF      +119.4 ps     +124.7 ps     +5.5 ps      +2.9 ps
shift   SS      +311.6 ps     +311.6 ps     +25.6 ps     +25.6 ps
shift   FF      +361.1 ps     +361.1 ps     +5.5 ps      +2.9 ps
======  ======  ============  ============  ===========  ===========

The worst setup before was ``particle_ready`` at SS, which reads +26.6 ps
with the written file. The worst hold at FF is ``force_ready`` into
``u_force_fifo.count[2]`` both times, and the written file gives it the
top's own figure (+2.86 ps). To show that only the reference register
differs, the source constraints were also read flat with every
``-reference_pin`` replaced by the register of the written file of the same
corner. The whole flat timing report and clock sink table then matched
those of the written files byte for byte in both modes at SS and FF.

4. Runs
-------

The grade's runs were on its build of ``88f427e``, laid out with the
commands below.

.. code-block:: text

   make GRADE=1300 spare-plan-pme_slice NUM_CORES=4
   make GRADE=1300 place-pme_slice route-pme_slice NUM_CORES=4
   make GRADE=1300 spare-plan-pme_front NUM_CORES=3
   make GRADE=1300 place-pme_front route-pme_front NUM_CORES=3
   make GRADE=1300 views NUM_CORES=4
   make GRADE=1300 spare-plan-pme_top NUM_CORES=4
   make GRADE=1300 place-pme_top final-pme_top NUM_CORES=4

The figures before the change come from ``make GRADE=1300 handoff-views``
and ``make GRADE=1300 handoff-flat`` at ``88f427e`` with
``HANDOFF=build/1300/handoff_before``. The second ended with exit status 2
on the setup miss at SS. The failing read-back ran
``flow/handoff/sdc_check.tcl`` with ``HANDOFF_CORNER=fast`` and
``HANDOFF_SDC_OUT`` set to each level's SS file. ``make GRADE=1300
handoff`` (1 min 59 s) and ``make GRADE=1300 handoff-flat`` (25 s) passed
after the change, and again with the same figures on an emptied hand-off
folder after the last commit. The read-back also failed on a missing written
file and on a source slack line cut short.

5. Release 1.3
--------------

Release 1.3 was laid out from the same commit with the commands below. The
top was routed at 4 threads where its release run used 8.

.. code-block:: text

   make spare-plan-pme_slice NUM_CORES=4
   make spare-plan-pme_front NUM_CORES=3
   make spare-plan-pme_top NUM_CORES=4
   make place-pme_slice route-pme_slice NUM_CORES=4
   make place-pme_front route-pme_front NUM_CORES=3
   make views NUM_CORES=4
   make place-pme_top final-pme_top NUM_CORES=4
   make eco EQUIV_THREADS=4 NUM_CORES=4
   make metal-eco METAL_CORES=4 EQUIV_THREADS=4 NUM_CORES=4

``make handoff-frozen`` and the manifests of ``pme_slice_eco`` and
``pme_top_eco`` passed every check (2 min 59 s), every written file giving
the source's slack at its own corner. The SS file
read at FF failed the read-back at every level in both modes, as below for
``func``, with worst slack in ps.

==========  ============  =============  ===========  ============
Level       Setup source  Setup SS file  Hold source  Hold SS file
==========  ============  =============  ===========  ============
pme_slice   169.66        172.67         5.87         5.26
pme_front   122.38        123.52         6.84         6.84
pme_top     166.35        165.90         12.28        12.72
==========  ============  =============  ===========  ============

``make handoff-flat-pme_top handoff-flat-pme_top_eco`` passed. The table
below compares it with the flat timing script run on the same views with the
source constraints, as the target did before. Hold was the same in both
(+28.9 ps at SS, and +6.7 ps for the frozen top and +5.1 ps for the ECO top
at FF), and so was every setup figure of ``shift``.

=============  ======  ======  ==============  ===============
Configuration  Mode    Corner  Setup source    Setup written
=============  ======  ======  ==============  ===============
frozen         func    SS      +14.7 ps        +14.3 ps
frozen         func    FF      +168.0 ps       +166.4 ps
ECO            func    SS      +7.3 ps         +7.3 ps
ECO            func    FF      +167.7 ps       +166.4 ps
=============  ======  ======  ==============  ===============

With the written file the frozen top's worst setup path at SS is
``particle_data[10]`` into ``u_front/u_particle.position_q[0][2]``, where
the source constraints read flat put it inside lane 0 of a slice.

6. Not checked
--------------

Sign-off was not run, so the hand-off figures are compared with the
hand-off session's own timing of the routed databases and not with sign-off
reports. ``make flat-timing`` from the routed databases was not run. Its
source constraints pick the reference register as the flat session before
the change did. The metal top was not built, because ``make metal-eco`` on
a top routed at 4 threads took other spares than its committed list and
stopped, so ``pme_top_metal`` was not handed off. The full-rate
derivative's hand-off was not run.
