..
   ============================================================================
   fullrate_mutants.rst : function checks and mutant survivors at four lanes
   ============================================================================

Function of the full-rate derivative
====================================

1. Result
---------

The full-rate derivative (``GRADE=fullrate``, four weighting lanes at
833 ps) passes sign-off's lock, design, bench, coverage and mutant checks on
its RTL at commit ``860c34f``. The grade's extra bench (``pme_grade_tb``)
passes both of its runs on the derivative, and the quiet window checker
stays silent on its RTL and fires on the copy with a window of 1 cycle. The
mutant draw of the default seed leaves the same three survivors as the
grade's (design review, section 6.1), and none of them could be killed by a
test or proved harmless at the ports in this round, so all three stay open.

The sign-off figures of the run are given below.

==============================  ====================  =============
Figure                          Value                 Bar
==============================  ====================  =============
Lines covered                   885 of 885 (100.0%)   90%
Branches covered                247 of 248 (99.6%)    90%
Mutants caught, all modules     29 of 30 (96.7%)      26 of 30
Mutants caught, control logic   18 of 20 (90.0%)      14 of 20
Deposit, cycles per particle    4                     4 at most
Gather, cycles per particle     3                     3 at most
Weighting lanes                 4                     4 at least
Gather latency, cycles          21                    25 at most
==============================  ====================  =============

The one branch missed is the ``else`` of ``rtl/pme_top_sequencer.sv`` line
103, as in the grade. Both percentages are also reached by the locked
testbench alone, which is what binds at a release.

2. Runs
-------

Every run used 4 threads, except the control proof of section 5 at 2. The
runs are listed below.

=====  ==============================================================  ==========
Run    Command                                                         Wall time
=====  ==============================================================  ==========
A      ``signoff run signoff/pme_top_fullrate.toml --only              10 min 57 s
       lock,design,bench,coverage,mutants -j 4``
B      ``signoff run signoff/pme_top_fullrate.toml --only mutants      8 min 57 s
       --seed 2 -j 4``
C      ``make GRADE=fullrate grade-quiet-window``                      7.6 s
D      ``make GRADE=fullrate grade-quiet-window-short``                7.4 s
E      ``make ci-fullrate-function SIGNOFF_J=4``                       11 min 24 s
F      ``make ci-fullrate-function SIGNOFF=false``                     fails, as set
G      ``tools/mutant_proof.sh`` on each survivor and on a control     section 5
=====  ==============================================================  ==========

The groups of run A took 0, 5, 63, 75 and 655 s. In run E they took 0, 5,
65, 93 and 662 s. The design file check, the bench copy and the two quiet
window targets add about 20 s.

Sign-off's bench group judges the nine runs of the locked testbench. The
extra bench runs (``idle_deposit``, ``idle_gather``) are compiled and run
in the coverage and mutant groups only, where both end with BENCH PASS
(4138 items checked in 4818 cycles, and 251 items in 10029 cycles).

3. Lanes 2 and 3
----------------

The lanes of a slice are the four instances ``g_lane[0]`` to ``g_lane[3]``
of ``pme_slice_lane`` in ``rtl/1300/pme_slice.sv``. The mutant draw is made
per instance, so lanes 2 and 3 are reached by name. The mutants of both
draws that fall in those lanes are listed below, and every one is caught.

======  =====  ============================================================  =======================
Draw    No.    Change                                                        Caught by
======  =====  ============================================================  =======================
A       26     ``u_slice0.g_lane[3]``: ``&(row_sum ^ row_carry)`` stuck at   ``test=cluster``
               0 in ``partial_propagate_q``
A       29     ``u_slice2.gather_q`` inverted in ``operand_a`` of            ``test=cluster``
               ``u_slice2.g_lane[3]``
A       30     ``u_slice1.g_lane[2]``: bit 28 of ``partial_carry_q`` stuck   ``test=force_scale``
               at 1 in the accumulator's ``total_carry``
