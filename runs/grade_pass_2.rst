..
   ============================================================================
   grade_pass_2.rst : second full pass of the 1.3 GHz grade
   ============================================================================

1.3 GHz grade, second full pass
===============================

1. Run
------

The second pass took the changes that the first one asked for
(``runs/grade_pass_1.rst``): the held-back broadcast stage with a register
bank beside each slice (``7bf46cd``, loaded in every cycle since
``4f1ac2c``), the top's port registers moved nearer the mean after its tree
with setup and hold repaired again (``4efd726``), and the slice's SRAM
corridor raised from 24 to 32 rows (``2b7b041``). One ``make signoff
GRADE=1300 SIGNOFF_RECORD=--record`` ran on the main checkout at
``4f1ac2c`` in 37 minutes 54 seconds and ended with exit status 2. Its
figures are recorded in ``runs/signoff.csv`` (``2de89c5``). The outlines are
still the trial's (``runs/grade_trial_1.rst``).

2. Sign-off
-----------

The verdicts and the slack of each corner in ``func`` are given below,
setup / hold in ps. In ``shift`` every configuration holds setup by more
than 313 ps, with the hold of ``func``.

==================  ============  ===================  ===================  ===================
Configuration       Verdict       func SS              func TT              func FF
==================  ============  ===================  ===================  ===================
``pme_slice_1300``  PASS          +4.2 / +33.5         +71.3 / +17.9        +104.7 / +10.4
``pme_front_1300``  PASS          +46.3 / +30.0        +75.8 / +18.2        +92.0 / +10.4
``pme_top_1300``    FAIL (slack)  -16.7 / +33.6        +69.2 / +17.6        +110.4 / -0.1
==================  ============  ===================  ===================  ===================

Every other check of sign-off passed at every level, mutants included
(93.3%, 90.0% and 96.7% killed). The top's setup miss is ``force_ready`` to
``u_force_fifo.read_select[6]`` (54 ends), its hold miss ``particle_data``
to ``u_particle_pins.held_data`` (4 ends, 0.1 ps). The broadcast no longer
fails.

=================  ==========  ==========  ==========
Figure             Slice       Front end   Top
=================  ==========  ==========  ==========
Power, mW          24.53       12.48       115.22
Static IR, %       0.52        0.33        0.93
Placed cells       31,703      8,491       14,992
Synthesized cells  27,417      6,970       8,724
Clock slew, ps     36.8        44.9        45.7
=================  ==========  ==========  ==========

3. Flat timing and the project's checks
---------------------------------------

Flat timing read -13.8 ps of setup at SS in ``func`` (``force_ready`` to
the same register, then ``particle_data`` to the pin register at -11.7 ps)
and +1.4 ps of hold at FF. ``shift`` passes (+313.0 / +1.4 ps).

The input paths of the top have no logic to cut: ``particle_data`` runs from
the pin straight into its register. Each input delay refers to the register
at the level's mean arrival, and the timer gives such a path no credit for
the clock path that it shares with that register, so the 5% derate counts on
both insertion delays (about 50 ps at SS). The hold padding that the inputs
need at FF, 65 ps on ``force_ready``, then leaves the setup side short.

==================================  =============================================
Check                               Result
==================================  =============================================
Clock tree, every tree pin          fail: SRAM lead 10.0..52.1 ps at SS and
                                    5.0..37.2 ps at FF, 16 and 12 SRAM clock pins
                                    over the budget (40 and 28 ps); insertion
                                    556.7 / 401.8 ps, skew 85.0 / 60.2 ps, slew
                                    53.6 / 42.6 ps, port registers +24.8 / +20.0
                                    ps, top's mean +1.8 / -0.2 ps pass
Targets                             fail: 148,087 cells without spares (145,000),
                                    7,945 hold buffers (7,000); IR of the levels
                                    1.33% VDD, 1.45% VSS pass
Floorplan                           fail: the placed top's chain 20 is not
                                    stitched from ``scan_in[20]`` (the routed
                                    top passes scan shift); every other item
                                    passes
SRAM clocks, spares, scan shift     pass (spare reach 31.9, 47.0, 46.5 um)
Scan wire                           fail at the top, 13.705 mm against 9.170;
                                    slice 9.266, front end 3.209 mm pass
Global-route overflow               fail in the slice, 1 track in the final
                                    report and 8 after the repairs; front end
                                    and top 0
Four-state, reset starts, bench     pass; latency 24 cycles, deposit 4.0, gather
                                    6.0 cycles a particle, density 1.0 and
                                    potential 2.0 cycles a beat
Counters and saturation on 1.3      fail on release 1.3's RTL, as they must
==================================  =============================================

4. Before and after
-------------------

The first and second passes are compared below.

===================================  ================  ================
Figure                               Pass 1            Pass 2
===================================  ================  ================
Top sign-off setup SS / hold FF      -105.1 / -26.1    -16.7 / -0.1
Flat setup SS / hold FF              -100.6 / -28.8    -13.8 / +1.4
Slice sign-off setup / hold          +6.9 / +5.4       +4.2 / +10.4
Slice overflow, report / repairs     42 / 12           1 / 8
Gather latency, cycles               23                24
Cells / hold buffers                 146,413 / 7,583   148,087 / 7,945
Top scan wire, mm                    12.427            13.705
SRAM lead, SS                        10.0..25.7 ps     10.0..52.1 ps
===================================  ================  ================

The SRAM lead rose with the taller corridor, which moved the slice's SRAMs
and their gates. Its cause was not traced in this pass.
