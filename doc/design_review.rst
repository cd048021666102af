=============================
Sussexite-PME design review
=============================

1. Method
=========

The plan was read against the requirements in independent readings, each one
hunting a single class of fault (ordinary operation, limits and mode changes,
budgets). A fault was reported only when it could be shown with a failing case.
A second reading of the plan, after the first fixes, found DR-15 and DR-16.
The late change was given a reading of its own, listed in section 3, and the
plan of the speed grade one listed in section 6. The specification of the
full-rate derivative was read in the same way, and section 7 lists the
result.

2. Findings
===========

The findings, their fixes and the tests or runs that cover them are listed
below. Every fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1
     - At 2 lanes one lane always has two active banks. Forming one weight per
       cycle, a deposit particle needed 6 cycles where 4 are required.
     - serious
     - A per-bank former makes the mass, x and y product once per bank, and the
       lane applies the three z weights in one cycle.
     - "+test=workload" at 2 lanes, the kept count (deposit and gather
       rates), and ``make bench-lanes4`` at 4 lanes
   * - DR-2
     - A gated register saw no clock edge in a synchronous reset. From an
       all-ones start the gradient counters stayed at 15, so the first
       potential beat was taken as the last.
     - serious
     - The level's reset holds every clock gate open.
     - ``make reset-start`` (random and all-ones starts), ``make fourstate``,
       "+test=reset"
   * - DR-3
     - A register-port flop near the clock root, 55 ps early, met the 100 ps
       skew budget but failed the sign-off window of 5% of the period around
       its level's mean.
     - serious
     - Every port-path register arrives within 30 ps of its level's mean at
       every corner.
     - the clocks check of sign-off at each level, and ``make clock-tree-check``
       (``scripts/clock_tree_check.py``) across both levels
   * - DR-4
     - Four lanes of three 32 x 16 multipliers and a former came to about
       26,000 cells alone, putting a slice near 34,000 cells against 23,000.
     - serious
     - The slice is first synthesized at 4 lanes, and the lane count whose size
       comes nearer 23,000 cells is kept. The outlines follow the measured area.
     - the first-synthesis cell counts recorded in runs/, with the lane count
   * - DR-5
     - The far sinks of a slice lie about 300 um from its clock pin and need
       about 255 ps at the slow corner, more than the 220 ps first given to a
       partition.
     - serious
     - Insertion is split as 230 ps in the top's trunk, 320 ps in a partition
       and 50 ps held back.
     - ``make clock-tree-check`` on the routed levels from flat timing, and
       the clocks check of sign-off
   * - DR-6
     - Outlines estimated one by one gave a top of 480 x 240 um that needed
       17 um channels, and only 6 um above and below the front end for the
       density mux and the register port.
     - serious
     - The outlines are sized together by one relation, and the density mux and
       register port sit at the ends of the west channel.
     - the floorplan check in CI (2:1 outline, channels of at most 12 um,
       utilization)
   * - DR-7
     - With 3 lanes on a fixed map, particles with i_y mod 4 of 2 or 3 took 6
       cycles, and the mean of 4.5 cycles times 3 lanes exceeded 12.
     - minor
     - The lane count is 2 or 4.
     - ``make bench-lanes4``, "+test=workload"
   * - DR-8
     - With reads in slots 0 and 1 and writes in slots 2 and 3, each write
       reached the array before the next particle read, so the forwarding path
       could never be used or tested.
     - minor
     - The read is registered, the upper word is written in the next frame's
       free cycle, and the pending sum is forwarded.
     - ``make model`` (Murphi model of the bank pipeline), "+test=cluster",
       "+test=random +seed=3"
   * - DR-9
     - Reading the z neighbours directly took three reads of one row per beat,
       giving one potential beat per 3 cycles.
     - minor
     - A window of three words, so only the leading word is read.
     - "+test=workload" (potential rate)
   * - DR-10
     - Total cycles over the particle count include the pipeline fill and gave
       4.02 and 3.02 cycles per particle. A credit loop of about 22 cycles with
       fewer than 8 FIFO entries also slowed gather.
     - minor
     - Rates are measured between the first and the last acceptance with every
       ready high, and the output FIFO holds 10 results.
     - sign-off's bench figures, "+test=workload", "+test=backpressure"
   * - DR-11
     - The top left reset one or two edges before the partitions, so a command
       in the first cycle after reset reached logic still in reset.
     - minor
     - The top's own logic takes its reset through the same register stage as
       the partitions.
     - "+test=reset", "+test=regport"
   * - DR-12
     - The stencil wrapped at the faces while the gradient clamped, so a
       particle at x = 15.9 took 40.5% of its x weight from plane 0.
     - minor
     - The tile is not periodic. Stencil cells outside it get weight zero, and
       the particle is counted.
     - "+test=faces"
   * - DR-13
     - The locked cell limit is twice each level's estimate, so the size check
       trips only at three times the plan.
     - minor
     - None. The limit is a ceiling that allows for synthesis settings, and the
       project holds its own counts to the estimates.
     - the first-synthesis cell counts recorded in runs/
   * - DR-14
     - At 0.11 um2 per cell the outlines were too small for scan flops of
       0.36 um2, and the front end came to 53.2%.
     - minor
     - The first outlines use 0.16 um2 per cell and are recomputed from the
       first synthesis.
     - the floorplan check in CI, the first-synthesis cell counts in runs/
   * - DR-15
     - A particle one cell beyond an upper face (x = 16.25, y = 8.5, z = 8.5)
       had two results. Clipping cell by cell kept weight 0.28125 on x = 15,
       yet a particle outside the tile must contribute nothing.
     - serious
     - All weights are zero when any base index lies outside the tile. Clipping
       cell by cell applies only when the base cell is inside, in deposit and
       in gather.
     - "+test=faces"
   * - DR-16
     - The plan gave no scale for the gathered force. A term kept at the full
       scale of the 21-bit force times the 16-bit weight has 16 fraction bits,
       and a force near 2^20 would then overflow the 32-bit sum.
     - minor
     - Each term is the force times the cell weight shifted right by 8, so the
       sum carries 8 fraction bits in the units of the force component,
       truncated, and its magnitude is at most 2^28. A uniform force of 1000
       returns 256,000 less the truncation of the weight products and terms,
       within the bound of the specification, section 2.6.
     - "+test=force_scale" (uniform force of 1000 on interior particles, each
       component equal to the reference model and within the bound)

3. Late change
==============

