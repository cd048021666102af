..
   ============================================================================
   fullrate_survivors.rst : tests and reasons for the derivative's survivors
   ============================================================================

Mutant survivors of the full-rate derivative
============================================

1. Result
---------

Sign-off's mutant group leaves three survivors in the draw of the default
seed and three in the draw of seed 2 on the full-rate derivative
(``GRADE=fullrate``). One of them, the front end's ``busy_q`` stuck at 0,
is now caught by a new run of the extra bench, ``drain_timing``. The other
five change only state that is loaded again before any output reads it, or
values of ``force_data`` while ``force_valid`` is 0, and no test at the
ports was found for them. Their reasons are given in section 4. None of the
five has a decided proof.

The survivors and what became of each are listed below. The changes are
quoted from the notes of sign-off's own runs (section 2).

=====  ======  =========================================================  ==============================
Draw   No.     Change                                                     Fate
=====  ======  =========================================================  ==============================
1      17      ``u_front.busy_q`` stuck at 0                              caught by ``test=drain_timing``
               (``rtl/pme_front.sv`` line 125)
1      95      ``read_bank_q == 2'(b)`` stuck at 1 in the logic of        open, section 4.1
               ``u_slice2.g_bank[0].u_bank.density_read``
               (``rtl/1300/pme_slice.sv`` line 365)
1      98      ``rst_n`` stuck at 1 in ``!rst_n``, in the logic of        open, section 4.2
               ``u_slice0.g_lane[0].u_lane.u_gate_accumulate.reset``
               (``rtl/1300/pme_slice_lane.sv`` line 33)
2      6       bit 9 of a constant inverted in ``outside_q ? 16'd0 :      open, section 4.5
               centre[a][15:0]``, in the logic of
               ``u_front.u_particle.weight``
               (``rtl/1300/pme_front_particle.sv`` line 278)
2      92      ``rst_n`` inverted in ``!rst_n``, in the logic of          open, section 4.3
               ``u_slice1.g_lane[1].u_lane.u_gate_accumulate.reset``
               (``rtl/1300/pme_slice_lane.sv`` line 33)
2      97      ``rst_n`` stuck at 1 as the condition of ``if (!rst_n)``,  open, section 4.4
               in the logic of ``u_slice3.g_bank[0].u_bank.gather_q``
               (``rtl/1300/pme_slice_bank.sv`` line 127)
=====  ======  =========================================================  ==============================

Draw 1 is the draw of the default seed and draw 2 that of seed 2. Mutants
98 and 92 act on the accumulator's clock gate alone, not on the lane's two
other gates, which read the same ``reset`` net.

2. Runs
-------

Every run used 4 threads or 4 simulator jobs. The runs are listed below.

=====  =================================================================  ==========
Run    Command                                                            Wall time
=====  =================================================================  ==========
A      ``signoff run signoff/pme_top_fullrate.toml --only mutants -j 4    9 min 59 s
       --out build/signoff_mut/seed1``
B      ``signoff run signoff/pme_top_fullrate.toml --only mutants         7 min 55 s
       --seed 2 -j 4 --out build/signoff_mut/seed2``
C      ``make GRADE=fullrate fullrate-survivor-tests``                    0.5 s
D      ``make GRADE=fullrate fullrate-survivor-tests                      fails, as set
       SURVIVOR_PAIRS=idle_deposit:front_busy``
E      ``make GRADE=fullrate fullrate-survivor-traces``                   36 s
F      run A again with ``drain_timing`` among the extra bench's runs     9 min 37 s
G      run B again with ``drain_timing`` among the extra bench's runs     7 min 59 s
H      ``make ci-fullrate-function SIGNOFF_J=4``                          10 min 5 s
=====  =================================================================  ==========

Runs A and B were made on the RTL and benches of commit ``0044376``, before
any change of this record. Their mutant groups took 597 s and 473 s, and
those of runs F and G took 575 s and 476 s. Runs F and G wrote to
``build/signoff_mut/seed1_after`` and ``build/signoff_mut/seed2_after``.

3. Survivor 17 and the drain_timing run
---------------------------------------

The quiet counter of the top's control ends a drained DEPOSIT or GATHER
after ``QUIET_CYCLES`` (4) cycles without activity. The front end's
``busy`` is one of the five partition inputs of that activity. While a
particle is in flight, the pin register and the front end's output register
count as activity of their own and leave at most two cycles to the front
end's ``busy`` alone, so no drain with a particle taken shows the mutant.

