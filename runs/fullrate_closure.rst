..
   ============================================================================
   fullrate_closure.rst : full-rate derivative's closure on frozen outlines
   ============================================================================

Full-rate derivative, closure on the frozen outlines
====================================================

1. Result
---------

The derivative's RTL is frozen as it stands (specification, section 20.14)
and its outlines are those of the measured placed area. Four passes of
``make signoff GRADE=fullrate SIGNOFF_RECORD=--record`` were started on them
from an empty build folder. The fourth, at ``cd7ea47``, is the closure
pass: ``pme_slice_fullrate``, ``pme_front_fullrate`` and
``pme_top_fullrate`` gave SIGNOFF PASS, flat timing passed in both modes,
and the insertion is 561.9 ps at SS, within the 580 ps that closure holds.
Three checks of the project's own miss and stand in the pending list: the
slew at the clock network's inner pins (126.8 ps at SS, 74 pins over
60 ps), the top's scan wire (13.502 mm against 9.170 mm) and one track of
the slice's global-route overflow.

2. Runs
-------

Every layout ran at its sign-off thread count (slice 4, front end 3, top
4) and sign-off at 12 jobs. The trials of sections 4 to 7 were run in
clones beside the main build from the same commits, at 3 to 8 threads. The
runs that decided something are listed below.

=====================  ===========  ===================================================================
Run                    Commit       What
=====================  ===========  ===================================================================
Freeze placement       ``3b42ed3``  every level placed on the frozen outlines, pin maps written
Baseline               ``3b42ed3``  the first full pass's flow on the frozen outlines, to flat timing
Trials                 clones       clock slew, top tree and overflow trials (sections 4 to 6)
Closure pass 1         ``4735cb4``  ``make signoff GRADE=fullrate SIGNOFF_RECORD=--record``,
                                    47 min 52 s, exit 2
Closure pass 2         ``e197db8``  the same, stopped after 11 min 14 s by the top's detailed route
Closure pass 3         ``b7099ae``  the same, stopped by hand at the top's tree (see below)
Closure pass 4         ``cd7ea47``  the same, 53 min 20 s, exit 2; the closure pass
=====================  ===========  ===================================================================

Closure pass 1 signed off the slice and the front end, and failed the top
on its own static drop (2.55% against 1.5% at VDD, at the clock buffers of
the west column) and on one slew of 342 ps against 320 ps on a repair
buffer's 136 um wire. Its flat timing missed setup at SS by 8.1 ps, and
the top's registers were clocked 25.1 ps before the die's mean. Both came
from the same step: the branch pad that should have brought the top's
registers level with the slices' was a BUFx2 that overshot, and it was
taken out before it could be sized, so the top stayed 24.3 ps early at the
tree step. Closure pass 2 sized a pad before it was taken out, and the top
no longer made its clock drivers larger (section 4). Its top then ended its
detailed route with 1,025 violations on M6 at the centre crossing, where
49 clock nets held to M6 and M7 joined the buses that the grade routes
there, so pass 3 held only the clock nets over 150 um (6 nets). A trial of
pass 3's top on pass 2's partitions, which are pass 3's, clocked the top's
registers 10.8 ps after the die's mean against the limit of 10 ps, so pass
3 was stopped, and pass 4 aims the top's branch 4 ps before the slices'
registers at the tree step.

3. Freeze and outlines
----------------------

The outlines come from the figure lines of the first full pass's placed
reports, kept in ``runs/measured/``, by ``scripts/outlines.py``. The first
placement on them is given below.

=============  ======================  ======  ===========  ============  ========
Level          Die                     Cells   Cell area    Utilization   WNS, SS
=============  ======================  ======  ===========  ============  ========
``pme_slice``  236.952 x 122.040 um    40,528  6,241.7 um2  52.1%         +23.3 ps
``pme_front``  26.256 x 256.080 um     7,951   1,207.0 um2  54.2%         +58.2 ps
``pme_top``    536.160 x 268.080 um    21,449                             +64.1 ps
=============  ======================  ======  ===========  ============  ========

The spare tables were planned again on the frozen floorplans (slice
34.2 um, front end 47.1 um, top 47.2 um to the farthest row point, limit
47.5 um). The partition pin maps were written from the frozen floorplans
and the first placement. The top's map was moved from the grade's onto the
frozen die, where the pin placer moved nine south pins of the register port
off their mapped tracks, as in the grade's freeze, so the map was written
again from the placed top and a second placement moved none. The front
end's pins below its row buffer stack were moved later (section 6).

4. Clock
--------

The causes of the first full pass's late registers are given in the run
record "Late clock registers of the full-rate derivative". The top's
``u_return`` registers were late because two long nets of the top's tree
left M6 for M4 and M5 in routing, beside the repair buffers that the
first full pass's slew repair added to the central channel. The slice's
tail came from its trunk rule, priced at double width by the estimates and
drawn at the default width by the router.

The fixes and trials are given below. Insertion, skew and slew are flat
figures at SS.