Saturating accumulation (specification, section 16) was read once more as an
ECO plan, for the timing of the accumulate loop, the forwarding path,
DENSITY_OUT and the counters. The reading covered section 16 of the
specification, the patch of the slice bank, the layout script of the ECO on
the routed slice, the reference model and the case generator. Its findings
are listed below with the tests or runs that cover them. CLEAR, POTENTIAL_IN,
GATHER and the force arrays are not touched by the patch, and the reading
found nothing there.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-17
     - The select comes after the carry out of each 32-bit add, the slowest
       output of the adder, and drives all 32 bits of the cell, at the end of
       the one-cycle loop. The routed slice keeps 86.2 ps on the loop at SS
       ("Clock tree and routing of the partitions", section 1), and the
       change must fit in it with the reserve taken off.
     - minor
     - None in the logic. The saturated value is all ones, so the select
       reduces to an OR of each sum bit with the carry, one gate level. The
       ECO synthesizes the fan-in cones of the lower-word sum and pending
       registers again and reports the loop slack at the sign-off
       constraints.
     - the loop slack reported by the ECO on the routed slice, and the slack
       check of sign-off on the patched slice
   * - DR-18
     - Saturation applied only to the array write data would leave the wrapped
       sum in the pending register. A particle back to back on the same column
       takes that word by forwarding and would add to the wrapped value.
     - serious
     - The sum is saturated before both the lower-word sum register and the
       pending register, so a forwarded word is already saturated. The
       forwarding compare is unchanged.
     - "+test=saturate" (back-to-back hits with the cell in the forwarded
       upper word and in the forwarded lower word), ``make eco-bench``
   * - DR-19
     - A saturated cell and a cell whose sum lands exactly on 2^32 - 1 both
       read 0xFFFFFFFF in DENSITY_OUT, so the solver cannot tell them apart.
     - minor
     - None. Both values are the limit, and the specification tells the
       solver to read 0xFFFFFFFF as at least 2^32 - 1.
     - "+test=saturate" (sums of 2^32 - 2, 2^32 - 1 and 2^32 on one cell
       each)
   * - DR-20
     - No register shows that a cell saturated. A DEPOSIT that saturates ends
       like any other, with the same STATUS and counters.
     - minor
     - None. A flag would need a new port on the routed slice and a STATUS
       bit in the top, which the ECO does not change. Saturated cells are
       found in the density stream.
     - "+test=saturate" (PARTICLES, CLIPPED and OUTSIDE after every DEPOSIT)
   * - DR-21
     - The committed cases of the workload, cluster and backpressure runs hold
       density cells that wrap, so these runs fail on the patched RTL against
       their committed files.
     - serious
     - The ECO bench makes every case again with the saturating reference
       model before it runs. The committed cases stay those of the frozen
       design, and must be made again if the patched RTL replaces it.
     - ``make eco-bench`` (every run on the patched RTL)

4. SRAM clock gates
===================

The SRAM clock gates of section 10.1 of the specification were given one
reading of their own, by a reader with no part in the change. It covered
the specification, the wrappers, the bank and gradient RTL, the simulation
models and the flow's clock tree steps, and worked the accumulate loop's
forwarding, the first access after idle and after reset, the row buffers,
scan shift and reset cycle by cycle. The reading ran the bench in two-state
and four-state simulation, the four-state and reset-start runs, a stricter
SRAM model whose read word turns unknown one cycle after its read (with a
model that drops it half a cycle early as the failing control), and a probe
that held ``scan_en`` high for 20 cycles inside a deposit. It ran no layout,
timing, power or equivalence step. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-22
     - The flow's clock tree steps took each SRAM clock pin off its net and
       joined it to a buffer on an ungated branch, so every SRAM gate was
       left without a load and all 35 SRAMs were clocked in every cycle
       again.
     - serious
     - The steps now take each SRAM gate's clock input off the tree and join
       it to the register tree after it, with the gate placed beside its
       macro's clock pin and its output left on the pin.
     - ``make sram-clock-check`` after every layout, in ``make signoff``
       (fails on the 1.0 databases with all 11 SRAMs of a slice and the
       front end), and sign-off's power check
   * - DR-23
     - In GATHER every bank reads its force array twice for each particle,
       the bank without a row included, so the table of section 10.1 gave
       too few clocked cycles (1,600 of 6,400 gather edges of the workload
       fall at banks without a row).
     - minor
     - The table is corrected. The reads are not skipped, because a skipped
       bank would hold an older or unknown word, which four-state
       simulation would carry into the lane through its zero weight.
     - the reading's counts on "+test=workload"
   * - DR-24
     - The gradient RTL gave "an idle macro does not hold its output" as the
       reason for taking each word in the cycle after its read, section 12
       still put the SRAM clock pins on the register tree, and section 7
       gave buffer (x + y) mod 3 one or two accesses where zw = 15 has none.
     - minor
     - The comment and both sections are corrected. The rule itself holds.
     - the reading's counts on "+test=workload" (15,616 reads and 4,096
       writes of the row buffers in each POTENTIAL_IN)
   * - DR-25
     - The access enable now ends at the gate's latch, which is clocked
       ahead of the macro pin, and the gate delays the macro's clock, which
       moves the hold margin at the SRAM inputs. Neither was timed.
     - open
     - Timed in layout and at sign-off on the rebuilt levels. The ECO's
       netlist is made again from the rebuilt slice and proved against the
       patched RTL.
     - sign-off's slack check of pme_slice, pme_front and pme_top, and the
       ECO's equivalence proof
   * - DR-26
     - Forwarding with a density gate closed between a read and its
       write-back, for frames back to back and spaced, and clustered
       particles on one column.
     - none
     - None. The gate closes only in cycles without an access, and each read
       word is taken in the cycle after its read, before any later edge.
     - "+test=cluster" and "+test=workload", also with the reading's
       stricter SRAM model
   * - DR-27
     - The first access after an idle stretch and after reset.
     - none
     - None. The gate's latch follows the enable while ``clk`` is low and
       needs no edge to open.
     - ``make reset-start``, ``make fourstate``
   * - DR-28
     - The row buffers in the gradient pass and its trailing plane.
     - none
     - None. Every read word is used only in the cycle after its read.
     - "+test=workload", "+test=random" and "+test=force_scale"
   * - DR-29
     - Scan shift and capture with the gates' test enable.
     - none
     - None. In shift every SRAM is clocked with ``ce_in`` low, so no array
       is read or written (the probe counted 700 SRAM edges and no access).
     - ``make scan-shift`` on the rebuilt netlists
   * - DR-30
     - Reset and four-state behaviour of the gate's latch and the SRAM
       model, with the arrays not reset.
     - none
     - None. Each SRAM sees unknown clock edges before the first low phase
       of ``clk``, which its model ignores, and every output is known after
       reset.
     - ``make fourstate``, the bench in four-state simulation

5. Saturating event counters
============================

