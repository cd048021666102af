..
   ============================================================================
   grade_mutants.rst : mutant survivors, SG-7 case and quiet window
   ============================================================================

Mutant survivors and directed cases of the 769 ps grade
=======================================================

1. Cause and fix
----------------

The mutant group of ``pme_top_1300`` passed its bars at commit ``173fb30``
with three survivors, and the directed case of review finding SG-7 (IDLE
written while a particle sits in the top's pin register) had never been run.
The quiet window of 4 cycles rested on reasoning alone.

An extra bench of the grade top (``tests/pme_grade_tb.sv`` with its model
``tests/pme_grade_model.sv``) now runs in sign-off's bench, coverage and
mutant groups. Its runs ``idle_deposit`` and ``idle_gather`` close the
phase 0 to 6 cycles after a transfer with a particle offered in every cycle,
and in GATHER with ``force_ready`` held at 0 and every credit in use. Each run
checks STATUS, the counters, the density and every result against values
computed in the bench. The three survivors change nothing at the ports, so
no test of the bench can catch them, and they stay (design review, section
6.1).

A checker of the quiet window (``tests/pme_quiet_window.sv``) is bound to the
grade top and runs in ``make grade-quiet-window`` and
``make grade-quiet-window-short``, both part of the grade's function checks
in CI. It fires on a copy with a window of 1 cycle, and stays silent on
copies with windows of 3 and 2, so the window of 4 has two cycles of margin
(finding SG-10).

2. Runs
-------

Runs A to E used 4 threads on the frozen RTL (the tree of ``173fb30``), B to
E with this record's bench and checker added (the content of ``f1059bf`` to
``f4f724e`` on that tree). Run F repeats the function checks on main after
the closure's register port change (``8845dbd``). The mutant draw is that of
the default seed, and the draws of A and B hold the same 54 mutants with the
same verdicts.

=====  ===================================================================  ===========
Run    Command                                                              Tree
=====  ===================================================================  ===========
A      ``signoff run signoff/pme_top_1300.toml --only mutants -j 4``        ``173fb30``
B      ``signoff run signoff/pme_top_1300.toml --only                       with bench
       lock,design,bench,coverage,mutants -j 4``
C      ``make grade-quiet-window``, ``make grade-quiet-window-short``       with checker
D      ``make grade-quiet-window-short GRADE_QUIET_SHORT=3`` (and ``=2``)   with checker
E      the extra bench on a copy whose front end drops the pin register's   with bench
       particle once the mode has closed
F      ``make ci-grade-function GRADE_FUNCTION_CHECKS=lock,design,bench,    ``54b87a7``
       coverage,mutants SIGNOFF_J=6``
=====  ===================================================================  ===========

3. Results
----------

The mutant and coverage figures of runs A and B are compared below.

===============================  =================  =================
Figure                           Before (run A)     After (run B)
===============================  =================  =================
Mutants caught, all modules      29 of 30 (96.7%)   29 of 30 (96.7%)
Mutants caught, control logic    18 of 20 (90.0%)   18 of 20 (90.0%)
Survivors                        17, 94, 96         17, 94, 96
Bench runs passing               not run            12 of 12
Lines / branches covered         not run            100.0% / 99.6%
Mutant group time                463 s              523 s
===============================  =================  =================

The survivors of run A, as the mutant report gives them, are listed below.

::

    note: survivor 17 (all): rtl/pme_front.sv:125: u_front.busy_q stuck at 0
    note: survivor 94 (control): rtl/1300/pme_slice_lane.sv:33: u_slice0.g_bank[0].u_bank.rst_n
          stuck at 1 in '!rst_n', in the logic of u_slice0.g_lane[0].u_lane.u_gate_accumulate.reset
    note: survivor 96 (control): rtl/1300/pme_slice.sv:365: 'read_bank_q == 2'(b)' stuck at 1,
          in the logic of u_slice2.g_bank[0].u_bank.density_read

Each survivor's repeat command (``mutants/runs/NUMBER.log.cmd`` of run B)
was run for both runs of the extra bench. All six pass with the cycle counts
of the unchanged RTL, so not even the end of a phase moves.

::

    mutant 17 idle_deposit  checked items 4138, mismatches 0, cycles 4828  BENCH PASS
    mutant 17 idle_gather   checked items 242, mismatches 0, cycles 10318  BENCH PASS
    mutant 94 idle_deposit  checked items 4138, mismatches 0, cycles 4828  BENCH PASS
    mutant 94 idle_gather   checked items 242, mismatches 0, cycles 10318  BENCH PASS
    mutant 96 idle_deposit  checked items 4138, mismatches 0, cycles 4828  BENCH PASS
    mutant 96 idle_gather   checked items 242, mismatches 0, cycles 10318  BENCH PASS

Run E shows that the SG-7 runs catch a lost particle. Both fail with 30
mismatches, among them the lines below, and the front end's own assertion
``held_particle_taken`` fires as well.

::

    MISMATCH cycle 397 (306000): DEPOSIT closed 2 cycles after transfer 1, PARTICLES: seen
      00000000000000000000000000000001, expected 00000000000000000000000000000002
    MISMATCH cycle 9055 (6972000): GATHER closed 4 cycles after transfer 1, results left: seen
      00000000000000000000000000000001, expected 00000000000000000000000000000000

The quiet window runs C and D are summed up below.

=========================  ============================================  =============
RTL                        Checker                                       Target
=========================  ============================================  =============
grade, window 4            silent in all 11 runs, every run passes       passes
copy, window 3             silent in all 11 runs                         fails, as set
copy, window 2             silent in all 11 runs                         fails, as set
copy, window 1             fires in regport and ``idle_deposit``         passes
=========================  ============================================  =============

Run C ends as follows on the copy with a window of 1 cycle. The bits are
those of the checker's message, in which the second from the right is the
slices' ``busy``. The regport run fails the same way with the front end's
``busy``, the last bit.

::

    ERROR: tests/pme_quiet_window.sv:60: quiet window: 00000000000010 in flight (...) when the phase ends
           Time: 234465  Scope: pme_grade_tb.dut.u_quiet_window_check.quiet_window_end
    PASS the quiet window checker fired in 2 runs with the window at 1

The grade's function checks of CI (``make ci-grade-function
GRADE_FUNCTION_CHECKS=lock,design,bench,coverage,mutants SIGNOFF_J=4`` on
the tree of runs B to E) passed in 11 minutes 15 seconds. Run F, on main
after the register port change, passed in 527 s at 6 jobs: lines 100.0% and
branches 99.6%, 29 of 30 mutants caught over all modules and 18 of 20 in
control logic, with the same three survivors, numbered 17, 95 and 97 in its
draw. Against runs A and B the extra
bench adds about 14 s to the bench group, 11 s to coverage and 60 to 85 s to
the mutant group at 4 threads, and the two quiet window targets take about
8 s each.

4. Open points
--------------

- The three survivors stay, because no input sequence at the ports shows
  them. Their reasons come from reading the RTL and from the runs above, and
  no proof was made.
- No copy with a window of 3 cycles can make the checker fire, so the
  negative target runs at 1 cycle. The specification's figure for the grade's
  window still reads as exact.
- The checker runs only in the project's own targets, since sign-off's bench
  rules keep it out of the extra bench. The mutant group therefore never
  sees it.
- The extra bench was not run on a netlist, since sign-off's gate-level runs
  take the design's own bench alone.
