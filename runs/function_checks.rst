..
   ============================================================================
   function_checks.rst : testbench, coverage and mutant runs
   ============================================================================

Function checks
===============

1. Result
---------

The sign-off command's design, bench, coverage and mutant checks pass at every
level. The partitions are tested where they stand, by the top-level testbench
(``dut.u_slice0`` to ``u_slice3`` and ``dut.u_front``). The figures below come
from runs on the RTL at commit ``b6a8f04`` and its parents with the same RTL.

=============  =========  ===========  ==============  ==================
Level          Lines      Branches     Mutants (all)   Mutants (control)
=============  =========  ===========  ==============  ==================
``pme_top``    100%       99.6%        29 of 30        17 of 20
``pme_slice``  pass       pass         pass            pass
``pme_front``  pass       pass         pass            pass
=============  =========  ===========  ==============  ==================

The bars are 90% of lines and branches, 26 of 30 mutants over all modules and
14 of 20 in control logic. The bench runs print deposit 4.000 cycles per
particle, gather 6.000 at 2 lanes, a gather latency of 21 cycles, one density
beat per cycle and one potential beat per 2 cycles.

2. Survivors
------------

The first mutant run of the top left five survivors. One of them, the front
end's ``busy_q`` stuck at 0, showed a real gap in the testbench: a GATHER
closed while a particle was offered could end before the last result left.
The regport run now closes four GATHER phases that way and catches it.

The other survivors of the top were studied on hand-made copies of the RTL
with the mutation applied. All seven runs pass on each copy, and the random
and all-ones starts of ``make reset-start`` pass on the reset mutants, so no
output shows them.

* The reset input of the density data register's clock gate stuck at 0. The
  register is loaded with every valid word and read only behind its valid
  flag, so its value in reset is never used.
* The reset input of a lane accumulator's clock gate stuck at 1. The first
  cell of every particle restarts the accumulator from zero.
* ``read_bank_q == 2`` stuck at 1 in a slice's density read. Bank 2 makes
  extra reads whose data is refilled before every use and never written back.
* A lost reset of the slice's ``particle_valid_q``. The top resets
  ``bc_valid`` on the same edge, so the register reloads 0 after one cycle of
  the 16-cycle reset.

The partition runs drew other mutants. Their survivors are clock-gate enables
stuck at 1, lost resets of registers that the top's reset stage clears one
cycle later, the slice's ``busy`` stuck at 0, and bit 0 of the front end's
rate counter ``gap_q`` stuck at 1. The last two were studied on hand-made
copies of the RTL. Both change what the ports show, and the regport run now
catches them.

* The slice's ``busy`` stuck at 0. The top still sees the broadcast, so a
  drained DEPOSIT ends 10 cycles after the last acceptance instead of 21 or 22.
  At two lanes the odd banks write their pending words 13 cycles after the
  acceptance, so the phase ends 3 cycles before its last density update. No
  data port shows this, because the first array access of the next phase comes
  5 cycles after its start command, 2 cycles after that last write. The
  regport run now requires the drain to show in every STATUS read taken up to
  13 cycles after the last acceptance.
* ``gap_q[0]`` stuck at 1 at the hold input of the decrement. A counter
  resting at 0 is reloaded with 1, so it toggles between 0 and 1 outside a
  phase and while the gather credits are used up. ``particle_ready`` can only
  rise when the counter is 0, so after every other start cycle, or credit
  return, the first ready comes one cycle late. The spacing of acceptances does
  not change, because the counter is reloaded at each acceptance and differs
  from the unchanged RTL only in cycles in which ready is already 1. The
  regport run now starts DEPOSIT and GATHER four times, 0 to 3 cycles apart,
  and requires the same delay from the acknowledge to the first
  ``particle_ready`` at every start.

The Verilator runs on the copies are listed below. The regport run in the
simulator fails on both copies with the same messages.

=========================  ===========  ===================================================
RTL                        Before       With the new checks
=========================  ===========  ===================================================
unchanged                  7 of 7 pass  7 of 7 pass
``busy`` stuck at 0        7 of 7 pass  regport fails, drain over after 10 cycles
``gap_q[0]`` stuck at 1    7 of 7 pass  regport fails, first ready 2 cycles after the
                                        acknowledge instead of 1
=========================  ===========  ===================================================

A new mutant run of both partitions with the changed testbench reports both
mutants caught by the regport run. The counts are listed below.

=============  =============  ===============  ===============  ==================
Level          Draw           Before           After            Bar
=============  =============  ===============  ===============  ==================
``pme_slice``  control        16 of 20         17 of 20         14 of 20
``pme_front``  all            28 of 30         29 of 30         26 of 30
=============  =============  ===============  ===============  ==================

3. Not run
----------

Gate-level simulation (sign-off's gatesim) has not been run on any netlist
yet. The mutant run of the top has not been repeated with the two new checks,
and the four-lane build runs only the workload, so the checks have not been
run at four lanes.