The metal-only change of section 18 of the specification was given one
reading of its own, by a reader with no part in it. It covered the
specification, the interface document's register sections and the RTL
patch, and worked the clear at the start of a phase, each counter saturating
alone, reads, reset, scan shift, the clock gate's enable and the gate-level
plan cycle by cycle. The reading simulated the patched control unit against
the frozen one, evaluated the counters' next state gate by gate on the
routed top of release 1.1 with the planned spare gates connected by hand,
and timed that top with the sign-off libraries, parasitics and constraints.
It ran no layout, equivalence or sign-off step. Its findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-31
     - The plan took its gates from spare cells that the routed top of
       release 1.1 does not have. Every one of its logic cells drives a
       load, and filler, decap and tap cells cannot be made into logic in
       metal.
     - serious
     - Spare clusters are placed in the base of every level of release 1.2
       (section 17), with six port clusters among the register port's
       cells.
     - ``make spare-check`` on every final layout, and sign-off's frozen
       check of ``pme_top_metal`` (base layers)
   * - DR-32
     - The first rule moved only the event net's loads whose fan-out reached
       that counter alone. In the routed top one inverter after each event
       register feeds both the counter clock gate's enable and the low bits
       of the increment, so the rule left those bits on the raw event.
       CLIPPED at 0xFFFFFFFF and one more clipped particle then gave
       0xFFFFFFF4, and OUTSIDE gave 0xFFFFFFFC.
     - serious
     - The rule is stated by function (section 18.2). Every pin of the
       increment cone that takes the event, directly or through buffers and
       inverters, moves to the new enable or its complement, and the shared
       inverter stays on the clock gate's enable.
     - sign-off's equivalence of ``pme_top_metal`` against the
       resynthesized patched RTL, and "+test=counters" on the metal ECO's
       netlist (``make metal-bench-gate``)
   * - DR-33
     - The plan called the counters' slack several times the added delay.
       At SS the worst counter end of release 1.1 had 125.6 ps (CLIPPED bit
       31), and four LVT levels of OR4, OR4, AO22 and inverter, with no wire,
       left 36.5 ps. A trial of the change on a routed top missed setup by
       43 ps.
     - serious
     - The port clusters' extra gates are SLVT NOR4, NAND4 and OAI21, which
       form the detector in three levels, and the clusters stand beside the
       counter flops. The change passes only if sign-off's setup and hold
       checks of the changed top pass at SS and FF (section 18.2).
     - sign-off's slack check of ``pme_top_metal`` in func and shift, and
       ``make metal-flat``
   * - DR-34
     - Presets a few counts below 2^32 - 1 keep the upper bits at 1, so an
       OR-tree input wired to the wrong bit passed the run. From 0xFFFEFFFE
       such a netlist gave 0xFFFEFFFF three times where 0xFFFF0000 and
       0xFFFF0001 were expected.
     - minor
     - The counters case presets each counter with a single 0 at every one
       of the 32 bit positions, each followed by events that must carry
       through it, and drives at least two events past every limit. An RTL
       copy and a netlist with bit 15 wired in place of bit 16 now fail.
     - "+test=counters" (``make metal-bench``, ``metal-bench-gate``)
   * - DR-35
     - The clear acts one edge after the start edge, because the start is
       registered. A counter at 0xFFFFFFFF still reads so in the cycle after
       the start, which the port cannot sample since it is acknowledging
       the command, but a testbench preset in that cycle is lost.
     - minor
     - Section 18.1 says the counter reads 0 from the first read the port
       can take after the start. The testbench presets after the clear edge.
     - "+test=counters", which reads every preset back before its first
       event
   * - DR-36
     - The patch widened a one-bit reduction inside a 32-bit cast, which
       the simulator's lint reports three times. The value was right.
     - note
     - The one-bit term is formed with a logical AND before the cast.
     - the testbench build of the patched copy
   * - DR-37
     - Section 18.3 relied on a model rule, a counters run and a
       ``pme_top_metal`` configuration that did not exist yet.
     - note
     - Added as patches under ``eco/counters`` and as the sign-off
       configuration ``pme_top_metal``.
     - "+test=counters" fails on the frozen RTL (``make
       metal-bench-frozen``) and on the release netlist (``make
       metal-bench-release``)

The reading found no fault in the clear against an event in the same cycle
(the clear wins, also with the counters at 0xFFFFFFFE and 0xFFFFFFFF), in
each counter saturating alone while the others count, in reads (a read at
the saturating edge returns 0xFFFFFFFE and the next 0xFFFFFFFF), in reset
(one reset edge clears a saturated counter, since reset opens the gate), in
the clock gate's enable (unchanged and shared, and a saturated counter loads
its own value), or in scan (chains, order and flops unchanged, and the
added OR or NOR inputs on scan links only slow them).

6. Speed grade
==============