What the front end's ``busy`` alone covers is its ready pulse. Ready is
raised for single cycles while the mode is DEPOSIT or GATHER, and the mode
is still set in the cycle in which the IDLE write is taken, so a pulse can
fall in the cycle after the write. That cycle counts as front end work,
because a particle offered in it would be taken. With no particle offered
the pulse is the drain's last work. It reaches the control two edges later,
through the front end's ``busy`` register and the control's own, and STATUS
shows IDLE from the edge after the phase ends. A STATUS read taken at edge
``e`` therefore shows the phase with draining set while

``e < max(write edge, last ready edge + 2) + QUIET_CYCLES + 2``

and IDLE from then on. On the RTL the phase is over from the 8th or 9th
edge after the write. With the mutant it is over from the 6th.

``test=drain_timing`` of ``tests/pme_grade_tb.sv`` makes 40 drains with no
particle offered, DEPOSIT and GATHER in turn. Each phase is opened 3 or 4
cycles before the IDLE write, so the last ready pulse falls on the write's
edge in half of them and one edge later in the other half. One STATUS read
is taken 0 to 9 cycles after the write, so the reads bracket the end on both
sides, and the phase must then end within the drain limit with the three
counters at 0.

``make GRADE=fullrate fullrate-survivor-tests`` runs the pair. The run
passes on the derivative's RTL and fails on a copy that
``tests/mutant_copy.py`` writes under the bench folder in ``build/``, as
the lines below show.

.. code-block:: text

   PASS drain_timing on the RTL
   front_busy (default seed, mutant 17) written into .../build/fullrate/bench/survivors/front_busy/mutant/rtl
   MISMATCH cycle 358 (299000): DEPOSIT drained, STATUS read 4 cycles after the IDLE write (write at
     edge 351, ready at 352, read at 357): seen 00000000000000000000000000000000, expected 0000000000000000000000000000000a
   MISMATCH cycle 379 (316000): GATHER drained, STATUS read 4 cycles after the IDLE write (write at
     edge 372, ready at 373, read at 378): seen 00000000000000000000000000000000, expected 0000000000000000000000000000000d
   PASS drain_timing fails on the copy with front_busy

On the RTL the run checks 200 items in 975 cycles. On the copy it gives 10
mismatches, every one a read 4 to 6 cycles after the write that finds the
phase already over. The run also passes in Verilator, as sign-off builds
it, with the same 200 items and 975 cycles.

4. Survivors with no test at the ports
--------------------------------------

Each reason below was found by reading the RTL. The port traces of section
5 support them and prove nothing.

4.1 Mutant 95, the density read of bank 0 in slice 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank 0 of slice 2 takes every density read of its slice as its own. Its
array is then read at the address of another bank's word, and its read
register ``read_q`` loads that word one edge later. A read of the array
writes nothing. The read register is used in two places, and neither sees
the extra load.

- The slice's return register takes ``read_q`` of bank 0 only for a read of
  bank 0, one edge after bank 0 loaded it from that read, as in the RTL. An
  extra load for the next read of the slice comes at the earliest on the
  same edge, so the return register still takes the word of bank 0.