A       110    ``u_slice2.g_lane[3].u_gate_operand``: ``enable_or_reset``    ``test=cluster``
               stuck at 0
B       22     ``u_slice3.g_lane[3]``: a multiplicand bit inverted in row 6  ``test=cluster``
B       24     ``u_slice3.g_lane[2]``: a magnitude bit stuck at 0 in row 4   ``test=cluster``
B       30     ``u_slice0.g_lane[3]``: a sign bit inverted in row 0          ``test=cluster``
B       31     ``u_slice0.g_lane[2]``: a constant bit inverted in            ``test=cluster``
               ``multiplicand``
======  =====  ============================================================  =======================

Mutant 30 of draw A sits in lane 2's accumulator (``g_accumulate``). Neither
draw places a mutant in lane 3's accumulator. Sign-off offers another draw
by ``--seed`` and nothing that steers the draw to a module or instance, so
no further draw was made.

Coverage cannot show the lanes apart. Sign-off counts a module's instances
as one, and its coverage data holds every point of ``pme_slice_lane`` under
the merged scope ``u_slice*].u_lane``. The figures of section 1 therefore
state that each line and branch of the lane is reached in some lane of some
slice, not that lanes 2 and 3 reach it. Sign-off has no option for coverage
by instance. What shows that lanes 2 and 3 work is the bench itself: every
gathered force is the sum of all four lanes' results and is checked against
the model in the workload, force_scale and ``idle_gather`` runs, and the
mutants above fail those checks.

4. Survivors
------------

The survivors of draw A are the grade's three, under new numbers. They are
listed below with what became of each.

=====  ==========================================================  =============================
No.    Change                                                      Fate
=====  ==========================================================  =============================
17     The front end's ``busy_q`` stuck at 0                        caught by ``test=drain_timing``
       (``rtl/pme_front.sv`` line 125)
95     ``read_bank_q == 2'(b)`` stuck at 1 for bank 0 of slice 2   open
       (``rtl/1300/pme_slice.sv`` line 365)
98     The clock gate reset of slice 0's lane 0 held at 0          open
       (``rtl/1300/pme_slice_lane.sv`` line 33)
=====  ==========================================================  =============================

In this round no test was written for them, and a proof was attempted
instead (section 5). The run record "Mutant survivors of the full-rate
derivative" follows them up. Its section 3 gives the extra bench's
``drain_timing`` run, which catches mutant 17 through the length of a drain
with no particle taken, and its section 4 gives the reasons why no test at
the ports tells 95 and 98 from the design.

Draw B (seed 2) has three survivors of its own, which were not worked on
in this round: mutant 6, a constant bit inverted in the front end's centre
weight of an outside particle (``rtl/1300/pme_front_particle.sv`` line 278),
mutant 92, the clock gate reset of slice 1's lane 1 inverted, and mutant
97, the lost reset of ``gather_q`` in bank 0 of slice 3. Draw B passes both
bars (29 of 30 and 18 of 20). Section 4 of the same run record gives the
reasons for these three, which stay open.

5. Proofs at the ports
----------------------

``tools/mutant_proof.sh`` writes a mutant into a copy of the derivative's
RTL and proves it in two steps. The copy is synthesized with every register
kept, and the netlist is proved equal to the mutated RTL. The same netlist
is then proved against the unchanged RTL at the top's ports, from a reset
of 8 cycles, with ``scan_en`` held at 0. The SRAMs are black boxes whose
pins count as outputs. A mutant inside one slice is written into a copy of
``pme_slice`` under its own module name, which only that slice instantiates.

One setting weakens the claim. An x of the reference may take any value, because the tag FIFO's read can pass the end of its ten
entries (synthesis warns of it, and the reference writes that read as x).
Without this, the proof of the netlist against its own RTL did not end in
15 minutes. The first proofs left the partitions other than the mutated
one as black boxes, whose free outputs can give sequences that no real
partition gives, so the final runs build the whole top.

