..
   ============================================================================
   reset_entry_layout.rst : every configuration laid out again after the reset change
   ============================================================================

Reset entry change, layout and sign-off of every configuration
==============================================================

1. Result
---------

The top of every configuration now takes the reset decision in one
register, ``rst_n_core``, which drives the reset of the top, the front end
and the four slices, and its handshake and register outputs are ANDed with
that register (``88f427e``). Release 1.3 (frozen, ECO and metal), release
2.0 and the full-rate derivative were laid out again and signed off. All
twelve configurations gave SIGNOFF PASS. Each ``make signoff`` ended with
exit status 2 on items of the pending list alone.

Only the tops changed. The slices, front ends and the ECO slice were laid
out again from inputs whose only change is a comment of their constraints,
and they came out as before: the synthesized netlists of release 1.3's and
release 2.0's partitions are byte-equal to the released ones
(``runs/released_netlists.sha1`` as it stood before this change), and every
partition's sign-off figures equal those of its earlier release run or
closure pass.

2. Runs
-------

Every run but the stopped trial used one build folder, empty before the
partitions were first laid out in it at ``1b53ac9`` and the tops at
``88f427e``, at the thread counts of ``make signoff`` (slice 4, front end 3,
top 8 in release 1.3 and 4 elsewhere) and 12 sign-off jobs. Release 1.3's
and 2.0's ``make signoff`` found the partitions up to date by their content
stamps and laid out the tops again. The derivative's laid out its slice and
front end again too, since a file date among their flow's inputs had
changed, and they came out with the closure pass's sign-off figures at SS
and FF. The runs are listed below.

===================================================  ===========  ============  ====  ==================================
Run                                                  Commit       Time          Exit  Result
===================================================  ===========  ============  ====  ==================================
``make signoff SIGNOFF_RECORD=--record``             ``caa6528``  5 min 56 s    2     stopped in the metal change, whose
                                                                                      spares differ (section 4)
``make signoff SIGNOFF_RECORD=--record``             ``7af6b69``  76 min 13 s   2     SIGNOFF PASS, 6 configurations
``make handoff``, ``make handoff-flat``              ``37832ac``  4 min 5 s,    0     every view read back, flat timing
                                                                  1 min 9 s           passes
``make signoff GRADE=1300``, trial                   ``37832ac``  stopped       -     in a copied build folder, whose
                                                                                      slice GDS was streamed again out
                                                                                      of step with its DEF, so DRC and
                                                                                      LVS failed on the slice
``make signoff GRADE=1300 SIGNOFF_RECORD=--record``  ``37832ac``  45 min 0 s    2     SIGNOFF PASS, 3 configurations
``make handoff GRADE=1300``, ``handoff-flat``        ``37832ac``  1 min 59 s,   0     every view read back, flat timing
                                                                  23 s                passes
``make signoff GRADE=fullrate SIGNOFF_RECORD=...``   ``37832ac``  45 min 46 s   2     SIGNOFF PASS, 3 configurations
``make handoff GRADE=fullrate``, ``handoff-flat``    ``37832ac``  1 min 59 s,   0     every view read back, flat timing
                                                                  27 s                passes
``make release-netlists RELEASED_BUILD=...``         ``ba642a9``  -             0     six netlists byte-equal to the
                                                                                      new digests, each proved equal
===================================================  ===========  ============  ====  ==================================

The grade's trial top of section 5 was laid out in a clone at ``b09a0fa``
before it was committed, and timed flat there. The runs were made in a clone
of the repository in the build machine's cache, where sign-off's lock check
finds no locked limits to compare and reports N/A. ``signoff run
signoff/NAME.toml --only lock`` from the project's own checkout at
``c92d3dc``, whose limits files are those of the runs, then passed for all
twelve configurations. ``runs/signoff_reset/`` holds
a short excerpt of each configuration's sign-off output with the items of
its slack check, written by ``scripts/signoff_excerpt.py`` from the three
runs' logs and reports.

3. Figures
----------

The table below gives the tops' figures before and after the change.
"Before" is release 1.3's release run at ``aaa448e``, release 2.0's at
``7fe99a2`` and the derivative's closure pass at ``cd7ea47``. Slack is setup
at SS and hold at FF in ``func``, in ps.

