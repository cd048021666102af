..
   ============================================================================
   clean_signoff.rst : make signoff from a clean checkout
   ============================================================================

Sign-off from a clean checkout
==============================

1. Result
---------

``make signoff`` was run on a clean clone of commit ``dcc5f0c`` with an empty
build folder. It rebuilt every level to GDS and ran the sign-off command and
the project's own checks in 34 minutes 45 seconds. The verdicts and figures
equal those of the committed runs, and the sign-off's record check found the
partitions' figures within 2% of ``runs/signoff.csv``.

=========================  ===============================================
Step                       Result
=========================  ===============================================
``pme_slice`` sign-off     SIGNOFF PASS, 27 checks
``pme_front`` sign-off     SIGNOFF PASS, 27 checks
``pme_top`` sign-off       open on ir alone (3.75% / 4.16%)
Flat timing, func SS / FF  setup -13.1 / +162.2 ps, hold +3.5 / -7.4 ps
Flat timing, shift         setup +301.6 / +356.6 ps, hold +3.5 / -7.4 ps
Insertion, SS / FF         682.6 / 450.9 ps (limit 600)
Skew, SS / FF              163.5 / 92.1 ps (limit 100)
Scan shift                 22 chains of 22,094 flops, every chain passes
Four-state, reset starts   pass
=========================  ===============================================

2. Fault found
--------------

The route targets do not write the placed DEFs, so the placement
utilization items and ``make check-floorplan`` failed on missing files in
that run. ``make signoff`` now runs the place targets first, which reuse the
same flow stages and write the DEFs. That part was rerun on the same clone
(16 seconds, every floorplan item passes); the whole target was not run
again.
