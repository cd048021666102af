..
   ============================================================================
   eco_slice.rst : saturating accumulation as an ECO on the routed slice
   ============================================================================

Saturation ECO on the routed slice
==================================

1. Result
---------

The late change makes each 32-bit density cell of a bank saturate at
2^32 - 1 instead of wrapping. It was made as a functional ECO on the routed
slice of run clock-route-6, with the outline, pins, macros, clock tree and
every unchanged cell where they were. The ECO netlist is proved equal to the
patched RTL. The accumulate loop keeps 31.2 ps of setup slack at SS after
the change, against the 83.4 ps that the frozen slice kept, so the change
took 52 ps of the loop. The sign-off command reads 42.0 ps on the same
path, which is now the slice's worst.

The whole sign-off of the ECO slice passes every check but record, which
fails because ``runs/signoff.csv`` has no row for the new configuration
(SIGNOFF FAIL, 29 passed). The top with the ECO slice in all four instances
passes every check that was run but levels and record, DRC and LVS left
out (section 7).

The table below compares the frozen slice with the ECO slice made from it
by ``make eco`` (run eco-9). Timing is from the flow's extraction
(``build/pme_slice/routed_report.txt`` and ``build/eco/routed_report.txt``),
setup at SS and hold at FF, and the figures marked (S) from the sign-off
command (run clock-signoff-2 for the frozen slice, eco-signoff-1 for the ECO
slice).

==============================  ==============  ==============
Figure                          Frozen slice    ECO slice
==============================  ==============  ==============
Setup WNS at SS                 +29.4 ps        +31.2 ps
Setup WNS at SS (S)             +34.9 ps        +42.0 ps
Accumulate loop slack, SS       +83.4 ps        +31.2 ps
Hold WNS at FF                  +4.2 ps         +5.1 ps
Hold WNS at FF (S)              +3.5 ps         +4.3 ps
Cells (no taps, fill)           32,057          32,395
Cell area                       4,672.7 um2     4,700.5 um2
Cells added / removed (S)       n/a             1,806 / 1,468
Cells resized / moved (S)       n/a             0 / 0
Nets rerouted (S)               n/a             4,966
Router violations               0               0
==============================  ==============  ==============

The earlier frozen slice of run route-9, whose loop kept 86.2 ps, gave
37.3 ps after the same ECO (run eco-4).

2. The change
-------------

The RTL patch ``eco/pme_slice_bank.patch`` widens each of the two 32-bit
adds of the accumulate loop to 33 bits and selects 32'hFFFF_FFFF when the
carry is set. The loop is otherwise unchanged: the SRAM word or the
forwarded pending word (``base_word``) plus the contribution gives
``sum_word``, which both ``lower_sum_q`` and ``pending_q`` register. The
forwarding path reads ``pending_q``, so a cell hit again while its update is
in flight takes the saturated sum, and no other register needs a change. The
patched copy of the sources is made by ``make eco-sources`` under
``build/eco/src``, with every patch in ``eco/`` applied by ``patch -p1``
without fuzz.

The frozen bench was run once on the patched RTL with the frozen cases, in
Verilator from the copy. Four runs pass (faces, regport, reset, random) and
three fail (workload, cluster, backpressure), since their density files hold
cells that wrapped. Each of the 11 mismatches is a cell half read as
0xFFFFFFFF where the frozen file expects a wrapped value, for example::

    MISMATCH cycle 2469 (2059000): density beat 934: seen 0000000000000000ffffffff4f1c6821, expected 00000000000000007f99ed044f1c6821

The cases of the saturating model and the saturation run are covered in
``eco_bench.rst``.

3. Cones brought in
-------------------

The patched RTL was synthesized with the project's synthesis script and
settings, as the frozen slice was (27,809 cells against 27,451). The changed
registers are the 512 accumulate registers, ``lower_sum_q`` and
``pending_q`` of the four banks. Their fan-in cones were taken from the new
netlist back to register outputs, and brought into the routed database under
new names, since the gate and net names of the two netlists clash. The table
below gives their size.

================================  ==========
Cone figure                       Count
================================  ==========
Registers whose data changed      512
Cells in the new cones            1,683
Nets driven inside the cones      1,856
Register outputs read             776
Cells of the old cones (netlist)  1,457
Cells removed from the database   1,468
================================  ==========

