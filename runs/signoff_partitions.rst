..
   ============================================================================
   signoff_partitions.rst : sign-off of the routed slice and front end
   ============================================================================

Sign-off of the partitions
==========================

1. Verdict
----------

Both routed partitions pass the whole sign-off (SIGNOFF PASS), each run on
its own ``build/NAME/final.def``, ``final.gds`` and synthesis netlist, with
``--record``. The slice took 14.3 minutes at ``-j 5`` and the front end
about 10 minutes at ``-j 3``, side by side. The table gives the sign-off's
own figures of these runs.

===============================  =============  =============
Figure                           ``pme_slice``  ``pme_front``
===============================  =============  =============
Setup slack, func SS             +21.9 ps       +29.6 ps
Setup slack, func TT / FF        +120.8 / +168  +93.2 / +121.5
Hold slack, func FF              +8.2 ps        +8.1 ps
Hold slack, func SS              +22.8 ps       +24.5 ps
Mean register clock, SS          369.7 ps       183.5 ps
Clock skew                       28.2 ps        17.8 ps
Port registers from the mean     13.3 ps        10.3 ps
Clock pin slew, typical          34.9 ps        33.4 ps
Router violations                0              0
Static IR drop                   0.49%          0.20%
Power                            46.8 mW        17.1 mW
Placed cells                     32,700         8,367
Cell area                        4,722.0 um2    1,217.3 um2
===============================  =============  =============

The slice's mean clock arrival of 369.7 ps is over the 320 ps share of the
insertion budget that a partition may take. Sign-off does not judge it, and
the top must allow for it in its own 600 ps.

2. Earlier runs
---------------

The first whole runs were made on the constraints that gave every port,
``rst_n`` included, 500 ps of input delay. The slice passed 26 checks and
failed slack:

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 184 s
          fail setup/func/SS: -0.027175 ns (at least 0), rst_n to
          g_bank[3].u_bank.u_gate_pending.u_icg/ENA; 13 of 9645 endpoints miss,
          by 0.1122 ns in all

The cause and the layout attempts are given in ``routing.rst`` (section 6).
The constraints then gave ``rst_n`` 300 ps, and the slice was routed again
from its new synthesis.

The front end's first run passed every layout and timing check, but its
testbench did not build, since the bench builds the whole top and the
configuration named no model for the slices' force SRAM:

.. code-block:: text

    error run: the bench does not build: %Error-MODMISSING:
    rtl/pme_sram_256x128.sv:13:3: Cannot find file containing module:
    'fakeram_256x128'

With a ``[[macro]]`` entry for ``fakeram_256x128`` in
``signoff/pme_front.toml``, bench, gatesim, coverage, power, ir and mutants
passed in a run of their own (``--only``, 6 of 6). The structure check
failed on the constant top bit of the i+1 weights (``pt_w*[47]``) and on the
unread bits [7:0] of each coordinate, which the configuration now allows
with their reasons.

3. Not checked
--------------

Timing that touches an SRAM rests on the macros' typical-only abstract
views and is an estimate. Flat timing with the top was not run.