The plan of the speed grade at 1.3 GHz (specification, section 19) was read
against the grade's period and limits and against release 1.3's routed
databases timed again at 769 ps. The reading covered the accumulate loop,
the gather path and its stages, the counts that follow loop lengths, the
port budgets, the freeze rule and the inputs that the grade shares with
release 1.3. Rows SG-1 to SG-5 come from that reading, and their fixes are
part of the specification. The grade was then read again by one reviewer
who was given only the requirements and the specification. Rows SG-6 to
SG-9 come from that second reading. The fixes given for them are those that
section 19 of the specification now carries. Row SG-10 comes from the
grade's extra bench and its checker of the quiet window (section 6.1).
Rows SG-11 to SG-17 are findings of the grade's layout closure and of its
release run, each read from the failing paths, the layout or the reports
of a run (run records "1.3 GHz grade, closure on the frozen outlines" and
"Release 2.0").

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - SG-1
     - The first loop plan formed two candidate sums, saturated each and
       then selected. Every path from the array register or the pending
       register still held a select, a 32-bit add and the saturation, the
       depth of 1.3's saturating loop, which fails by 45.5 ps at 769 ps.
       The plan would also add about 1,450 cells per slice.
     - serious
     - The select moves into the capture cycle after the read, where the
       array's output at about 240 ps leaves about 450 ps. The loop is the
       add alone, with saturation as an OR of the carry out into every bit.
       One bank is placed at 769 ps before the slice RTL is written, and the
       bank pipeline model is run again.
     - the one-bank trial at 769 ps, the bank pipeline model with forwarding
       at capture, and the loop's slack at placement and at sign-off
   * - SG-2
     - The particle inputs pass from the top's west pins straight into the
       front end's input flops, with no RTL on the path to cut. The top
       signed off there at about +35 ps after hold padding, so with 450 ps
       kept outside the chip the path fails by about 29 ps at 769 ps, and
       by 35.4 ps at its worst input in the routed top timed again. A
       share of 460 ps for the top at every port, as first planned, would
       leave the top 10 ps for its wires there.
     - serious
     - Budgets are set per interface and not as one percentage. Where a
       path cannot fit, as here, the top registers the particle inputs at
       its pins with a two-entry skid buffer, at the cost of one gather
       cycle. The reset keeps its longer partition share.
     - the port and timing checks of sign-off of the front end and the top
       at 769 ps, and the workload run's gather rate and latency
   * - SG-3
     - The density FIFO holds 8 credits for an 8-cycle loop. One stage on
       the sequencer or the density return makes the loop 9 cycles, and
       DENSITY_OUT falls to 8/9 of a beat per cycle. The quiet window of 4
       cycles is exactly the rise of ``busy`` plus one register.
     - serious
     - Every count that follows a loop length (force and density credits,
       tag FIFO, quiet window) is derived again from the final stage count,
       with its margin. The density and potential rates are goals of the
       grade's locked limits.
     - the workload run's density and potential rates against the goals,
       and a deposit that ends with a pending word unwritten in its last
       frame
   * - SG-4
     - Freezing the RTL at placed timing within 5% of the period (-38 ps)
       leaves the grade about -30 ps at a partition and -50 ps flat. In
       1.x the partitions gained only 6 to 10 ps from placement to
       sign-off, and the top lost about 12 ps to flat timing.
     - serious
     - Before the freeze, every path that the first full pass fails by more
       than 10 ps at sign-off or in flat timing is cut in the RTL or has a
       layout fix shown at placement.
     - the sign-off and flat timing of the first full pass, with the run
       record of each RTL cut
   * - SG-5
     - Resized outlines break inputs that the grade shares with 1.3. The
       top's pin script stops when the die differs from the pin map, the
       spare tables hold absolute centres with 0.4 um of plan reach left,
       and the die areas and the period stand in configuration common to
       both. A rebuild of 1.3 must still give the same databases.
     - serious
     - Every input that follows the outline has a copy of its own for the
       grade, chosen by the grade's make variable, and the spare tables are
       planned again on the grade's floorplans. The integration notes give
       the changed die, pins and north edge.
     - ``make signoff`` rebuilding release 1.3's databases unchanged beside
       the grade, and the spare plan check on the grade's floorplans
   * - SG-6
     - The two-entry skid buffer at the west pins takes particles ahead of
       the front end. In GATHER at 2 lanes, with ``force_ready`` held at 1
       and a particle offered in every cycle, the port takes particles at
       edges 0, 1 and 2 and then one every 6 cycles. The front end takes
       them at edges 1, 7 and 13, so the second particle waits 6 cycles at
       the pins and every later one 11, where the latency table allows 1.
       From the third particle on the latency is 34 cycles, or 35 with the
       held-back stage, against the limit of 25. The same buffer takes three
       particles in three cycles in DEPOSIT, and two more after the last
       force credit is used, which the interface document rules out
       (sections 3.1 and 7).
     - serious
     - The pin stage is one register without a second entry. The front end
       keeps the acceptance decision (phase, interval, credits) and raises
       ``particle_ready`` for one cycle at a time, since it learns of a
       transfer one cycle later, and it takes the particle of the pin
       register unconditionally in the next cycle. No particle waits at the
       pins, and the rates hold because every interval is at least 3
       cycles. The reading proposed moving the acceptance decision and the
       credit counter into the top instead, which duplicates the front
       end's phase and interval logic.
     - the workload run (latency 24 cycles, rates unchanged) and the
       assertions of the pin register and the particle unit, which every
       bench run evaluates (a particle taken at the port is held in the next
       cycle and taken by the front end, ``particle_ready`` is never high in
       two cycles in a row); each assertion was seen to fail on a broken
       copy. The locked testbench does not time each particle's latency.
   * - SG-7
     - An IDLE write can strand particles in the skid buffer. In DEPOSIT,
       with both entries full, IDLE is taken at edge E and acknowledged in
       cycle E + 1. The front end's ``ctl_mode`` decode, which section 19.3
       keeps, stops its acceptance from cycle E + 2. The two particles were
       taken at the port, so by section 19.4 they must be processed and
       counted, and the drain counts them as activity. The phase never
       ends, and STATUS stays draining until a reset. Even if the front end
       takes them, GATHER hangs when the receiver holds ``force_ready`` at
       0 with every credit in use and the host waits for IDLE before it
       takes results, as the interface allows. The buffered particles then
       wait for credits that return only when results are taken. In 1.3
       the same sequence ends with 10 results in the output FIFO.
     - serious
     - The fix of SG-6 leaves at most the one particle of the pin register,
       whose credit was checked when the ready was raised, and the front end
       takes it whatever the phase, so the drain ends.
     - the regport run, which offers a particle while IDLE is written, the
       assertions of SG-6, and the extra bench's runs ``idle_deposit`` and
       ``idle_gather`` (section 6.1), which close DEPOSIT and GATHER with the
       pin register full, the second with ``force_ready`` held at 0 and
       every credit in use
   * - SG-8
     - The slice's reset split of 300 / 469 ps leaves the slice failing by
       13.2 ps on ``rst_n`` into its clock gate enables, while the whole
       path has +57.7 ps. The slice is signed off against its own SDC, so
       it must recover a miss that only the split creates.
     - minor
     - The slice's reset split is 270 / 499 ps, which gives the slice
       +16.8 ps and leaves the top's side positive, because the whole path
       keeps its +57.7 ps.
     - the slice's sign-off timing of ``rst_n`` at 769 ps and flat timing
       of the same paths
   * - SG-9
     - Section 19.8 scales the SRAM power with the period, but the inputs
       that section 19.9 copies for the grade are the die and core areas,
       the pin map, the spare tables, the trunk coordinates and the SDC
       period. With that list, the grade's IR analysis takes 1.5 and 2.5 mW
       per macro, 7.7% under 1.63 and 2.71 mW, or a change of the shared
       figures alters release 1.3's IR analysis.
     - minor
     - The SRAM power is one of the inputs copied for the grade. It stands
       in the grade's own limits (1.63 and 2.71 mW), which sign-off's IR
       analysis reads, so release 1.3 keeps 1.5 and 2.5 mW.
     - the grade's static IR run, with the power of each SRAM checked
       against 1.63 and 2.71 mW, and release 1.3's IR run unchanged
   * - SG-10
     - The quiet window of 4 cycles is derived as a rise of ``busy`` 3 cycles
       after the last activity plus one register, with no margin. With
       windows of 3 and 2 cycles the checker of section 6.1 finds no
       transfer in flight at the end of any phase, in every run of both
       benches. Only a window of 1 cycle ends a phase while work remains,
       in the front end in the regport run and in a slice in
       ``idle_deposit``. A drain never leaves two cycles in a row with
       nothing in flight, because every top stage up to ``bc_valid`` counts
       and a slice's ``busy`` rises two cycles after ``bc_valid``.
     - minor
     - None. The window stays at 4 cycles in the frozen RTL, and the two
       spare cycles are margin. With this window the front end's ``busy``
       changes no drain, since the window also spans the two front end
       stages that nothing else counts (mutant 17 in section 6.1).
     - ``make grade-quiet-window`` (the checker silent in every run) and
       ``make grade-quiet-window-short`` (the checker fires with a window
       of 1 cycle)
   * - SG-11
     - The placer pulled the broadcast banks of slices 1 and 3 to the x
       select in the west of the central channel (``xhi_q`` of slice 1 at
       x = 147 um, its pin at x = 484 um), so the field reached the slice
       pins up to 579 ps after the top's mean clock at SS, and the slice
       share of the broadcast could not be met.
     - serious
     - Each bank's registers and their gates are moved onto the channel
       side of their slice's pins after global placement. The broadcast
       budget is split again from the measured crossing, 250 ps for the top
       and 519 ps for the slice (specification, section 19.3).
     - the slice's sign-off timing of the ``bc_*`` inputs and flat timing
       across the boundary in the release run
   * - SG-12
     - The register port's next-state path ran 11 gates from ``reg_addr``
       through the compare into the next-state logic (-23.3 ps at the
       frozen outlines), and its control block already sat at the register
       pins, so no placement could shorten it.
     - serious
     - RTL change after the freeze (``8845dbd``): the next state is formed
       from the kept value and the write data with the decode as the last
       select, and the read word and the read are registered apart.
     - the locked bench's regport run, the grade bench, four-state, reset
       starts and sign-off equivalence, and the top's sign-off timing of
       ``reg_*``
   * - SG-13
     - The force FIFO's 1,017 entry registers were spread over 207 x 58 um
       on 84 clock leaves, which set the latest register of the top and
       put the top's mean 11.5 ps after the die's at SS.
     - minor
     - The whole FIFO is placed in one region of the west channel at the
       force pins, sized from its cells and clear of the central channel's
       mouth.
     - the clock tree check (insertion, top's mean against the die's) of
       the release run
   * - SG-14
     - The particle inputs have 450 ps outside and no minimum delay, so
       their hold at FF rests on buffers paid for by setup at SS. The
       repair after routing padded with RVT buffers, whose delay grows 1.86
       to 1.90 times from FF to SS, and left the pin register 12.5 ps short
       of hold at FF with no setup left at SS (closure pass). Three
       attempts on the clock and the repair's reading had failed.
     - serious
     - The grade top's repair after routing pads with SLVT buffers alone,
       whose delay grows 1.60 to 1.67 times. On the closure's layout the pin
       register then met hold at FF by 5.0 ps flat with setup +8.8 ps at SS.
     - the top's sign-off timing and flat timing of ``particle_*`` in the
       release run
   * - SG-15
     - Every hold repair padded with chains of BUFx2 and BUFx4, because the
       list of cells not to use bars every xp cell, and the chains
       overshot (a median 33 ps of slack at the density SRAMs' write data
       against a margin of 8 ps). Hold buffers stood at 8,789 against
       7,000.
     - serious
     - The hold repairs at the tree take the HB delay cells, and the top's
       margins are 8 ps at the tree and 6 ps after routing.
     - the targets check's hold buffer count in the release run
   * - SG-16
     - The slice's global route kept 4 tracks of overflow on M2 and M4 in
       the rows above the force SRAMs, and the top 1 track at an M5 strap
       column of the central channel.
     - minor
     - The rows above the slice's force SRAMs are held to 60% in global
       placement. The top routes the nets between the slice columns on M6
       and M7 and keeps no reserve on M2 and M4 in the central channel.
     - ``make grt-overflow-check`` in the release run
   * - SG-17
     - The top's scan wire was 13.6 mm against 9.17 mm in the release run.
       The links that leave a clock leaf carry most of it, and neither
       three chain orders, a trial of lock-up latches nor the force FIFO in
       one region brought it within the limit. The top laid out again for
       the single reset register reads 13.0 mm (``make signoff GRADE=1300``
       at ``37832ac``, ``runs/reset_entry_layout.rst``).
     - minor
     - None. It stands in the pending list with its best figure and cause.
     - ``make scan-wire`` in the release run and in the run at ``37832ac``