The register outputs read are ``forward_q``, ``read_q``, ``pending_q`` and
``contribution_q`` of each bank (194 a bank). The cells removed are the old
cones' gates together with the repair buffers that the flow had put into
them, found by sweeping every gate whose outputs no longer drive anything.

4. ECO stage
------------

``eco/eco.tcl`` runs inside the layout flow on a copy of the routed
database. It reads the sign-off constraints with the tree built and without
the flow's 60 ps setup reserve on the loop, which was held for this change,
and extracts the parasitics again, reading the SPEF at each corner by name.
It then removes the fill, opens an incremental global route, brings in the
cones and sweeps the dead gates. Every start cell is locked for the rest of
the stage. New cells start at the mean place of their neighbours and are
legalized into the sites that the old cones and the fill left. Timing is
repaired on placement estimates with every start cell held, so only new
cells are sized or buffered. The wires of every net whose pins or cells
changed are cut, the global route is closed and the detailed router
connects them. A repair on extracted parasitics follows, antennas are
checked, and fill is laid again. The flow's own finish writes the final
database, DEF, netlist and GDS, and ``make eco`` writes the LEF, Liberty and
SPEF of each corner as for the frozen slice, proves the netlist, checks the
frozen exceptions of ``signoff/pme_slice_eco.toml`` against the cells that
were removed, and merges the top's GDS with the ECO slice. From an empty
``build/eco``, the whole target took 2 minutes and 13 seconds at three
threads.

The ECO cells and nets take the prefix ``eco_``. The list of cells removed
is written by ``make eco-except`` into the configuration's ``except`` list,
and ``make eco-except-check`` fails when the two differ, as it did on the
empty list before the first write.

5. Runs
-------

The table lists the ECO runs in order. Runs eco-1 to eco-4 were made on the
frozen slice of run route-9, and runs eco-5 to eco-9 on that of run
clock-route-6. Slacks are from the flow's extraction, setup at SS and hold
at FF. Added counts every new cell, repair buffers included.

=====  ========  ========  =====  ======  =================================================
Run    Loop      WNS       Hold   Added   Finding and change
=====  ========  ========  =====  ======  =================================================
eco-1  -1.7      -1.7      +8.9   1,742   Repair to 10 ps on placement estimates, start
                                          cells locked only around legalization. The
                                          loop missed after routing, and the repair
                                          moved 2 start cells.
eco-2  +8.7      +8.7      +6.9   2,516   Repair to 40 ps (50.3 ps on estimates). It
                                          moved 40 start cells and added 833 buffers.
eco-3  +11.6     +11.6     +9.0   2,094   Start cells locked for the whole stage, repair
                                          to 25 ps (33.6 ps on estimates). No start cell
                                          moved.
eco-4  +37.3     +19.2     +9.9   2,196   Repair on extracted parasitics after routing
                                          aims at 30 ps.
eco-5  +38.5     +38.5     +10.6  2,223   New frozen slice.
eco-6  +38.4     +38.4     +10.6  2,143   Hold repaired to 4 ps before routing in place of
                                          8 ps. The repair after routing still padded 367
                                          scan paths outside the change.
eco-7  +38.4     +38.4     +10.6  2,143   Hold margin 0 before routing: the same
                                          figures, so the padding came after routing.
eco-8  +31.2     +31.2     +5.1   1,806   Hold margin just under 0 after routing. Kept.
eco-9  +31.2     +31.2     +5.1   1,806   ``make eco`` from an empty folder: the same
                                          figures, removed cells and netlist.
=====  ========  ========  =====  ======  =================================================

The worst path of run eco-1 ran from ``forward_q[1]`` through the new
adder's carry chain, the sum output of its last full adder (136 ps into
6.0 fF) and the saturation gate (85 ps into 6.1 fF). The new cells had been
legalized up to 30 um from their start places, since the rows beside the
loop registers are full, and the placement estimates underrated those
wires. The repair after routing on extracted parasitics, with its own
setup aim, recovered them. Run eco-8 kept 7 ps less on the loop than run
eco-6, and added 337 fewer cells (2 hold buffers against 369).

