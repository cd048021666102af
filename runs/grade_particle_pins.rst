..
   ============================================================================
   grade_particle_pins.rst : particle pin register of the 769 ps grade
   ============================================================================

Particle pin register of the 769 ps grade
=========================================

1. Cause and fix
----------------

At 769 ps the path from the top's west pins into the front end's input
flops fails by 35.4 ps at the top and by 22.1 ps inside the front end, and it
holds no logic that could be cut. The grade therefore registers
``particle_valid`` and ``particle_data`` at the west pins in one stage with
no second entry (``pme_top_particle_pins``). The data register loads while
``particle_ready`` is high, and a taken flag records a transfer at the port.
The flag drives the front end's ``particle_valid``, and an ``active`` output
lets the top's drain and quiet logic count a particle held there.

The front end keeps the acceptance decision. It reads the taken flag in the
cycle after each ready cycle, where release 1.3 read its own registered valid
and ready, so the ready, interval, phase and credit timing is unchanged. The
input register now loads from the pin register in the cycle after every
ready cycle, whatever the phase has become, and the weight stage starts one
cycle later than before. Because the flag arrives through a partition port,
the credit count is formed for both outcomes and the flag only selects.

2. Top hookup
-------------

The grade's top needs three changes against release 1.3's ``pme_top``. The
pin register is placed ahead of ``u_front`` with ``rst_n_core``, the front
end's ``particle_valid`` and ``particle_data`` take ``held_valid`` and
``held_data``, and the pin register's ``active`` output is ORed into
``pipeline_active``. ``particle_ready`` still drives the west pin and also
feeds the pin register. The bench below ran on a scratch copy of the top
with exactly these changes.

3. Results
----------

The grade bench ran at 0.769 ns on a merged folder of release 1.3's RTL, the
grade's ``rtl/1300`` files, both late changes and the scratch top. The figures
of the workload run are compared below with the same folder before the
change.

======================================  ==========  ==========
Figure (workload run)                   Before      After
======================================  ==========  ==========
Deposit, cycles per particle            4.000       4.000
Gather, cycles per particle, 2 lanes    6.000       6.000
Gather latency, 2 lanes                 22          23
Gather, cycles per particle, 4 lanes    3.000       3.000
Gather latency, 4 lanes                 19          20
Density, cycles per beat                1.000       1.000
Potential, cycles per beat              2.000       2.000
======================================  ==========  ==========

All ten runs (workload, saturate, counters, faces, cluster, backpressure,
regport, reset, random and force_scale) pass, also with assertions enabled.

Each assertion was seen to fail on a broken copy of the RTL, which is not
kept. The copies and the assertion that fired are listed below.

=======================================================  ========================
Broken copy                                              Assertion
=======================================================  ========================
``open_slot`` without ``!ready_q``                       ``ready_single``
Taken flag set by ``particle_valid`` alone               ``held_after_transfer``,
                                                         ``held_after_ready``
Front end input gate on ``ready_q``                      ``held_particle_taken``
Pin data gate on the taken flag                          ``transfer_held``
=======================================================  ========================

Synthesis of the front end with the grade's constraints gives the figures
below. Slacks are from static timing of the netlist with an ideal clock and
no wires.

==========================================  ===========  ===========
Figure                                      Before       After
==========================================  ===========  ===========
``particle_valid`` to ``gather_q``          none         +54.8 ps
``particle_valid`` to ``ready_q``           none         +73.8 ps
``particle_valid`` to ``credits_q``         none         +112.1 ps
``particle_valid`` to ``valid_q``           +224.0 ps    none
Worst internal path (squares)               -21.4 ps     -21.1 ps
Cells                                       6,923        6,973
Registers                                   1,413        1,413
==========================================  ===========  ===========

4. Open points
--------------

- The project's bench target builds without assertions, so the new checks
  fire only in runs built with them.
- The grade's top still carries release 1.3's hookup, in which the front end
  takes the raw port valid. Until the pin register is wired in, the grade's
  top does not work with this front end.
- Neither level was placed with the change, so the port paths after layout
  and the top's pin register timing are unchecked.
- The quiet window stays at 4 cycles. The pin register sits on no command or
  ``busy`` path, and the front end's ``busy`` covers the held cycle as well.
