..
   ============================================================================
   grade_front_rounds.rst : front end RTL rounds for the 769 ps grade
   ============================================================================

Front end RTL rounds for the 769 ps grade
=========================================

1. Starting point
-----------------

Release 1.3's routed front end, timed again at 769 ps (SS, extracted
parasitics, OCV, uncertainty), fails on three internal groups and on its
particle and control ports. The internal groups are listed below.

=================================================  ===========  =========
Group                                              Worst slack  Endpoints
=================================================  ===========  =========
``position_q`` to ``high_low_q``                   -13.9 ps     4
``low_low_q`` to ``pt_weight_q``                   -13.6 ps     12
``ctl_mode`` to ``gather_q`` (500 ps port delay)   -3.7 ps      1
``minus_x_q`` to ``delta_q`` (gradient)            +2.6 ps      27
=================================================  ===========  =========

The particle inputs (-22.1 ps) are registered at the top's west pins in the
grade, and no front end change was made for them.

Every synthesis below runs ``tools/synth.tcl`` as the flow's rule does, with
two threads, on a copy of the front end's constraints whose only change is a
clock period of 769 ps. The grade bench ran on a merged folder of release
1.3's RTL and ``rtl/1300/pme_front_particle.sv``.

2. Round 1: ready decode
------------------------

The ``gather_q`` enable was the whole ``ready_next`` term, so ``ctl_mode``
passed seven cells after its 500 ps port delay. Both flops now take a
four-way select on ``ctl_mode`` whose inputs (open slot, credit left, the old
``gather_q``) come from registers. The function is unchanged.

3. Round 2: weights
-------------------

The minus weight was formed after the plus weight, so two carry chains ran in
series. Because ``(32768 - F) * 2^17`` passes the shift by 17 unchanged, the
minus weight is now summed with the square partials in one adder. The centre
weight still follows the plus weight. All three formulas were checked against
section 2.2 of the plan for every 16-bit fraction.

A carry select on bit 17 (both weight sets formed, the carry choosing) was
tried and dropped, because synthesis merges the two sums into one adder with
the carry as its carry input and the path did not shorten. Splitting the
cross product into two 8 x 4 parts and holding the fraction in three input
copies, to cut the fan-out of ``position_q``, were also tried and dropped.
Both moved the worst group between the squares and the cross product without
a clear gain, and the copies cost 96 flops.

4. Results
----------

The table compares release 1.3's RTL and the grade RTL, synthesized at the
same settings. Slacks by group are from ``report_checks`` (ideal clock,
synthesis wires), and the estimate column is the worst register path of
``report_estimate``, which uses the flow's layout estimate.

==================================================  ===========  ===========
Figure                                              Release 1.3  Grade
==================================================  ===========  ===========
``position_q`` to ``high_low_q``                    -29.2 ps     -21.4 ps
``position_q`` to ``low_low_q``                     -14.4 ps     -15.6 ps
``position_q`` to ``high_high_q``                   -10.3 ps     -3.5 ps
Square partials to ``pt_weight_q``, worst           -5.1 ps      -1.8 ps
``ctl_mode`` to ``gather_q``                        -60.5 ps     +20.4 ps
``ctl_mode`` to ``ready_q``                         -5.8 ps      +40.9 ps
Gradient, ``*_q`` to ``delta_q``, worst             +23.7 ps     +34.0 ps
Worst register path, layout estimate                -11.1 ps     -7.8 ps
Cells                                               6,738        6,923
Registers                                           1,413        1,413
Area                                                3,032.3 um2  3,057.5 um2
==================================================  ===========  ===========

Synthesis reports the clock missed by 116 ps (release 1.3) and 121 ps (grade),
both on ``ready_q`` to ``particle_ready``. Output ports are timed from the
ideal clock in synthesis and the clock tree's estimate takes most of the
269 ps left inside. While such a port path misses, synthesis leaves the
internal paths near -10 ps in the estimate, whatever their structure. With
every port delay set to 150 ps in a further scratch copy, both RTL versions
meet 620 ps by the estimate, so the internal paths themselves hold 769 ps at
synthesis with a wide margin. The estimate cannot show the +25 ps aim directly,
because synthesis stops at 0 ps once a clock is met.

The grade bench ran at 0.769 ns on two merged folders. The results are
listed below.

========================================================  ======================================
RTL                                                       Result
========================================================  ======================================
Release 1.3 with the grade's ``pme_front_particle``       faces, regport, reset, random and
                                                          force_scale pass. workload, saturate,
                                                          counters, cluster and backpressure fail
Release 1.3 with both late changes applied, and the       all ten runs pass
grade's ``pme_front_particle``
========================================================  ======================================

Every mismatch of the first folder is a density word that the bench expects
saturated at 0xFFFFFFFF and release 1.3's bank wraps, for example::

    MISMATCH cycle 2469 (1901000): density beat 934: seen 00000000000000007f99ed044f1c6821,
    expected 0000000000000000ffffffff4f1c6821

No weight, force or gather result differed, and with the bank's and the
control's late changes in place every run passes, counters included. The workload run measured 4.000
cycles per deposit particle, 6.000 per gather particle and a gather latency of
21 cycles, as in release 1.3.

5. Open points
--------------

- The front end was not placed. The gain of rounds 1 and 2 after placement,
  and the +25 ps aim at sign-off, are unchecked.
- The gradient's ``delta_q`` paths had +2.6 ps at 769 ps on the 1.3 layout,
  which was built at 833 ps. Synthesis at 769 ps builds the 33-bit
  differences faster (+34.0 ps, ideal clock), and no RTL change was made.
  Their margin after layout is the one to watch.
- The stage from ``position_q`` to the square partials remains the worst
  internal group at synthesis (-21.4 ps, ideal clock). Its start flops drive
  all three products of an axis.
