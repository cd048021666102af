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
rate counter ``gap_q`` stuck at 1. The last two have not been studied yet and
stand as open weaknesses of the testbench.

3. Not run
----------

Gate-level simulation (sign-off's gatesim) has not been run on any netlist
yet.