======================================  =============  ==========  ==============================================
Change                                  Insertion      Worst slew  Result
======================================  =============  ==========  ==============================================
None, first full pass's flow on the     553.6 ps       140.9 ps    60 pins of the top over 60 ps, 11 a slice
frozen outlines
Top: clock nets of the tree that        569.0 ps       119.0 ps    kept; flat timing passes, the top's mean
span over 40 um held to M6 and M7,                                 2.0 ps from the die's
pads held to 45 ps at their loads,
drivers made larger
Slice: drivers of nets over 50 ps       345.7 ps from  59.8 ps     kept; the slice reads 60.1 ps at one clock
made larger after the tree              its pin                    gate input, against 62.6 and 64.8 ps
Slice: trunk rule at the default        329.1 ps from  not read    not taken: the routed report's setup fell from
width, double spacing                   its pin                    24.0 to 2.3 ps on the ``fw_data`` inputs
Top: leaf clusters of 50 um, tree       583.8 ps       83.3 ps     not taken: the top's registers 12.7 ps after
cells 80 um apart                                                  the die's, over the limit of 10
Top: far loads of nets still over       620.2 ps       127.8 ps    not taken: the front end's registers spread
given a buffer, after balancing                                    67.6 ps, the top's mean 30.7 ps late
Top: the same before balancing, and     tree step      tree step   not taken: the top 55 and 69 ps after the
with 50 um clusters                     only           only        slices at the tree step
Top: long clock wires buffered after    tree step      tree step   not taken: the top's latest register 758.8 ps
the tree (60 um)                        only           only        on the estimates
======================================  =============  ==========  ==============================================

The slice's trunk rule was left as it is. Priced as it is routed, the
slice's latest register came 12.7 ps sooner, but its input ports lost
their setup, and the insertion met 580 ps without it.

A pad that overshot was taken out before it was sized, which left the
top's registers 24.3 ps before the slices' in closure pass 1. Under the
derivative's slew limit the pad is now sized first. Once routed, the top's
registers came 0 to 8 ps later against the slices' than the tree step had
set them in five passes and trials, so the top's own branch aims 4 ps
before them. Closure pass 4's tree step left the top 4.1 ps before the
slices with no pad, and flat timing read the top's mean 7.5 ps before the
die's at SS and 1.4 ps at FF.