The reading also noted the minor points below, which section 19 of the
specification takes into account.

* The slice's baseline for the grade is the ECO slice, at +15.5 ps in 1.3,
  because the grade carries the saturating accumulation.
* The front end also fails at 769 ps, by 22.1 ps.
* Four gather segments of 1.3 already fail at 769 ps against an allowance
  of four stages, so every segment is restructured before it takes a stage.
* The partitions' global routes of 1.3 end with overflow at the same
  utilization, so the cause is read before the grade's floorplans are
  fixed.
* Hold buffers stood at 6,480 against the limit of 7,000 when the plan was
  read, and the slice trials of 1.2 ran above 1,280 per slice, so the grade
  had little room for more.

The second reading recomputed the items below and found them sound.

* Every figure of section 19.2 is 64 ps below its 833 ps value, and the
  failing groups add up to 768, 120 and 248 endpoints. Each share pair of
  section 19.3 adds up to 769 ps, and each partition's slack moves by
  exactly the share it gives.
* The latency of section 19.4 totals 24 cycles, and 25 with the held-back
  stage. A credit loop of at most 26 cycles needs 9 entries at 3 cycles and
  5 at 6, against 10. The tag FIFO never holds more tags than credits, and
  a 9-cycle density loop with 8 entries gives 8/9 of a beat per cycle.
* With the select in the capture cycle, three back-to-back frames on the
  same words, and on the word pairs of CE1 to CE3, forward correctly. The
  pending register loaded at the end of F3 holds through the captures at F1
  and F2 of the next frame, the lower word is written at F3 and read from
  the array, and the OR of the carry out gives the saturated sum.
* The example of section 16.3, the SRAM power of section 19.8, the freeze
  margin of 38 ps and the outline relation of section 14.2 against the
  first and the frozen outlines check out. The counters' metal form is not
  among the top's failing groups at 769 ps, so their synthesized form has
  room.

6.1 Extra bench and mutant survivors
------------------------------------

The grade's top has an extra bench (``pme_grade_tb``) beside the locked
testbench, and sign-off runs it for coverage and mutants. It drives the top
at its ports alone and checks every output against values that it computes
from the interface document and section 2 of the specification: each
density beat, each gathered force and tag, the three counters and STATUS.
Its two runs close DEPOSIT and GATHER on a particle in the pin register
(finding SG-7), with a particle offered in every cycle. In DEPOSIT the
IDLE write is taken 0 to 4 cycles after the first or the third transfer of
the phase. In GATHER it is taken 0 to 6 cycles after the first or the ninth
transfer and 0 to 2 cycles after the tenth, with ``force_ready`` held at 0,
so the tenth particle takes the last credit. Each sweep holds the pin
register full when IDLE is taken and a particle taken in the acknowledge
cycle. Every phase must show
IDLE without draining within 80 cycles of the IDLE write while
``force_ready`` stays 0, the counters must equal the transfers at the port,
and each result must match the model once it is taken.

