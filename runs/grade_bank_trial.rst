..
   ============================================================================
   grade_bank_trial.rst : one bank of the 1.3 GHz grade at 769 ps
   ============================================================================

One bank of the 1.3 GHz grade at 769 ps
=======================================

1. Result
---------

The grade's bank (``rtl/1300/pme_slice_bank.sv``) closes its accumulate loop
at 769 ps with wide margin in a trial block of one bank. The loop keeps
+146.1 ps of setup slack at SS after placement and +113.4 ps after the clock
tree and global route. Release 1.3's saturating loop misses by 45.5 ps when
its routed ECO slice is timed at 769 ps, and keeps +41.5 ps after placement
in the same trial. The former was restructured without an added stage, so
the gather latency stays at 21 cycles. Every register group of the bank
meets at every stage with 3.0% of its placed cells in SLVT, where release
1.3's bank needs 19.4%.

The table below gives the worst setup slack at SS of each register group in
the trial at 769 ps, for release 1.3's bank with the saturation patch, for
the grade's loop change alone (commit ``8ad2a4a``) and for the grade bank
(commit ``1b89fab``). Synthesis figures use ideal wires, placement figures
estimated wires, and global-route figures the built tree and the global
routes. The loop is every path into ``lower_sum_q`` and ``pending_q``, the
partial stage the first former stage and the former stage the second.

==============================  ============  ============  ============
Figure                          Release 1.3   Loop only     Grade bank
==============================  ============  ============  ============
Loop, synthesis                 +141.4 ps     +119.1 ps     +93.7 ps
Loop, placement                 +41.5 ps      +135.1 ps     +146.1 ps
Loop, global route              +22.9 ps      +119.5 ps     +113.4 ps
Partial stage, placement        +32.4 ps      +31.8 ps      +56.9 ps
Partial stage, global route     +18.1 ps      +11.4 ps      +18.1 ps
Former stage, placement         +71.0 ps      +64.9 ps      +56.6 ps
Former stage, global route      +55.0 ps      +31.4 ps      +40.4 ps
Worst slack, global route       +18.1 ps      +11.4 ps      +13.3 ps
SLVT share, placement           19.4%         20.4%         3.0%
Cells, placement                4,425         4,388         4,391
Cell area, placement            660.8 um2     658.3 um2     671.5 um2
==============================  ============  ============  ============

Slacks that stay positive in this trial say little on their own, because
synthesis and repair stop once a path meets. The bank was therefore also
built at tighter clocks, with the same constraints otherwise. The table
below gives the worst setup slack at placement and after the global route,
and the SLVT share at placement.

=======  ==========================  ==========================
Period   Grade bank                  Release 1.3 bank
=======  ==========================  ==========================
769 ps   +36.2 / +13.3 ps, 3.0%      +32.4 / +18.1 ps, 19.4%
700 ps   +52.6 / +10.8 ps, 5.3%      +23.4 / +6.7 ps, 36.8%
660 ps   +29.6 / +11.0 ps, 5.4%      +8.3 / +10.5 ps, 32.9%
620 ps   +32.6 / +8.0 ps, 9.2%       not run
=======  ==========================  ==========================

Release 1.3's bank closes at 700 and 660 ps only above the level's SLVT
limit of 28%. The grade bank closes at 620 ps with 9.2%.

2. Cause
--------

In release 1.3 the loop's cycle holds the select between the registered
array word and the forwarded pending sum (``forward_q`` driving 32 selects
per cell), the 33-bit add and, with the late change, the select of all ones
by the carry. Timed at 769 ps in the routed ECO slice, ``forward_q`` to
``pending_q`` misses by 40.7 ps and the saturating loop by 45.5 ps.

The former misses in both of its stages. The first holds the weight select
and two 32 x 8 products, each with its carry-propagate add
(``weight_select_q`` and ``held_wxy`` to ``partial_low_q``, -33.4 ps). The
second holds a 40-bit add (``partial_high_q`` to ``former_q``, -48.5 ps).

3. Change
---------

The forwarding compare is registered in the read cycle, F0 for the lower
word (against ``start_lower_q``, the address that F0 reads) and F1 for the
upper word. It selects the pending sum in place of the array output as
``read_q`` captures in the next cycle. ``pending_q`` is loaded only at F3,
after both reads of the next frame are captured, so the value taken is the
one release 1.3 takes at F2 or F3. The loop is then ``read_q`` plus
``contribution_q``, with each cell's carry out ORed into all of its bits.
The adds are written as Kogge-Stone adders (``rtl/1300/pme_slice_prefix_adder.sv``).
Synthesis rebuilt them into its own form once the loop met, so the gain
comes from the moved select. The frame schedule, the pending register and
the array port are those of release 1.3. ``forward_q`` is cleared outside
its two cycles, so a density read captures the array word.

