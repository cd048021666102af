..
   ============================================================================
   grade_pass_1.rst : first full pass of the 1.3 GHz grade
   ============================================================================

1.3 GHz grade, first full pass
==============================

1. Run
------

One ``make signoff GRADE=1300 SIGNOFF_RECORD=--record`` ran on the main
checkout at ``ec83428`` with the grade's whole RTL of that commit: the
lanes, the slice's particle stage, the bank with its select at capture and
its saturating loop, the front end's particle unit, the particle pin
register and the top's control, FIFOs, density mux and return. The held-back
broadcast stage was not yet taken. It rebuilt every level from the grade's
netlists (slice at 4 threads, front end at 3, top at 4), ran sign-off of
``pme_slice_1300``, ``pme_front_1300`` and ``pme_top_1300`` in every mode,
and then every check of the project's own. It took 40 minutes 24 seconds
and ended with exit status 2. The bench-only checks of the particle unit
were changed during the run (``ae60070``, a guard against a random start),
so the four-state, reset-start and bench runs read that commit's RTL. The
sign-off figures were recorded in ``runs/signoff.csv`` (``fe797dc``).

2. Sign-off
-----------

The verdicts and the slack of each mode and corner are given below, setup /
hold in ps, with extracted parasitics, 5% OCV and the uncertainty.

==================  ============  ===================  ===================  ===================
Configuration       Verdict       func SS              func TT              func FF
==================  ============  ===================  ===================  ===================
``pme_slice_1300``  PASS          +6.9 / +31.6         +71.9 / +17.6        +106.2 / +5.4
``pme_front_1300``  PASS          +46.3 / +30.0        +75.8 / +18.2        +92.0 / +10.4
``pme_top_1300``    FAIL (slack)  -105.1 / +13.9       +72.8 / -11.4        +115.7 / -26.1
==================  ============  ===================  ===================  ===================

In ``shift`` every configuration holds setup by more than 317 ps, and its
hold is that of ``func``. Every other check of sign-off passed: function,
coverage (every line and branch), mutants (93.3%, 90.0% and 96.7% killed,
slice, front end and top), equivalence, crossings,
ports, clocks, electrical, placement, routing, power grid, IR, DRC and LVS.

=================  ==========  ==========  ==========
Figure             Slice       Front end   Top
=================  ==========  ==========  ==========
Power, mW          25.09       12.48       115.72
Static IR, %       0.33        0.33        1.37
Placed cells       31,813      8,491       12,878
Synthesized cells  27,417      6,970       7,444
Utilization        52.38%      54.62%      channels
Clock slew, ps     37.1        44.9        43.3
=================  ==========  ==========  ==========

The top's setup miss is the broadcast into slice 3, from
``u_broadcast.wy_q`` to the slice's pin (260 ends fail). Its hold misses are
the top's inputs at FF, worst ``force_ready`` to ``u_force_fifo.out_valid``
(215 ends fail).

3. Flat timing and the project's checks
---------------------------------------

Flat timing across the grade's hierarchy read the figures below.

=======  ===============  ===============
Mode     Setup at SS      Hold at FF
=======  ===============  ===============
func     -100.6 ps        -28.8 ps
shift    +316.2 ps        -28.8 ps
=======  ===============  ===============

The flat setup miss is the same broadcast, ``u_broadcast.wy_q[13]`` into
``u_slice3/particle_wy_q[13]``: the top's register is clocked at 556 ps,
the slice's at 445 ps, and the data crosses about 690 ps of repeated wire
and the slice's input hold buffers. The flat hold misses are the top's
inputs (``force_ready``, ``particle_valid``).

The project's own checks gave these results.

==================================  =============================================
Check                               Result
==================================  =============================================
Clock tree, every tree pin          pass: insertion 574.1 / 412.7 ps (limit 600),
                                    skew 66.2 / 47.9 ps (100), slew 54.2 / 43.2
                                    ps (60), SRAM lead 10.0..25.7 / 5.0..19.3 ps,
                                    port registers -16.1 / +19.9 ps (30), top's
                                    mean +10.0 / +4.8 ps (10), SS / FF
Targets                             fail: 146,413 cells without spares (145,000),
                                    7,583 hold buffers (7,000); IR of the levels
                                    1.70% VDD, 1.57% VSS (2.5%) pass
Floorplan                           fail: the placed top's chain 21 is not
                                    stitched from ``scan_in[21]`` (the routed
                                    top's chains pass scan shift); every other
                                    item passes
SRAM clocks                         pass
Spare plan and spare check          pass: reach 31.9, 47.0, 46.5 um (50)
Scan wire                           fail at the top, 12.427 mm against 9.170;
                                    slice 9.973 (12.829), front end 3.209 (5.059)
Global-route overflow               fail in the slice, 42 tracks in the final
                                    report and 12 after the repairs; front end
                                    and top 0
Scan shift                          pass, 22 chains
Four-state, reset starts            pass
Bench, counters, saturation         pass; the counters and saturation runs fail
                                    on release 1.3's RTL, as they must
==================================  =============================================

4. Misses and what followed
---------------------------

Every miss of this pass, with its figure:

* Top sign-off setup -105.1 ps and flat setup -100.6 ps, the broadcast
  into slices 1 and 3. This fails by more than 10 ps, so it must be cut
  before the grade's freeze. The held-back broadcast stage was taken
  (``7bf46cd``, ``4f1ac2c``), and the gather latency becomes 24 cycles.
* Top sign-off hold -26.1 ps at FF and -11.4 ps at TT, flat hold -28.8 ps,
  on the top's inputs. The port registers' clocks lie within the 30 ps
  window, but the timer gives the input paths no credit for the clock path
  they share with the reference register. The grade top now moves its late
  port registers to leaves nearer the mean after the tree and repairs setup
  and hold again (``4efd726``, ``runs/grade_top_hold.rst``).
* 146,413 cells against 145,000 and 7,583 hold buffers against 7,000.
* The top's scan wire, 12.427 mm against 9.170 mm, as in release 1.3.
* The slice's global route, 42 / 12 tracks. The slice's SRAM corridor was
  raised from 24 to 32 rows (``2b7b041``, ``runs/grade_trial_2.rst``).
* The placed top's chain 21, read by the floorplan check.

The second pass (``runs/grade_pass_2.rst``) takes these changes.