The mutant draw of the default seed left three survivors before the extra
bench was added, and the same three after it. None of them changes what the
ports show, as the table gives. The draw after the register port change of
the closure (specification 19.13) holds the same three survivors, numbered
17, 95 and 97. The reasons were found by reading the RTL and by the runs of
the mutant record, and were not proved. The bench still catches the hazard of SG-7,
since a copy of the RTL whose front end drops the particle of the pin
register once the phase closes fails both runs.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Reason no test at the ports catches it
   * - 17
     - The front end's ``busy_q`` stuck at 0
     - The pin register and the front end's output register count as
       activity in the top, so the two stages between them leave at most
       two cycles without activity, against the window of 4. POTENTIAL_IN
       stops only after ``grad_done``, one cycle after the last force word.
       In release 1.3 the same mutant was caught, because the front end then
       took the port's valid with no pin register.
   * - 94
     - The reset input of slice 0's lane 0 accumulator clock gate stuck
       at 0
     - The accumulator has no reset, and every bank starts for every
       particle, so the first cell of each particle restarts the sum from
       zero. Its value in reset is never used.
   * - 96
     - ``read_bank_q == 2'(b)`` stuck at 1 for bank 0 of slice 2
     - Bank 0 reads its density array with every read of its slice in
       DENSITY_OUT. Its read register then loads on the same edge that
       returns the bank's own word, and it is loaded again before every use
       in a deposit frame. Nothing is written back.

The quiet window (specification, section 19.5) has a checker of its own in
the extra bench's folder. When a drained or self-ending phase is declared
over, nothing may stand in the pin register, the front end's output, the
force write, either broadcast stage, the clear and density read paths, the
return path or the slices' partial forces, and neither partition may be
busy, until the next command starts a phase. The checker is attached to the
top by ``bind``, because the signals it reads lie inside the top. Sign-off's
benches may not read inside the design, and its mutant runs take a netlist
without these names, so the checker is not among the extra bench's files.
``make grade-quiet-window`` runs every run of both benches with it on the
grade RTL, where it stays silent. ``make grade-quiet-window-short`` runs them
again on a copy of the RTL whose window is 1 cycle, and fails unless the
checker fires. It fires in the regport run, with the front end still busy
when a phase ends, and in ``idle_deposit``, with a slice still busy. A copy with a window of 3 cycles, and one
with 2, leave it silent in every run (finding SG-10), so no copy with a
window of 3 can show it fire.


7. Full-rate derivative
=======================