The former forms ``(operand x wxy) >> 16`` as before. Three times the
operand is added and registered as the operand is loaded (34 flops). Each
2-bit digit of ``wxy`` picks 0, 1, 2 or 3 times the operand for one of eight
rows, and three levels of 3:2 counters leave three words in the partial
registers (117 flops in place of 72). The former stage takes the last
counter level and a 48-bit add. The bank grows from 709 to 788 registers.

4. Checks
---------

The grade's bank pipeline model (``model/bank_pipeline_1300.m``, run by
``make model GRADE=1300``) takes the select at capture, F1 for the lower
word and F2 for the upper word, and asserts there and at the add that the
word holds exactly the older deposits. It keeps every property and cover
point of release 1.3's model and passes with 2,709 states in under a
second. Its copy without forwarding (``make model-1300-no-forwarding``)
fails at the first stale capture, as required::

    Assertion failed: build/1300/model/no_forwarding/bank_pipeline_1300.m:149.5-96: zlo capture overtakes an older update

Release 1.3's ``make model`` and ``make model-no-forwarding`` give their
results as before. The grade's model leaves out what release 1.3's leaves
out, and so has no values, halves or saturation.

The grade testbench was run at 0.769 ns with the grade bank and every other
module of release 1.3. The results are listed below.

==============  ======  ==============================================
Run             Result  Note
==============  ======  ==============================================
workload        PASS    4.000 cycles per deposit, gather latency 21
saturate        PASS
faces           PASS
cluster         PASS
backpressure    PASS
regport         PASS
reset           PASS
random          PASS
force_scale     PASS
counters        FAIL    release 1.3's control still wraps its counters
==============  ======  ==============================================

With the forwarding compare held off in a copy of the bank, cluster,
saturate and workload fail, for example::

    MISMATCH cycle 1750 (1347000): density beat 6: seen 0000000000000000000000004e2e9042, expected 0000000000000000000000006ccf1394

The cluster and saturate runs were repeated in the simulator of the
four-state runs, with the same items checked (4,127 and 12,329) and no
mismatch. Its target reports both as failed, because the simulator prints
a warning after ``BENCH PASS``, and it does the same on release 1.3's RTL.

The radix-4 former, with its partial registers trimmed as in the RTL, was
also compared with the exact product by a one-off script kept outside the
repository, on 200,000 random operand pairs and every pair of 7 edge values
of each operand. It found no difference.

5. Trial block
--------------

The bank stands alone in one quarter of the slice's core at the slice's
height, with its two SRAMs placed as in the slice and its ports on the
north edge (``flow/1300/pme_slice_bank/``). Inputs from the slice's
registers and the lane product arrive 100 ps after the registers' mean clock
arrival, the reset 300 ps, and outputs leave 200 ps for the slice
(``constraints/1300/pme_slice_bank.sdc``). Flops are swapped for their scan
twins but not stitched, since the bank has no scan ports, and no spare cells
are placed. The tree is built with the project's default settings, not the
slice's, and no setup reserve is held on the loop. ``make bank-trial-grt``
rebuilds every figure of the grade bank in about 45 s at three threads. The
other builds ran the same target with ``TRIAL_SOURCES`` naming the other
bank, ``TRIAL_SDC`` a copy of the constraints with another period, and
``TRIAL_DIR`` and ``TRIAL_WORK`` folders of their own.

The placement is legal, with its macros and supply pins clean, and
``make bank-trial-equiv`` proves the placed netlist equal to the grade RTL
with ``scan_en`` held low. The open SI pins of the unstitched scan flops are
tied low in the copy that is proved. The same proof fails on a copy in which
one XOR2 is made an XNOR2.

The global route's worst path is the load of ``operand_triple_q``, from
the ``gather`` input through the operand select and the 33-bit add, at
+13.3 ps with the 100 ps input budget.

6. Open points
--------------

* The trial is optimistic. Release 1.3's loop keeps +41.5 ps there after
  placement but misses by 45.5 ps in the routed slice, a difference of about
  87 ps from the slice's tree, routes, extraction and neighbours. The same
  difference would leave the grade loop some 60 ps, which only the slice's
  own layout can show.
* Routing, extraction and hold were not judged in the trial. Its tree is
  built with the default settings, not the slice's.
* The counters run waits for the grade's control.
* The simulator target's judge reads the last line of a run's log, which
  is a warning of the simulator's in every run tried, so its runs are read
  by hand here.
* ``read_word`` can now carry the forwarded pending sum during a deposit
  frame. The slice reads it only for density reads, so the slice's ports
  behave as before, but a comparison of the bank alone against release 1.3
  will see the difference.
* The slice flow's 60 ps reserve on the loop was held for the saturating
  add, which the grade now carries. Whether the grade's slice keeps it is
  left to the slice's flow.
