..
   ============================================================================
   eco_bench.rst : testbench runs of the saturation ECO and the force scale
   ============================================================================

Testbench runs of the saturation ECO and the force scale
========================================================

1. Result
---------

The patched RTL of the late change (saturating accumulation, specification,
section 16) passes the new saturation run and the eight runs of the frozen
design, each against cases made by the patched reference model. The saturation
run fails on the frozen RTL, on the density beats of the saturated cells, as
it must. The new force-scale run passes on the frozen RTL and in the sign-off
bench check of the top, and fails on a model and on an RTL copy with the
gather shift off by one.

All runs were made in Verilator on the working tree at commit ``63960dc``,
with this record's files not yet committed. The patched copy was made by
``make eco-sources`` from the three patches in ``eco/`` (slice bank,
reference model and testbench), with its output folder set below
``build/eco_verify``. The frozen RTL runs with the committed cases
(``make bench``) and the patched RTL with the cases of the patched model
(``make eco-bench``). The saturation run on the frozen RTL is that of
``make eco-bench-frozen``, with the patched testbench and cases. The verdicts
are listed below.

================  ======================  =============
Run               Frozen RTL              Patched RTL
================  ======================  =============
``saturate``      fails, 25 mismatches    pass
``workload``      pass                    pass
``faces``         pass                    pass
``cluster``       pass                    pass
``backpressure``  pass                    pass
``regport``       pass                    pass
``reset``         pass                    pass
``random``        pass                    pass
``force_scale``   pass                    pass
================  ======================  =============

The sign-off command's bench check, with ``--only``, passes at all three
levels with the force-scale run listed. It reports ``PASS  bench  11 of 11
items passed`` for the top, the slice and the front end, whose design checks
pass as well.

2. Saturation run
-----------------

The run ``+test=saturate`` makes three DEPOSIT and DENSITY_OUT rounds. The
first drives single columns past 2^32 with masses at most 4,095 below 2^32 - 1,
back to back, so that the cell is taken from the pending register in the
upper word (z base 10) and in the lower word (z bases 2 and 3 in turn), or
read from the array (z base 13). It also ends four cells exactly at
2^32 - 2, 2^32 - 1 and 2^32, the sums of section 16.3 of the specification.
The second adds 160 clustered particles of the same masses, held and then
stepped. The third follows a CLEAR with 40 ordinary particles. In all, 25
cells are driven past 2^32 and 33 cells are read back as 0xFFFFFFFF. The run
has 231 particles and 14,063 cycles.

The cases of the ECO bench are made by the patched ``gen_cases.py`` in the
patched copy's ``tests/cases``, over the frozen files copied there, and are not
committed, since they follow from the patches. The runs start inside the copy.
A run from the project root reads them with ``+cases=FOLDER``, which the
patched testbench takes and which was tried once on the saturation run. The
patched model changes three of the frozen case files, whose clustered
particles wrap cells today.

=============================  ===================================
Case file                      Against the frozen file
=============================  ===================================
``workload_density.hex``       differs (5 cell updates past 2^32)
``cluster_density.hex``        differs (6 cell updates past 2^32)
``backpressure_density.hex``   differs (1 cell update past 2^32)
every other frozen file        equal
=============================  ===================================

With the committed files, the patched RTL fails these three runs, for
example::

    MISMATCH cycle 2469 (2059000): density beat 934: seen 0000000000000000ffffffff4f1c6821, expected 00000000000000007f99ed044f1c6821

The frozen RTL fails the saturation run with 25 mismatches. Its first lines
are given below. Beat 853 is the forwarded upper word of column (3, 5), beat
1681 the forwarded lower word of column (6, 9), beat 2534 the array path of
column (9, 14), and beats 1219 and 3770 the sums that end exactly at 2^32,
which wrap to 0::

    MISMATCH cycle 1312 (1094000): density beat 853: seen 00000000000000006bfffdc087fff28f, expected 00000000000000006bfffdc0ffffffff
    MISMATCH cycle 1678 (1399000): density beat 1219: seen 0000000000000000000000002aaaaaa9, expected 0000000000000000ffffffff2aaaaaa9
    MISMATCH cycle 2140 (1784000): density beat 1681: seen 0000000000000000f7fff035f7fff272, expected 0000000000000000ffffffffffffffff
    MISMATCH cycle 2993 (2496000): density beat 2534: seen 00000000000000001bfff21559fffdab, expected 0000000000000000ffffffff59fffdab
    MISMATCH cycle 4229 (3527000): density beat 3770: seen 00000000000000002aaaaaa900000000, expected 00000000000000002aaaaaa9ffffffff
    checked items 12329, mismatches 25, cycles 14063
    BENCH FAIL

The run also requires at least one cell read back as 0xFFFFFFFF, so that a
case whose masses never reach the limit cannot pass on a wrapping bank. With
the faces case renamed as the saturation case, on the patched RTL, this check
fails alone::

    density cells read at 2^32 - 1: 0
    MISMATCH cycle 14032 (11703000): no density cell was read back at 2^32 - 1
    BENCH FAIL

``make eco-bench-frozen`` was also given the patched RTL in place of the
frozen one, and then fails with ``FAIL the saturation run passes on the
frozen RTL``.

The saturating model's self test passes. With its deposit changed back to
wrapping it fails with ``density saturates: 131071 != 4294967295``.

3. Force-scale run
------------------

The run ``+test=force_scale`` loads a potential of -500 (x + y + z) with a
shift of 0, which gives a force of 1000 in every component at every interior
cell, and gathers 16 interior particles. Among them are the four that come
closest to the truncation bound out of 2,000 drawn by the generator. Every
component equals the reference model and lies from 255,872 to 256,000, the
bound of the specification, section 2.6. The results run from 255,895 to
256,000. Its cases are made by ``model/gen_cases.py force_scale`` and
committed with it. The other case files that the generator writes are
unchanged.

The run was seen to fail on two bad inputs. Cases made by a model whose
gather shift is 7 expect twice the result, and every particle mismatches::

    MISMATCH cycle 8780 (7322000): force of particle 0 {tag, z, y, x}: seen 0000bcc10003e8000003e8000003e800, expected 0000bcc10007d0000007d0000007d000
    BENCH FAIL

An RTL copy whose lane keeps bits [29:1] of the term, a shift of 9, fails
both the model compare and the bound::

    MISMATCH cycle 8780 (7322000): force of particle 0 {tag, z, y, x}: seen 0000bcc10001f4000001f4000001f400, expected 0000bcc10003e8000003e8000003e800
    MISMATCH cycle 8780 (7322000): force of particle 0, component 0: 128000, outside 255872 to 256000
    BENCH FAIL

The sign-off bench check of the top reports 1.12 s of simulation for the
eight runs together.

4. Not run
----------

The runs on the patched RTL were made only in Verilator. The simulator's
runs, the random and all-ones starts and the four-lane build were not made on
it. No netlist of the patched slice was simulated, and the loop slack after
the ECO was not measured here. Coverage and mutants were not run again with
the force-scale run added.