The specification of the full-rate derivative (section 20) was read against
the requirements, the derivative's locked limits, the RTL of the grade with
the derivative's package, and release 2.0's measured clock, scan and area
figures. The reading worked the lane map, the gather latency and every loop
count through the RTL cycle by cycle at one particle per 3 cycles, and
recomputed the clock and outline figures from the trial outlines. Rows FR-1
to FR-5 come from that reading. Section 20 was then read again from the
requirements and the specification alone, hunting faults in operation, at
limits and mode changes, and against the budgets. Rows FR-6 and FR-7 come
from that second reading. The fixes given are those that section 20 now
carries, except where a row is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - FR-1
     - ``WEIGHTING_LANES`` is a constant of the one package that every build
       reads. Set to 4 there, it rebuilds releases 1.3 and 2.0 at four
       lanes, and their slice (about 6,391 um2 of placed cells and
       8,427 um2 of macros) places at about 58.6% in release 2.0's frozen
       core against 52%, while their released netlists change.
     - serious
     - The derivative is a layer with its own package, chosen by
       ``GRADE=fullrate``. A change only four lanes need goes into the
       layer or behind a generate block on ``WEIGHTING_LANES == 4``, and
       after every change to a shared file the synthesized netlists of 1.3
       and 2.0 are shown equal to the released ones (section 20.11).
     - ``make release-netlists``: release 1.3's and 2.0's netlists
       synthesized again from the checkout, byte-equal to the released ones
       and proved equal register by register (run record "Full-rate
       derivative, trial and first full pass", section 9); release 3.0's run
       rebuilding both releases to byte-equal final DEFs is still to come
   * - FR-2
     - Release 2.0's release run measured 562.0 ps of insertion at SS, past
       the 550 ps of the shares and 38 ps under the limit (560.1 ps since
       its top was laid out again for the single reset register). The
       derivative's trunk grows about 18 um, the slice's far corner about
       20 um from its clock pin, and the slice carries 955 more registers,
       which may need one more leaf level. Left alone the insertion comes to about 585 to 610 ps.
     - serious
     - The insertion is split as 240 ps in the trunk, 310 ps in a partition
       and 50 ps held back. A clock tree trial on the trial floorplans must
       meet 560 ps at SS before the freeze. A slice that misses has its
       clock pin and root moved toward the middle of its pin edge or its
       leaves rebalanced, and the trunk is routed again (section 20.8).
     - the clock tree trial on the trial floorplans, and the clock tree
       check of the first full pass. The trial read 577.6 ps, and neither
       the moved pin nor the other trials met 560 ps, so the row stayed
       open and the freeze waited (run record, sections 5 and 10) until
       FR-19 replaced the gate
   * - FR-3
     - The top's logic is the grade's, whose scan wire missed the rule in
       release 2.0's release run (13.613 mm against 9.170 mm), and the
       derivative's channels are longer.
     - serious
     - The force FIFO, each slice's broadcast bank and the control logic
       form separate segments, each ordered by clock leaf and joined once.
       The scan wire and the scan-input hold buffers are measured at the
       clock tree trial, and a miss stands in the pending list
       (section 20.9).
     - the scan wire check and the hold buffers by class at the trial and
       at the first full pass. The segments took 12.446 mm at the tree
       against 12.336 mm for the grade's order, so they stay a trial and
       the miss stands in the pending list (``runs/fullrate_top_scan.rst``).
       The current layout, with its chains ordered from their ports, reads
       13.123 mm (``make signoff GRADE=fullrate`` at ``af9ef24``)
   * - FR-4
     - A slice ceiling of 80,000 cells, with sign-off's allowance of 1.5
       times the ceiling at synthesis, would pass a slice of 120,000 cells,
       more than five times the requirements' estimate.
     - minor
     - The derivative keeps 46,000 cells for the slice, twice the
       requirements' estimate, which was made for four lanes, and 36,000
       and 22,000 for the front end and the top (section 20.1).
     - the cells ceiling in the locked limits, judged by sign-off's size
       check at synthesis
   * - FR-5
     - The growth was first stated from synthesized area, which leaves out
       scan flops, taps and port buffers. Outlines sized from it would
       place above 52%, as the two-lane slice placed at 53.7% from its
       synthesized size in release 1.x.
     - minor
     - The trial outlines come from release 2.0's placed area, grown by
       the synthesized growth at 2.0's ratio of placed to synthesized area
       (1,671 um2 more per slice at 1.168), and the frozen outlines from the
       placed area of the frozen RTL (section 20.10).
     - the trial outlines, and the utilization of the trial's placement in
       the targets check
   * - FR-6
     - The slice's share of 310 ps is below release 2.0's own slice, which
       takes 314.9 ps from its pin to the mean of its registers at SS, and
       the derivative adds 11 to 37 ps to it. Moving a slice's clock pin
       toward the middle of its pin edge, the remedy of FR-2, moves every
       slice pin away from the corner point where the trunk ends, so it
       takes about as much wire out of the slice's tree as it adds to the
       trunk's branch. A slice brought within 310 ps that way puts the trunk
       past 240 ps, and the split cannot be met as stated.
     - serious
     - The trial reports the trunk's arrival at each partition clock pin and
       each partition's delay from its pin to its register mean. The shares
       are stated again from those figures before the freeze, and the
       binding figure is the insertion of 560 ps at SS (section 20.8).
     - the clock tree trial with its per-level shares, and the clock tree
       check of the first full pass
   * - FR-7
     - Section 20.7 holds the whole block within 175 mW, but the
       derivative's top configuration carries no goal on the workload's
       power, as release 1.x's top does. A block above 175 mW would pass
       sign-off.
     - minor
     - The goal of at most 175 mW on the workload's power stands in the
       derivative top's sign-off configuration (``f2ee625``). Release
       2.0's top configuration lacks it as well, and is left as released.
     - sign-off's goals check of the derivative's top in the first full
       pass

The second reading recomputed the items below and found them sound.

* The latency of 1 + 3 + 2 + 11 + 4 cycles is 21, as the workload run
  measures, four under the limit. The slice's 11 cycles follow the RTL with
  every bank started in the same cycle.
* The credit loop is 24 cycles and needs 8 of the 10 credits at 3 cycles.
  The tag FIFO holds at most 5 tags at full rate and never more than the
  credits. No register of the density credit loop or of the drain's
  activity depends on the lane count, so 8 density credits and a window of
  4 cycles are unchanged.
* The force macros are read in two cycles of three with no write and no
  forwarding in gather, and the bank's operand, particle and capture
  registers each turn over in exactly 3 cycles. Gather lane cycles are 12,
  at the limit of 12.
* Each top and partition share of section 20.6 adds up to 833 ps, and the
  external shares grow by 64 ps over the grade's.
* The trial outlines meet the relation of section 14.2
  (26.148 + 2 x 238.086 + 36 = 538.32 = 2 x (2 x 122.580 + 24)) at 52.2%
  and 54.1%. The trunk grows 18.5 um and the slice's far corner 20.4 um
  with them. The outlines were then taken to an even count of sites across
  the slice (20.10), 26.256 + 2 x 238.032 + 36 = 538.32 at 52.2% and 53.9%,
  the same top die.
* The added lanes carry 2 x 479 registers and the odd-bank delay loses 3,
  955 in all, which the first synthesis confirms (4,943 to 5,898).

The reading also noted the points below, which are not faults.

* The slice sum now adds four lane sums in one cycle. In release 1.3 the
  lane sums into the output register kept about 59 ps at 833 ps with two,
  so the trial's slack on ``part_force`` is worth reading.
* The slice's scan wire is estimated at about 12.1 mm against 12.829 mm.
* The quiet window's margin of two cycles was measured by the grade's
  checker at two lanes. The checker has since run on the derivative, silent
  on its RTL and firing on a copy with a window of 1
  (``runs/fullrate_mutants.rst``).
* The targets check had no growth entry for the derivative and held every
  build to 7,000 hold buffers. It then held the derivative to 188,631
  cells and 9,106 hold buffers (``ad59364``), since raised to 194,368 and
  9,383 (FR-23).

A third reading was made by a reviewer given only the requirements and
section 20, who recomputed every figure that the two allow and worked the
stage and schedule tables at one particle per 3 cycles, with clustered
input, with ``force_ready`` held low and across phase changes. Its findings
are rows FR-8 to FR-17 below, each with the project's answer. The reviewer
could not check the rules that section 20 takes from other sections, the
macro dimensions, or whether a timing exception of the grade relies on the
six-cycle gather interval.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - FR-8
     - Section 20.6 gives each partition the 64 ps gained and keeps the
       top's share. For a net that crossed the top unregistered from one
       partition to another, such as ``fw_*`` from the front end to the
       slices, the top's wire would shrink from 251 to 187 ps while the top
       grows.
     - serious
     - No such net exists. The derivative's top registers every signal
       between partitions (``u_force_write`` takes the front end's force
       writes and drives the slices' ``fw_*``), and only the clock and
       ``scan_en`` pass from one partition to another unregistered. A trace
       of the synthesized top netlist through every cell but registers
       found no other path from a front-end pin to a slice pin or back.
       Section 20.6 now says so.
     - flat timing across the hierarchy, which times every whole path
       (first full pass: +21.5 ps setup at SS and +4.6 ps hold at FF;
       current layout at ``af9ef24``: +15.1 and +7.8 ps)
   * - FR-9
     - The only remedy with a rate for the clock, a pin moved along the
       slice's edge, gains -1 to 35 ps by section 20.8's own figures, short
       of the 25 to 50 ps needed, and the freeze waits on 560 ps with no
       exit for a trial between 560 and 600 ps.
     - serious
     - Left open at the time. The trial read 577.6 ps, and the moved pin
       gained 3 ps at the tree step, as the finding expects (run record
       "Full-rate derivative, trial and first full pass", section 5). The
       freeze waited, with the miss in the pending list
       (``fullrate_clock_trial``), until the rule was changed (FR-19).
     - the clock tree trial and the clock tree check of each pass
   * - FR-10
     - Section 20.1 says the layer holds only its package and that the
       derivative has both late changes in its RTL. Built from release 1.3's
       frozen RTL, the accumulate would wrap on overflow.
     - serious
     - Not a fault. The layer lies over the grade's modules, which carry
       both late changes in their RTL, as release 2.0 does, and release
       1.3's frozen RTL and patches stay as they were. Section 20.1 now
       says where each change comes from. Release 3.0, like release 2.0,
       takes the changes in RTL rather than as an ECO.
     - the locked bench's saturate run on the derivative's RTL in sign-off
       and in CI, and the counters run of ``make signoff GRADE=fullrate``
   * - FR-11
     - A partition's share is measured to the mean of its registers while
       the limit applies to every clock pin, so the spread from mean to
       latest lies in no share.
     - minor
     - Section 20.8 now measures each share to the latest register, and the
       trial record gives the earliest, mean and latest register of every
       level.
     - the clock tree check's figures per level
   * - FR-12
     - Sections 20.4 and 20.12 give the front end's gap counter as one bit,
       and one bit cannot count the three blocked cycles of the deposit
       interval.
     - minor
     - The counter holds the cycles beyond three between two particles:
       1 in deposit and 0 in gather, so one bit is enough (the grade's
       counter held 3 in gather and took two bits). Section 20.4 now says
       so.
     - the workload run's 4.0 and 3.0 cycles per particle, and the cluster
       and backpressure runs
   * - FR-13
     - The limits set the weighting lanes to at least 4, and the
       requirements accept 2 to 4.
     - minor
     - The limit is locked. No build passes it above 4, since each lane
       serves 4 / ``WEIGHTING_LANES`` banks and the testbench reads the lane
       count from the gather interval.
     - the bench's weighting-lane figure in sign-off
   * - FR-14
     - The hold-buffer target grows with the cells target (30%) while the
       slice's registers grow 19%.
     - minor
     - The limit of 7,000 was set against release 1.x, over which the
       derivative's registers grow 31.7% (22,387 to 29,476 synthesized), so
       a rule by registers gives 9,217, above the 9,106 taken. The rule
       stays as section 20.12 gives it.
     - the targets check (first full pass: 6,302 hold buffers; current
       layout at ``af9ef24``: 6,856 against 9,383)
   * - FR-15
     - Section 20.7 gives no estimate of the block's power against 175 mW,
       and doubling every slice's power from release 1.3 gives 194.5 mW.
     - minor
     - Measured rather than estimated. The first full pass drew 109.09 mW
       for the whole block, and the drops of the levels added to 1.70% on
       VDD and 1.52% on VSS against 2.5%. The current layout at
       ``af9ef24`` draws 108.71 mW, and its drops add to 1.02% and 1.11%.
     - the power goal of the derivative's top, and the IR check of the
       levels added
   * - FR-16
     - The front end's and the top's outlines are not whole numbers of
       sites and rows, so the 53.9% is stated for a core that is not built.
     - minor
     - Not a fault. Each core lies on the grid (the front end's is 446 sites
       by 944 rows, ``flow/fullrate/outline.mk``), and only the die takes
       the relation's value. The floorplan check measured 53.85% at
       placement on the core as built.
     - the floorplan check of each pass
   * - FR-17
     - The top's scan wire will come to about 14.3 mm, and the section
       gives no estimate for the segmented chains.
     - minor
     - The segments were measured at the trial (12.446 mm against 12.336 mm
       for the grade's order) and the miss stands in the pending list
       (``fullrate_scan_wire``). The current layout at ``af9ef24`` reads
       13.123 mm with its chains ordered from their ports.
     - the scan wire check of each pass and ``runs/fullrate_top_scan.rst``

Closure on the frozen outlines
------------------------------

Closing the derivative on its frozen outlines brought the findings below.
Each row gives the fix or the reason for none and the run that covers it
(run record "Full-rate derivative, closure on the frozen outlines").

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - FR-18
     - The clock slew check read register and SRAM clock pins alone, while
       the requirements ask for every pin of the clock tree. A BUFx2 pad of
       the top's tree drove its loads at 112 ps while the check read 56.5 ps.
     - serious
     - Flat timing traces the clock network from the port and the check
       holds every buffer, gate and sink pin to 60 ps in both modes. It
       failed on the first full pass (83 pins over at SS), on the closure
       pass (74) and on the release builds of 1.3 and 2.0 (99 and 116 pins).
       With its top laid out again for the single reset register, release
       2.0 fails with 92 pins over. Release 1.3, laid out again with a bound
       of 60 um between the top's tree cells, fails with 30 pins over
       (103.9 ps, at the slices' SRAM clock gates) and 34 in its ECO and
       metal forms (104.6 ps) (``runs/top_clock_scan.rst``). The
       derivative, laid out again with the same bound and its large tree
       drivers beside the straps, fails with 48 pins over (104.9 ps, at the
       first buffers of the top's gated sub-trees) (run record "Derivative
       top's clock slew and scan wire").
     - ``make clock-tree-check``; the pending rows ``fullrate_clock_slew``,
       ``clock_slew`` and ``grade_clock_slew``
   * - FR-19
     - The clock tree trial's gate of 560 ps had no way out once five
       attempts missed it (FR-9).
     - serious
     - The RTL is frozen as it stands and closure holds insertion to 580 ps
       (specification 20.14).
     - the clock tree check of the closure pass (561.9 ps) and of the
       current layout at ``af9ef24`` (557.4 ps)
   * - FR-20
     - The top's latest registers moved 25 ps between two passes of the
       same tree, and the slice's gated branches grew 16 ps in routing.
     - serious
     - The top's long tree nets are held to M6 and M7, where two had been
       pushed down to M4 and M5. The slice's trunk rule is priced at double
       width and drawn at the default width; drawn as priced it cost the
       slice's input ports their setup, so it stays, with its cause given.
     - the run record "Late clock registers of the full-rate derivative"
   * - FR-21
     - A branch pad that overshot was taken out before it was sized, and
       the top's registers stayed 24 ps before the slices' in closure pass 1,
       which failed flat setup by 8.1 ps and the mean check.
     - serious
     - The pad is sized first under the derivative's slew limit, and the
       top's own branch aims 4 ps before the slices' registers, since
       routing moved the top's registers 0 to 8 ps later in five passes.
     - the clock tree check and flat timing of the closure pass (``cd7ea47``)
   * - FR-22
     - Making the top's clock drivers larger put 105 large cells at the
       west column and 2.55% of static drop there.
     - serious
     - The top no longer makes its clock drivers larger, and the slices do.
     - sign-off's IR check of the top
   * - FR-23
     - The cells target counted synthesized growth alone.
     - minor
     - Each level's growth is counted at its ratio of final to synthesized
       cells (specification 20.12).
     - the targets check
   * - FR-24
     - Six mutants survived two draws.
     - minor
     - The front end's ``busy_q`` stuck at 0 is caught by the extra bench's
       ``drain_timing`` run. The other five change only state that is
       reloaded before use or outputs while ``force_valid`` is low, and stay
       open without a proof (run record "Mutant survivors of the full-rate
       derivative").
     - ``make GRADE=fullrate fullrate-survivor-tests`` in CI; sign-off's
       mutant group

8. Reset entry
==============

The reset entry of every configuration was read against interface section 8
and specification section 9, cycle by cycle from the fall of ``rst_n``, and
the hand-off constraints against the way sign-off times each corner. The
rows below come from that reading. Each fix is in releases 1.3 and 2.0 and
in the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - RE-1
     - ``reg_ack``, ``reg_rdata``, ``particle_ready``, ``potential_ready``,
       ``force_valid`` and ``density_valid`` kept their old values in the
       first cycle of the internal reset, because their registers clear one
       edge after it is asserted. A request or transfer taken at that edge
       was lost.
     - serious
     - Each is ANDed at the top with the reset register ``rst_n_core``.
     - the locked testbench's reset run; ``make reset-entry`` (five runs)
       for each configuration, in CI and in ``make signoff``
   * - RE-2
     - Six copies of the reset register each sampled the synchronizer's
       asynchronous fall, so levels could enter reset on different edges,
       and a copy could go metastable.
     - serious
     - One register, ``rst_n_core``, takes the decision for every level.
       The path from ``rst_n`` to it is held to 400 ps, which the interface
       states. A fall inside that register's setup and hold window can
       still delay its settling into the next cycle. No MTBF was computed
       for it.
     - ``make reset-entry-check`` on the routed top in ``make signoff``;
       ``reset-entry-synth`` and the bad netlist in CI
   * - RE-3
     - The hand-off constraints were written at the slow corner only, so
       their minimum port delays referred to the slow corner's mean
       register, and an FF hold analysis with them need not reproduce
       sign-off.
     - moderate
     - The constraints are written for each corner in a session of its own,
       read back at that corner, and timed flat by ``make handoff-flat``.
     - ``make handoff`` and ``make handoff-flat``
