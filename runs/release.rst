..
   ============================================================================
   release.rst : make signoff of release 1.0 from a clean checkout
   ============================================================================

Release 1.0 sign-off run
========================

1. Result
---------

``make signoff SIGNOFF_RECORD=--record`` was run on a clean clone of commit
``67588fc`` with an empty build folder, starting at 11:20 UTC on 2026-12-25.
It rebuilt the slice, the front end and the top to GDS, wrote the
partitions' views, made the saturation ECO on the routed slice, ran the
sign-off command on the five configurations one at a time and then every
check of the project's own. It ended with exit status 0 after 66 minutes
10 seconds, of which the five sign-off runs took about 49 minutes. The run
recorded its figures in ``runs/signoff.csv``, which was committed from it.

The table below gives each step and its result.

==============================  ==============================================
Step                            Result
==============================  ==============================================
``pme_slice`` sign-off          SIGNOFF PASS, 27 checks
``pme_front`` sign-off          SIGNOFF PASS, 27 checks
``pme_top`` sign-off            SIGNOFF PASS, 28 checks
``pme_slice_eco`` sign-off      SIGNOFF PASS, 28 checks (frozen included)
``pme_top_eco`` sign-off        SIGNOFF PASS, 28 checks
Flat timing, frozen             pass in func and shift at SS and FF
Clock tree check, frozen        pass at SS and FF
Targets check                   pass (utilization, outline, channels, SLVT,
                                levels' IR)
Flat timing and clock, ECO      pass in func and shift at SS and FF
Floorplan and scan check        pass at every level
Scan shift                      22,094 flops of the top on 22 chains, 4,376
                                of the slice and 1,413 of the front end pass
Four-state run, reset starts    pass
Saturation bench, patched       nine runs pass, ``+test=saturate`` included
Saturation run, frozen RTL      fails with 25 mismatches, as it must
==============================  ==============================================

The lock check is N/A in this run, since a clean clone outside the
project's workspace has no lock folder beside it. ``signoff lock`` passes
in the workspace on the same commit.

2. Reproduction
---------------

Each level was laid out at the thread count its committed database was
made with (slice 4, front end 3, top 8, ECO 3). The slice's and the front
end's final DEFs of this run are byte-identical to those that their run
records describe (``runs/slice_clock.rst``, ``runs/front_grid.rst``), the
synthesized slice equals the earlier netlist, and the ECO removed exactly
the 1,468 cells that ``signoff/pme_slice_eco.toml`` lists. The top's
figures equal those of its fourth build in the workspace.

3. Figures
----------

The sign-off figures of the five configurations are given below, setup at
SS and hold at FF, both with extracted parasitics.

=================  ========  ========  =========  ========  ==========  =========
Configuration      Setup     Hold      IR VDD     IR VSS    Power       Cells
=================  ========  ========  =========  ========  ==========  =========
pme_slice          +34.9 ps  +3.5 ps   0.48%      0.40%     46.95 mW    32,057
pme_front          +33.1 ps  +10.8 ps  0.28%      0.25%     17.08 mW    8,417
pme_top            +30.8 ps  +3.7 ps   1.21%      1.35%     207.67 mW   15,055
pme_slice_eco      +42.0 ps  +4.3 ps   0.48%      0.40%     46.98 mW    32,395
pme_top_eco        +30.8 ps  +3.7 ps   1.21%      1.35%     207.79 mW   15,055
=================  ========  ========  =========  ========  ==========  =========

Flat timing links the netlists and extracted parasitics of all three
levels. The ECO database takes the ECO slice in all four instances.

==========================  ====================  ====================
Figure                      Frozen                ECO
==========================  ====================  ====================
Setup, func SS / FF         +29.1 / +180.2 ps     +29.1 / +180.0 ps
Hold, func SS / FF          +27.0 / +0.9 ps       +27.0 / +1.9 ps
Setup, shift SS / FF        +321.9 / +361.2 ps    +321.9 / +361.2 ps
Insertion, SS / FF          480.7 / 343.0 ps      480.7 / 343.0 ps
Skew across levels, SS/FF   82.0 / 88.2 ps        82.0 / 88.2 ps
Top mean from die mean      +6.5 / +6.8 ps        +5.6 / +6.2 ps
Port registers from mean    12.9 / 9.4 ps         12.9 / 9.4 ps
==========================  ====================  ====================

The ECO added 1,806 cells and removed 1,468, resized and moved none, and
rerouted 4,966 nets, within the goals of 2,524 and 7,896. The accumulate
loop keeps 31.2 ps of setup at SS after the change, against the 83.4 ps
that the frozen slice keeps (``runs/eco_slice.rst``).

Hold and clock buffers per level, counted by ``scripts/buffer_counts.py``
on this run's DEFs (``runs/buffer_counts_after.txt``), are compared below
with the layouts before the clock work (``runs/buffer_counts_before.txt``).

====================  ================  ================  ================
Final layout          Slice             Front end         Top
====================  ================  ================  ================
Hold buffers          2,871 / 2,341     806 / 794         4,047 / 3,918
Clock cells           434 / 252         88 / 89           358 / 261
Cells (no taps)       32,700 / 32,057   8,367 / 8,417     15,344 / 15,055
====================  ================  ================  ================

4. Hand-off views
-----------------

``make handoff`` was run on the build of the release run after it ended.
The first run stopped at the check of the partitions inside the top's GDS,
which compared them with copies from which repeated shapes had been
removed, while the merge now keeps each partition's cells as its own GDS
holds them. With the check corrected (``99d654d``) the second run built
and checked the views of all five configurations in 1 minute 41 seconds,
and ``make handoff-flat`` gave the same flat slack from the hand-off
netlists and parasitics as ``make flat-timing`` and ``make eco-flat`` from
the routed databases.

5. Margins and what stays unchecked
-----------------------------------

Flat hold at FF is the thinnest margin: +0.9 ps from ``reg_addr[3]`` into
``u_control.reg_rdata[18]``, a port path of the top, and the slice's own
hold at sign-off is +3.5 ps at its ``fw_data`` inputs. The top's global
route leaves 1 track of overflow on one M4 gcell edge at the south edge of
``u_slice2`` (x 178 to 180 um), where the top reaches the slice's pins. The
detailed router finished that area with no violation, and the sign-off's
routing and DRC checks pass, but the route did not start from zero
overflow as intended. The DRC of every level ran on the windows that
sign-off draws (266 of the top's 1,326). Paths through the SRAMs rest on
their typical-only models. The front end's row-buffer SRAMs are clocked in
every cycle, and about 5.6 mW of the front end's 17.1 mW is their clock
power in idle cycles (``runs/front_grid.rst``); the RTL has no gate for
them.