- The accumulate of a deposit frame reads ``read_q`` at F2 and F3, after
  the loads of F1 and F2 from the array reads of F0 and F1. Density reads
  come only in DENSITY_OUT, and a phase starts only after the quiet window
  of the last one, when no frame runs and every pending word is written
  (``pending_valid_q`` is part of the bank's ``busy``). No extra load can
  fall between F1 and F3.

The array output changed by an extra read is read only on the edge after
an access of the bank's own (a frame read or its own density read). The
mutant therefore changes the array's pins and a register that is loaded
again before each use, and sign-off keeps it only because the register
loads.

4.2 Mutant 98, the accumulator gate of lane 0 in slice 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset input of the accumulator's clock gate is held at 0, so the gate
opens only with ``partial_valid_q`` and the lane's ``sum`` register, which
has no reset, keeps its value through a reset instead of being clocked.

``sum`` is read in two places. The slice's ``part_force`` takes the sum of
the four lanes in the cycle of lane 0's ``done``, one edge after the last
accumulate of a particle. The next accumulate takes ``sum`` as its base
unless the cell is the particle's first, where the base is 0. Every gather
particle starts all four banks of every slice (``gather0`` is
``start & gather``, without the bank's row activity), and the first cell of
each reaches every lane with ``cell_first``. A valid result therefore never
reads a value of ``sum`` from before the particle's first cell.

The value does reach ``force_data`` outside a valid result. During reset
the gates of ``part_force``, the return path's registers and the output
FIFO's head register are held open, so the head register holds a function
of the four lane sums from the end of reset until the first result. The
interface document (section 2) gives the data of a stream a meaning only
in a transfer and no value while ``force_valid`` is 0. The head register's
value after reset is built from registers with no reset, so the RTL gives
no known value either and no test can expect one.

4.3 Mutant 92, the accumulator gate of lane 1 in slice 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset input of the accumulator's clock gate is ``rst_n`` instead of
its inverse. Out of reset the gate is held open, so ``sum`` loads in every
cycle and, after a particle's last cell, goes on adding the partial words
that the lane still holds. In reset the gate opens only with
``partial_valid_q``, as for mutant 98.

``part_force`` takes the lane sums in the cycle of ``done``, which follows
the last accumulate edge, so it takes the same value as in the RTL, and
the first extra load comes at the edge that ends that cycle. The next
particle's first cell sets the base to 0 again. The sum between particles
is never read. The value after reset reaches ``force_data`` with
``force_valid`` at 0 only, as in section 4.2.

4.4 Mutant 97, the reset of gather_q in bank 0 of slice 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's gather sequence register ``gather_q[4:1]`` keeps shifting in
reset instead of clearing. Its input ``gather0`` is ``start & gather``,
and both the slice's ``start_q`` and its mode register clear at the first
edge of reset, so ``gather_q`` is empty after at most five edges of reset.
The registers see at least 19 edges of reset, because ``rst_n`` must stay
low for 16 rising edges (specification, section 9), the internal reset is
asserted at the first of them and it is released at the fourth or fifth
edge after ``rst_n`` rises.

While the bit shifts out, the bank reads its force array and loads
``cell_select_q``, ``force_q`` and ``force_hold_q``, none of which has a
reset. The lane ignores the bank's ``lane_gather``, ``lane_first`` and
``lane_last`` during reset, because its own control registers are cleared,
and its operand multiplexer takes ``mxy``, because the slice's mode
register is cleared. After reset ``gather_q[1]`` and ``gather_q[2]`` load
``force_q``, ``force_hold_q`` and ``cell_select_q`` again before the lane
reads them at ``gather_q[2]`` to ``gather_q[4]``.

One start does let the lane read them in reset. When the slice's reset
register powers up at 1, the slice runs for one cycle before its reset,
its mode register can load 1, and reset then begins with the mode still
set while ``gather_q`` of the copy has already moved. Lane 0 then takes a
different ``cell_force`` into its operand, and its ``sum`` carries the
difference to ``force_data`` with ``force_valid`` at 0 until the first
result, as in section 4.2. A reset taken from the pin in mid-traffic clears
the mode register at the first edge at which ``gather_q`` can part, so it
gives no such difference.

A reset of fewer than five internal edges would let a bit reach
``lane_last`` after reset and give slice 3 a ``part_valid`` of its own. A
pulse of ``rst_n`` shorter than one cycle gives three or four, but it lies
outside the interface, and no such run was made.

4.5 Mutant 6, the centre weight of an outside particle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A particle whose base index lies outside the tile on any axis has all nine
of its axis weights forced to 0. The mutant sets bit 9 of the centre weight
of one axis instead, 512 out of 65536. Sign-off names the multiplexer of
``weight`` but not its axis, since the loop over the axes gives one
multiplexer per axis, and a change in all three would have added density at
outside particles, which the faces and random runs check.

Every term that reaches an output multiplies one weight of each axis. The
slice first forms ``wxy`` from its x weight and a y weight, then multiplies
it by the mass and a z weight in deposit, or by a z weight and the force in
gather. With two axes at 0, every product is 0, whatever the third axis
holds. The outside particle then adds 0 to each density cell and returns a
zero force with its tag, as in the RTL. Its indices, its events and the
OUTSIDE counter do not depend on the weights.

5. Port traces
--------------

``make GRADE=fullrate fullrate-survivor-traces`` runs the nine runs of the
locked testbench and the three runs of the extra bench on the RTL and on a
copy with each mutant, in the simulator from an unknown start, and prints
every output of the top whenever one changes, whether or not it is valid.
Mutant 6 has a copy for each axis. Mutant 17 is the control, which must
show a difference. The results are given below.

=============================  ========================  =====================================
Copy                           Mutant                    Result
=============================  ========================  =====================================
``bank_read_select``           95                        no difference in any of the 12 runs
``lane_gate_reset``            98                        no difference in any of the 12 runs
``lane_gate_reset_inverted``   92                        no difference in any of the 12 runs
``bank_gather_reset``          97                        no difference in any of the 12 runs
``outside_centre_x``           6, x axis                 no difference in any of the 12 runs
``outside_centre_y``           6, y axis                 no difference in any of the 12 runs
``outside_centre_z``           6, z axis                 no difference in any of the 12 runs
``front_busy``                 17, control               differs in ``regport`` and
                                                         ``drain_timing``
=============================  ========================  =====================================

Every run passed on every copy, and all 12 passed on the RTL. From an
unknown start ``force_data`` holds x until the first result in the RTL and
in every copy, so these runs cannot show the differences of section 4.2.
A copy with bit 9 set in the centre weight of all three axes at once was
also run by hand, and its ``faces``, ``random`` and ``idle_deposit`` runs
fail on a density beat, as section 4.5 expects.

The same comparison was made once from two random starts (``reset`` and
``idle_gather``, seeds 1 and 2) on the copies of mutants 95, 98, 92 and 97,
and on a copy with the slice and bank opened but no mutant, which gave the
RTL's traces exactly. Mutants 98 and 92 then differ in ``force_data`` and
``force_tag`` in all four runs, and mutant 97 in the ``reset`` run of
seed 1, from the first cycles of reset to the first result, with
``force_valid`` at 0 in every differing cycle. With those two outputs left
out while ``force_valid`` is 0, no output differs. Signals of slice 3
printed in that run of mutant 97 show the start of section 4.4. This
comparison was made by hand from a script in the build folder and is not a
make target.

6. CI
-----

``make ci-fullrate-function`` now ends with
``make GRADE=fullrate fullrate-survivor-tests``, which runs each pair of
``SURVIVOR_PAIRS`` (a run of the extra bench and a mutant of
``tests/mutant_copy.py``). The run must pass on the RTL, and on the copy
it must exit with an error, print a mismatch and end with BENCH FAIL. A
copy that cannot be written, for instance because the line of the mutant
is not found exactly once, fails the target. The step took 0.5 s after the
bench copy was made. With ``SURVIVOR_PAIRS=idle_deposit:front_busy``
(run D) the mutant side passes and the target fails, as it should.

Run H passed every step and exited 0 in 10 min 5 s, of which sign-off's
groups took 5, 56, 80 and 589 s. Its mutant group already ran
``drain_timing`` and caught mutant 17. The port traces of section 5 take
about 36 s and are not part of CI.

The extra bench's run list in ``signoff/pme_top_fullrate.toml`` now holds
``+test=drain_timing`` as well. Runs F and G measure the mutant group
with it: 575 s against 597 s for the default seed and 476 s against 473 s
for seed 2, so the group did not grow by more than the spread between runs.
In run F the default draw catches mutant 17 with
``pme_grade_tb.test=drain_timing``, and the figure over all modules goes
from 29 of 30 to 30 of 30. The control figure stays at 18 of 20 in both
draws, with 95 and 98, and 92 and 97, left.

7. Open points
--------------

- Survivors 95, 98, 92, 97 and 6 stay open with the reasons of section 4.
  No port proof of them was attempted in this round. The proofs of 95 and
  98 in the record "Function of the full-rate derivative", section 5, were
  undecided. That proof of 98 held the reset of all three clock gates of
  the lane at 0, where sign-off's mutant holds the accumulator's alone, as
  ``lane_gate_reset`` of ``tests/mutant_copy.py`` does.
- The extra bench judges its outputs from the first edge, before the bench
  pulses reset. From a random start ``idle_gather`` then fails at cycle 1
  with a density beat outside DENSITY_OUT (seen on the RTL in the random
  starts of section 5). This was not changed.