The results are summed up below.

=====================  ===============  ======================  ======================  ==========
Mutant                 Scope            Netlist = mutated RTL   Ports against the RTL   Fate
=====================  ===============  ======================  ======================  ==========
17 (front_busy)        slices as boxes  equal, 4 s              differ, 733 s           see below
17 (front_busy)        whole top        equal, 34 s             undecided, 931 s        open
98 (lane_gate_reset)   front as box     equal, 31 s             differ, 699 s           see below
98 (lane_gate_reset)   whole top        equal, 44 s             undecided, 964 s        open
95 (bank_read_select)  whole top        equal, 34 s             undecided, 560 s        open
23 (slice_start)       whole top        equal, 55 s             differ, 791 s           control
=====================  ===============  ======================  ======================  ==========

The control is mutant 23 of draw A, ``start_q`` of slice 0 stuck at 0,
which the cluster run kills. ``make fullrate-mutant-proof-control`` passes
only when the port proof of the control ends with a difference, and it did:
the designs part at the enable of slice 0's bank 0 force array in frame 50
(at 2 threads). Its first run, with the other partitions as boxes, parted
at bank 0's density array in frame 40 after 44 s.

The port proofs of the three survivors were stopped by their time budgets
(1200 s for mutants 17 and 98, 600 s for 95) with no relation found between
the registers of the two designs, so each stays open. A first proof of
mutant 17 with registers free to merge, and with x of the reference held to
its own value, was also undecided after 854 s. The budgets of the table are
those given to the tool, which stops its search somewhat before them.

The differences found with boxes are not counted as kills. With the
slices as boxes, mutant 17 parted at ``reg_rdata[0]`` (STATUS) in frame 44,
where a free slice ``busy`` can close the quiet window at another cycle.
With the front end as a box, mutant 98 parted at ``force_data[11]`` in
frame 99, where the return path can take slice 0's partial force on a
free sequence of the other partitions. Neither trace was complete, and
neither was replayed in the simulator, so whether a real sequence shows
them was not settled.

Mutant 95 is not expected to pass a proof that compares the SRAMs at
their pins. Every read of slice 2 also reads bank 0's density array, so the
array's enable and address differ in DENSITY_OUT. Its run ended undecided
before it reached such a difference. Sign-off sets a mutant aside only when
nothing but a RAM's pins changes, and here bank 0's read register also
loads. A proof with a model of the array in place of the box was not
tried.

6. Quiet window and CI
----------------------

The quiet window targets of ``tools/grade_sim.mk`` run on the derivative
with ``GRADE=fullrate`` as they are, with the bench copy at 833 ps and the
package at four lanes. No change of the plumbing was needed, so the 1.3 GHz
grade and the release builds are untouched. On the derivative's RTL all 11
runs pass with the checker silent. On the copy with a window of 1 cycle the
checker fires in the regport run and in ``idle_deposit``, as on the grade,
with a slice's ``busy`` still high when the phase ends.

``make ci-fullrate-function`` runs the derivative's design file check, its
bench copy, sign-off's function groups with coverage and mutants into
``build/ci/fullrate_function``, and the quiet window pair, and fails at the
end if any step failed. It is not part of ``make ci``. It passed in 11 min
24 s at ``SIGNOFF_J=4`` (run E). With ``SIGNOFF=false`` (run F) the
sign-off step fails, every other step still runs and passes, and the
target exits with an error.

7. Open points
--------------

- Survivors 17, 95 and 98 stay open. Their port proofs are undecided at
  the budgets of section 5, and no test at the ports is expected to kill
  them. A longer budget, a proof of the slice with the top's use of
  ``part_force`` as an assumption, or a model of the density array for 95
  are the next steps.
- Lane 3's accumulator holds no mutant in either draw, and coverage cannot
  be read per lane.
- The three survivors of the seed 2 draw were not studied.
- Run E was made at 4 sign-off jobs, not at the 12 of CI.