The specification's slew limit covers every pin of the clock network
(section 12). Closure pass 4 reads 126.8 ps at SS and 117.0 ps at FF, with
74 and 33 pins over 60 ps, and its registers' pins 56.9 and 54.5 ps. The
slices read 59.8 ps at their tree buffers and 60.1 ps at one SRAM clock gate
input. The remaining pins are the
inputs of the first buffers of the top's gated sub-trees, ``u_return``'s
sum and partial gates and the force write gate among them, whose registers
lie beside every slice, so that one clock gate's tree crosses the die on
nets of 100 to 150 um. The front end's row buffer gates read up to 95 ps
since its pins moved below the stack. Making the top's drivers larger put
105 larger cells at the west column and 2.55% of static drop there, and
the trials above that shorten the nets made the top late. Releases 1.3 and
2.0 show the same pins over the limit (run record "Slew at every pin of the
derivative's clock tree", section 8). A clock gate for each slice's share
of these registers would shorten the nets; it is a change of RTL, which the
freeze allows only with this record as its reason, and it was not made.

5. Overflow
-----------

The front end's global route had 25 tracks of overflow on the frozen
outline, at the foot of its row buffer stack, because 47 routes from the
south pin groups came up the only column beside the stack. With those
pins below the stack it ends with none (run record "Full-rate front end,
global-route overflow"). Larger clock drivers in the front end
then left two tracks after the repairs, so the front end keeps the grade's
post-tree step.

The slice left one or two tracks at a gcell beside the rows above bank 2's
force SRAM in every run on the frozen outline, whose rows the grade holds
to 60% in global placement. The trials are given below.

=========================================  ======================  =======================================
Slice setting                              Overflow, final/repair  Other
=========================================  ======================  =======================================
Rows above the force SRAMs at 60%, 3 um    1 / 0 (2 / 0 without    kept
either side                                larger clock drivers)
55%                                        0 / 0                   tree 44 ps later, hold -3.8 ps at FF
58%                                        2 / 2
60%, 5 um either side                      1 / 0
60%, 10 um either side                     1 / 0
=========================================  ======================  =======================================

The top's one track in closure pass 1 lay at its south pin edge beside
the register port pins. In closure pass 4 the top and the front end end
with none.

6. Cells, hold buffers and margins
----------------------------------

The cells target is corrected in section 20.12 of the specification from
closure pass 1's counts, each level's synthesized growth counted at its
ratio of final to synthesized cells: 194,368 cells without spares and
9,383 hold buffers. Closure pass 4 counts 190,761 cells without spares and
6,877 hold buffers, so both targets are met.

The top's repair after routing now pads hold to 10 ps, since sign-off read
the register port's hold 4.6 ps below the repair's 6 ps in the first full
pass. Closure pass 4's top holds by +5.7 ps at FF, and sets up by
+18.0 ps at SS. The constraints give every port a minimum delay of 0 ps
from the mean clock arrival of the top's registers. The requirements give
maximum delays alone, and the controller's and the solver's registers sit
on the same clock root with an unknown skew to the top's mean, so no
clock-to-output or wire delay outside is credited. The slice's repair pads
hold to 4 ps, which sign-off reads within 1 ps, on a scan link (+4.7 ps in
closure pass 4).

7. Closure pass
---------------

The closure pass's verdicts, with setup at SS and hold at FF in ps, are
given below.

======================  =======  ===============  ===============  ================
Configuration           Verdict  func setup/hold  func TT          shift setup/hold
======================  =======  ===============  ===============  ================
``pme_slice_fullrate``  PASS     +32.0 / +4.7     +121.4 / +11.1   +9199.0 / +4.7
``pme_front_fullrate``  PASS     +48.2 / +10.5    +150.8 / +18.9   +9215.2 / +10.5
``pme_top_fullrate``    PASS     +18.0 / +5.7     +118.6 / +17.1   +5518.1 / +5.7
======================  =======  ===============  ===============  ================

The project's own checks of the sequence gave the figures below.

=====================================  ==========================================  ======
Figure                                 Closure pass                                Result
=====================================  ==========================================  ======
Flat timing, func SS setup / FF hold   +6.9 / +7.5 ps                              pass
Flat timing, shift                     +287.2 / +7.5 ps                            pass
Insertion, SS / FF                     561.9 / 408.7 ps, limit 600, closure 580    pass
Skew, SS / FF                          63.4 / 54.7 ps, limit 100                   pass
Clock slew at registers, SS / FF       56.9 / 54.5 ps, limit 60                    pass
Clock slew at every pin, SS / FF       126.8 / 117.0 ps, 74 / 33 pins over         miss
Port registers from the mean, SS       -19.8 ps, window 30                         pass
Top mean from the die's, SS / FF       -7.5 / -1.4 ps, limit 10                    pass
SRAM clock pins ahead of the mean      -4.5 to 34.4 ps (SS), -15.0 to 26.2 (FF)    pass
Register spread, slice / front end     46.6 / 36.3 ps (SS), limit 50               pass
IR of the levels added, VDD / VSS      1.34 / 1.23%, limit 2.5%                    pass
Top's own IR, VDD / VSS                1.09 / 1.00%, limit 1.5%                    pass
Power (workload)                       slice 23.15, front end 11.80, block         pass
                                       108.86 mW, limit 175
Utilization at placement               slice 52.11%, front end 54.27%              pass
Utilization, final                     slice 52.94%, front end 55.34%              -
Cells without spares                   190,761, target 194,368                     pass
Hold buffers                           6,877, target 9,383                         pass
Scan wire, slice / front / top         12.201 / 3.108 / 13.502 mm                  top miss
Global-route overflow                  slice 1 track, front end 0, top 0           miss
SLVT share                             4.9 / 5.9 / 15.6%, limit 28%                pass
=====================================  ==========================================  ======

The hold buffers by class (``scripts/hold_classes.py``) are given below.

=============  ==========  ==========  ==========  ===============  ======  =====
Level          SRAM input  Scan input  Data input  Partition input  Other   Total
=============  ==========  ==========  ==========  ===============  ======  =====
``pme_slice``  379         35          752         0                90      1,256
``pme_front``  54          30          299         0                108     491
``pme_top``    0           68          992         138              164     1,362
=============  ==========  ==========  ==========  ===============  ======  =====

Every spare cluster was in place, complete and unused at every level, with
the farthest row point 34.1, 47.2 and 47.4 um from a cluster (limit 50 um).
The floorplan check, the SRAM clock gates, scan shift through every chain
(22 at the top), the four-state run, the reset starts and the bench and
counters runs passed. The pictures in ``doc/images/fullrate/`` were drawn by
this pass.

8. Releases 1.3 and 2.0
-----------------------

``make release-netlists RELEASED_BUILD=<release 2.0 build>`` was run on a
clean clone of ``e197db8``, whose shared files are those of the closure
pass. All six netlists of releases 1.3 and 2.0, synthesized again, are
byte-equal to the released ones, and the equivalence tool proved each
equal register by register (exit 0 six times). Between ``e197db8`` and
``cd7ea47`` the only shared file that changed is
``flow/pme_top/cts_repair.tcl``, whose new steps run only where a level sets
``CLOCK_PAD_SLEW`` or ``CLOCK_TOP_AIM``, which releases 1.3 and 2.0 do not.
Their layouts were not rebuilt.

9. Not checked
--------------

The closure pass was run once, at its thread counts. The hand-off views
were built on its build afterwards (``make handoff GRADE=fullrate`` and
``make handoff-flat GRADE=fullrate``, both exit 0, integration notes section
13.10), not in a release run. The slice's trunk rule at the default width
was not carried to sign-off. Releases 1.3 and 2.0 were not built again.
DRC ran on the windows that sign-off draws.