=========================  =============  =============  =============  =============  =================  ================
Figure                     1.3 before     1.3 after      2.0 before     2.0 after      Derivative before  Derivative after
=========================  =============  =============  =============  =============  =================  ================
Top, sign-off              +26.0 / +3.3   +10.4 / +8.1   +7.5 / +2.0    +5.2 / +2.1    +18.0 / +5.7       +10.6 / +5.7
ECO and metal tops         +26.0 / +3.3   +10.4 / +9.7   -              -              -                  -
Flat, func                 +14.7 / +6.7   +14.7 / +6.7   +8.8 / +5.0    +15.1 / +6.0   +6.9 / +7.5        +15.2 / +7.8
Flat, ECO and metal        +7.3 / +5.1    +7.3 / +5.1    -              -              -                  -
Insertion, SS / FF         512.6 / 364.6  498.2 / 364.9  562.0 / 401.0  560.1 / 399.6  561.9 / 408.7      556.8 / 401.4
Skew, SS / FF              74.2 / 60.6    55.8 / 49.4    47.1 / 39.3    49.0 / 41.3    63.4 / 54.7        63.1 / 49.1
Power, whole block (mW)    104.42         104.28         115.66         115.65         108.86             108.67
Hold buffers, top          905            1,055          1,169          974            1,362              999
Scan wire, top (mm)        12.752         11.147         13.613         13.027         13.502             13.636
Clock slew, every pin, SS  103.9          116.9          130.7          110.6          126.8              128.0
Overflow, top (tracks)     0              1              0              0              0                  0
=========================  =============  =============  =============  =============  =================  ================

The reset entry check (``make reset-entry-check``) reads the path from the
pin through the synchronizer's clears to ``rst_n_core``, setup included,
on each routed top with its parasitics at SS: 310.6 ps in release 1.3,
344.7 ps in release 2.0 and 370.5 ps in the derivative, against the
400 ps that the interface gives ``rst_n`` (section 8). On the synthesized
tops of ``1b53ac9``, before the change, it found six registers behind the
synchronizer (106.5 ps in release 1.3, 106.1 ps in release 2.0), and on the
committed bad netlist two. The worst setup path of release 2.0's top is now
``rst_n_core`` to slice 1's ``rst_n`` pin, at +5.2 ps, within the 270 ps
that the slice leaves the top.

4. Metal change of release 1.3
------------------------------

The first run stopped in ``make metal-eco``: the change's script picks, for
each counter gate, the nearest spare in the six port clusters and then
exchanges spares to shorten the longest path, and on the new top it took
different spares than the committed list names. The counters moved with
the top's placement. The list was written again from the script's own
output (``7af6b69``): 39 spares as before, a longest path wire of 56.1 um
after the exchanges (84.2 um by nearest choice), no cell changed, 154 nets
changed, and no routing or antenna violation. The counters' paths through
the spares keep +18.4 ps of setup at SS and +43.1 ps of hold at FF.

5. Grade's flat setup
---------------------

The first layout of release 2.0's top read flat setup at SS of -2.2 ps, from
``rst_n_core`` through its AND to ``particle_ready``, against +14.1 ps in the
top's own timing with its per-corner constraints. Flat timing refers the
output budget to the register nearest the mean of the whole engine, a
register of slice 0, whose clock path leaves the top's tree at the slice's
pin, so a top register's launch shares less of the clock path with it. The
credit for clock reconvergence on this path was 43.3 ps, and the slack
16.3 ps below the top's own reading.

::

    Startpoint: rst_n_core$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: particle_ready (output port clocked by clk)
     526.9  526.9   clock network delay (propagated)
      71.8  598.7 v rst_n_core$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      39.1  753.4 ^ _09934_/Y (AND2x4_ASAP7_75t_SL)
            785.2   data arrival time
      43.3 1233.0   clock reconvergence pessimism
            783.0   data required time
             -2.2   slack (VIOLATED)

The grade's repair after routing now holds its outputs 20 ps beyond their
budget (``flow/1300/pme_top/port_reference.tcl``, ``b09a0fa``, with the
margin in the repair script, ``37832ac``). The derivative, at 833 ps, read
+15.2 ps flat on the same path without it and keeps no margin. Flat timing
of the grade then read +15.1 ps of setup at SS and +6.0 ps of hold at FF
in ``func``, in the trial and in the run alike.

=================  ==============  ==============
Grade, flat func   Before          After
=================  ==============  ==============
Setup, SS          -2.2 ps         +15.1 ps
Hold, FF           +5.5 ps         +6.0 ps
=================  ==============  ==============

6. Open and unchecked
---------------------

* Release 1.3's top ends its global route with one track of overflow on M4
  at (237.1, 136.8) um, 4 um inside slice 2's south edge beside the
  horizontal channel, whose M4 gcells near x 235 um hold 27 to 28 routes
  against 22 to 25 tracks. Its detailed route has no violation, and
  sign-off's routing and DRC checks pass. No change was tried. It stands in
  the pending list as ``top_overflow``.
* The clock slew at every pin of the clock network and the tops' scan wire
  stay open in all three configurations, with their new figures in the
  pending list. Neither was worked on, since the change touched only the
  reset.
* A fall of ``rst_n`` inside ``rst_n_core``'s setup and hold window can
  delay that register's settling. One register keeps every level on the
  same value, but no MTBF figure was computed.
* Flat timing from the hand-off's written constraints (``make
  handoff-flat``) refers the port budgets to the top's own mean register,
  and ``make flat-timing`` to the whole engine's. The first reads release
  2.0's flat setup at +11.6 ps and hold at +3.1 ps, the second +15.1 and
  +6.0 ps (``runs/handoff_corners.rst``).