6. Equivalence
--------------

The ECO netlist (``build/eco/final.v``) was proved equal to the patched RTL
by ``make eco-equiv``, which runs the project's equivalence script as CI
does, with the steps of the patched synthesis as its guide. The proof
passed, with scan held off and the scan outputs left out, in about 1.5
minutes. The table below gives the proofs that were run, the first three
on the netlist of run eco-4.

==================  ==================  ===========================================
Reference           Guide               Verdict
==================  ==================  ===========================================
Patched RTL         frozen synthesis    undecided, 840 points open after 600 s
Patched RTL         patched synthesis   equal
Frozen RTL          frozen synthesis    not equal, on the density SRAMs' write data
Patched RTL         patched synthesis   equal (run eco-9, the kept netlist)
==================  ==================  ===========================================

The third row is the proof failing on a bad input, as it must: the frozen
RTL wraps where the netlist saturates, and the SRAM write data carries the
sums.

The sign-off command's own equiv and rtl checks also pass on the ECO slice
(section 7).

7. Sign-off
-----------

The ECO slice was signed off whole once (run eco-signoff-1, ``signoff run
signoff/pme_slice_eco.toml -j 3``, 25 minutes), without ``--record``. Every
check passed but record, which has no row to compare with:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 107 s
            note: placement: frozen.except allows 1468 changes
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  rtl          7 of 7 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1462 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pme_slice_eco: run once with --record, and commit it
    SIGNOFF FAIL pme_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The bench, coverage, mutants and gatesim checks ran on the patched RTL and
the cases of the patched model, with the saturation run among the bench's
nine runs. The rtl check rests 740 of 14,147 compare points on random
cycles (the lanes' multipliers), as it does for the frozen slice. The frozen
check keeps outline, pins, pin order, placement and clock tree, with the
1,468 removed cells as its only exceptions. The goals on the size of the
change are met, as the table below shows.

================  ========  ========================================
Goal              Figure    Bound
================  ========  ========================================
cells_added       1,806     at most 2,524 (the cones' 1,683 and half)
nets_rerouted     4,966     at most 7,896 (three times the 2,632 nets
                            that the cones drive or read)
================  ========  ========================================

The top with the ECO slice in all four instances was run with ``--only
project,function,logic,layout,timing``, DRC and LVS left out (run
eco-top-signoff-2, 14 minutes, on the top's routed DEF of 10:30 and a GDS
merged from it). Its configuration differs from the top's own only in the
slice's LEF, GDS, Liberty and sign-off report, which are the ECO slice's,
in the merged GDS, and in the patched RTL, bench and cases. It passes 26
checks, slack included (setup +30.8 ps at SS, hold +3.7 ps at FF), and
fails two:

.. code-block:: text

    FAIL  levels       1 of 2 items passed, 0 s
            fail pme_slice: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pme_top_eco: run once with --record, and commit it
    SIGNOFF FAIL pme_top_eco (not signed off): 26 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc, lvs

The GDS that the slice's run judged was written again by a later ``make
eco`` whose DEF came out byte for byte the same. The GDS carries the time of
writing, so 984 bytes differ and the top no longer finds the slice's run
for it. The finish step now keeps the final files when the DEF is
unchanged. The slice's run would fail the levels check in any case until
its record row exists.

8. Not checked
--------------

- The record check of both ECO configurations fails until a run with
  ``--record`` writes their rows, and the top's levels check until the
  slice's run passes on the GDS that the top reads.
- The top's DRC and LVS with the ECO slice were not run, so the merged GDS
  (``build/eco/pme_top_final.gds``) is unchecked. An earlier run of the top
  (eco-top-signoff-1) was dropped, since the top's DEF was written again
  four minutes into it, after the GDS had been merged from the older one.
- Flat timing of the top with the ECO slice, the scan shift of the ECO
  netlist and the simulator's runs on the patched RTL were not run.
- The detailed router never stopped on a pin without an access point in
  these runs, so the ECO script has no handling for that stop.
- Antennas were checked after each detailed route and none was found, but
  the kit has no antenna rules, so the check cannot fail here.
- The timing of every path that touches an SRAM rests on the macros'
  typical-only views, as for the frozen slice.
