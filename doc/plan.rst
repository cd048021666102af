=============================
Sussexite-PME specification
=============================

1. Design
=========

Sussexite-PME is the particle-mesh engine of one HBM3E controller in an N-body
accelerator. It assigns particle mass to a mesh tile of 16 x 16 x 32 cells with
triangular-shaped-cloud (TSC) weights, streams the density to the solver, turns
the potential that comes back into per-cell forces, and interpolates those forces
back to particles. The engine runs on one clock (``clk``, 1.2 GHz, 833 ps) and is
built in ASAP7. A speed grade at 1.3 GHz (769 ps) is built beside it and is
given in section 19, and a full-rate derivative with four weighting lanes
in section 20.

The engine is a top level (``pme_top``) holding four bank slices (``pme_slice``,
instances ``u_slice0`` to ``u_slice3``) and one front end (``pme_front``, instance
``u_front``). Slice s owns the mesh columns with x mod 4 = s. The front end turns
particles into cell indices and weights and runs the gradient pass. The slices
hold the density and force arrays and do the weighted arithmetic. The top
broadcasts each particle to the slices, adds their partial forces, and holds the
streams and the register port. Its ports, handshakes and registers are specified
in the Sussexite-PME interface document.

The levels and their contents are listed below. The cell counts of this table
are the first estimates, made before synthesis, and the planned sizes that
replace them follow in section 1.1.

==================  ===========================================  ==========================  ======
Level               Units                                        Macros                      Cells
==================  ===========================================  ==========================  ======
``pme_slice``, x4   four banks (y mod 4), each with a density    per bank one                23,000
                    read-modify-write loop and a force read,     ``fakeram_256x64`` and
                    ``WEIGHTING_LANES`` weighting lanes, the     one ``fakeram_256x128``
                    slice sum of partial forces
``pme_front``       unpack, cell index, TSC weights, clipping,   three ``fakeram_256x64``    18,000
                    gather credits, gradient unit                row buffers
``pme_top``         reset synchronizer, register port and        none                        11,000
                    phases, weight broadcast, force-write
                    distribution, density read sequencer,
                    partial-force adder tree, output FIFO
==================  ===========================================  ==========================  ======

The SRAMs are used through the wrappers ``pme_sram_256x64`` and
``pme_sram_256x128``, clock gates through ``pme_clock_gate`` and the reset
synchronizer through ``pme_reset_sync``. Sizes, phase codes and register
addresses are held in the package ``pme_pkg``.


1.1 Planned size
----------------

The table gives the cells of each level at each step of the flow, against
the first estimate. Cells are standard cells without taps, end caps and
fill, the SRAMs and the partition instances excluded. Synthesized counts are
those of synthesis before scan, placed counts those of the placed database
with scan flops, port buffers and placement repair, and final counts those
of the routed database with the clock tree, hold buffers and repair after
the tree and after routing. Release 1.0 is commit ``67588fc``, and the
figures of release 1.1 are those of its release run (``runs/release_1_1.rst``).

==================  ========  =================  =================  =================
Level               Estimate  Synthesized        Placed             Final
                              1.0 / 1.1          1.0 / 1.1          1.0 / 1.1
==================  ========  =================  =================  =================
``pme_slice``, x4   23,000    27,443 / 27,310    29,342 / 29,241    32,057 / 30,837
``pme_front``       18,000    6,584 / 6,634      7,515 / 7,517      8,417 / 8,098
``pme_top``         11,000    7,212 / 7,212      10,468 / 10,487    15,055 / 12,377
Whole design        121,000   123,568 / 123,086  135,351 / 134,968  151,700 / 143,823
==================  ========  =================  =================  =================

With the saturation ECO each slice has 31,071 cells in release 1.1, and the
whole design 144,759.

The slice is 19% over its estimate from synthesis on. The estimate predates
the design review, whose first finding (DR-1) gave every bank a weight
former of its own, a 32 x 16 multiplier for the product of mass, x weight
and y weight, four to a slice. The two-lane slice was kept because it is
the smaller of the two lane counts allowed. The front end is a third of its
estimate. Its datapaths are narrow (24-bit positions, three 16-bit weights
per axis, and the gradient unit's differences of neighbouring potentials),
and most of its area is in the three SRAMs.

The top's own logic synthesizes to 7,212 cells, under its estimate, but the
channels between the partitions are long. Repair after placement buffers
the broadcast, force-write and return buses that cross them (2,867 cells
in 1.0), and hold repair took 3,918 buffers in 1.0, most of them on scan
links between flops on different clock leaves and on ends that already met
the hold margin. In release 1.1 the chains are reordered by clock leaf
after the tree, which also holds for the partitions, the SRAMs are clocked
a little ahead of their registers (section 12) and the top's hold repair
leaves alone the ends that meet its margin. The design remains above the
first estimate of 121,000 cells, because of the slices' synthesized size
and the top's repair, and nothing of the function was removed or added to
reach a size.

2. Data formats
===============

All arithmetic below is bit exact. Every right shift of an unsigned value
truncates, and every right shift of a signed value (written ``>>>``) is
arithmetic and rounds toward minus infinity.

2.1 Particle record
-------------------

A particle arrives as one 128-bit record. Its fields are given in the table
below.

=============  ===========  ====================================================
Bits           Field        Format
=============  ===========  ====================================================
[31:0]         x            unsigned Q8.24, cell units from the tile origin
[63:32]        y            unsigned Q8.24
[95:64]        z            unsigned Q8.24
[127:96]       mass         unsigned 32-bit, deposit only
[111:96]       tag          16 bits, gather only (bits [127:112] are ignored)
=============  ===========  ====================================================

For each axis a the base index is the integer part ``i_a = pos[31:24]`` (0 to
255), and the fraction is ``F_a = pos[23:8]`` as Q0.16. Bits [7:0] of a position
are ignored.

2.2 TSC weights
---------------

Each axis has three weights in unsigned Q0.16, for the cells i - 1, i and i + 1.
They are formed from the fraction F as follows::

    wp = (F * F) >> 17          weight of cell i+1
    g  = 65536 - F              17 bits
    wm = (g * g) >> 17          weight of cell i-1
    w0 = 65536 - wm - wp        weight of cell i

The weight w0 is always below 65536, so every weight fits in 16 bits. As an
example, F = 0x4000 (a fraction of 0.25) gives wm = 18432 (0.28125), w0 = 45056
and wp = 2048. On the broadcast the three weights of an axis are packed as
w[15:0] for cell i - 1, w[31:16] for cell i and w[47:32] for cell i + 1.

2.3 Tile faces and clipping
---------------------------

The tile covers x and y from 0 to 15 and z from 0 to 31, halo included, and it
is not periodic. Two rules apply, in this order.

1. If any base index lies outside the tile (i_x >= 16, i_y >= 16 or i_z >= 32),
   all nine per-axis weights are forced to zero. The particle still passes
   through the pipeline. In deposit it adds nothing, and in gather it returns a
   zero force with its tag. It is counted in OUTSIDE.
2. Otherwise, on each axis, the weight of a stencil cell beyond a face is forced
   to zero (wm at i_a = 0, wp at i_a = 15 for x and y or 31 for z). A particle
   with at least one weight forced to zero this way is counted once in CLIPPED.

Every accepted particle is counted in PARTICLES. Rule 1 takes precedence over
rule 2 in deposit and in gather alike. A particle at x = 16.25, y = 8.5,
z = 8.5 therefore contributes nothing, although its cell i - 1 (x = 15) lies
inside the tile and would keep weight 0.28125 under rule 2 alone.

Addresses are formed from the indices modulo the tile size (x and y modulo 16,
z modulo 32). A clipped stencil cell thus still gets an address, and it is read
or updated with weight zero.

2.4 Deposit
-----------

A particle adds to each of its 27 stencil cells (i + a, j + b, k + c), with a, b
and c in {-1, 0, 1}. The contribution is built in three truncating steps::

    wxy = (wx_a * wy_b) >> 16        16 bits
    mxy = (mass * wxy) >> 16         32 bits
    add = (mxy * wz_c) >> 16         32 bits

Density is a 32-bit unsigned value per cell. The frozen design wraps it modulo
2^32, and the late change of section 16 saturates it at 2^32 - 1. In both
cases the final density does not depend on the order in which particles are
accepted.

2.5 Gradient
------------

The potential phi is a 32-bit signed value per cell. With the shift
s = SHIFT[4:0], the three force components of cell (x, y, z) are::

    Fx = sat21((phi(x-1,y,z) - phi(x+1,y,z)) >>> s)
    Fy = sat21((phi(x,y-1,z) - phi(x,y+1,z)) >>> s)
    Fz = sat21((phi(x,y,z-1) - phi(x,y,z+1)) >>> s)

A neighbour outside the tile is replaced by phi(x, y, z) itself. The difference
is formed in 33 bits signed, shifted arithmetically, and saturated to the range
-2^20 to 2^20 - 1 of a 21-bit signed value.

2.6 Gather
----------

For each component c in {x, y, z} a particle sums 27 terms, one per stencil
cell::

    wxy   = (wx_a * wy_b) >> 16      16 bits
    wcell = (wxy * wz_c) >> 16       16 bits unsigned
    term  = (F_c(cell) * wcell) >>> 8

The product of the 21-bit force and the 16-bit weight has 37 bits, and the term
keeps 29 bits signed. The force of the particle is the sum of the 27 terms in 32
bits signed. Because the 27 cell weights add up to at most 1.0, the magnitude of
the sum is at most 2^28, and the sum cannot overflow.

The gathered force therefore carries 8 fraction bits in the units of the force
component, and is truncated. For a particle whose stencil lies in a uniform
force F, the result is F x 2^8 less the truncation. The three weights of an
axis add up to exactly 65536. The nine x-y products then lose at most 8 in
total and the three z products of each at most 2, so the 27 cell weights add
up to at least 65,510. Each term loses less than one unit more. A uniform force
of 1000 thus returns a value from 255,872 to 256,000 in every component, since
1000 x 65,510 / 256 - 27 is 255,871.4.

3. Phases and rates
===================

The engine runs one phase at a time, started by a command written to CONTROL.
The phases, how each ends and its design rate are listed below.

=============  ======================================  ==============================
Phase          Ends                                    Rate
=============  ======================================  ==============================
CLEAR          by itself, after zeroing 256 addresses  one address per cycle in all
                                                       16 density arrays at once
DEPOSIT        on a write of IDLE, after the drain     one particle per 4 cycles
DENSITY_OUT    by itself, after 4096 beats             one beat per cycle
POTENTIAL_IN   by itself, after the last plane is      one beat per 2 cycles
               differenced and written
GATHER         on a write of IDLE, after the drain     one particle per 3 cycles at 4
                                                       lanes, per 6 cycles at 2 lanes
=============  ======================================  ==============================

A rate is measured as (last acceptance - first acceptance) / (N - 1) over a
sustained run with every ready held high. The particle rates hold for clustered
particles as well, because no particle ever stalls in the banks. The phase rules
and the commands are given in the interface document.

CLEAR ends in the 267th cycle after the one in which its command is taken, and
POTENTIAL_IN in the 527th cycle after the one in which its last beat is
transferred. Both figures are the same in every configuration. POTENTIAL_IN
runs that long because plane 15 is differenced once more at one word per 2
cycles (512 cycles) before the last force words are written. CLEAR,
POTENTIAL_IN and a drained DEPOSIT or GATHER end after four consecutive cycles
in which no pipeline of any level holds work. DENSITY_OUT ends at the edge that
transfers its last beat.

4. Memory layouts
=================

4.1 Bank word address
---------------------

Slice s owns the columns with x mod 4 = s, and bank b (0 to 3) of a slice owns
the rows with y mod 4 = b. Each bank holds one density array
(``fakeram_256x64``) and one force array (``fakeram_256x128``). A word holds the
z pair (2zw, 2zw + 1) of one (x, y) column at the 8-bit address
{x[3:2], y[3:2], zw[3:0]}, with zw = z >> 1.

A particle's three z cells (i_z - 1, i_z and i_z + 1, modulo 32) always span two
words. The lower word is zlo = ((i_z - 1) mod 32) >> 1, and the upper word is
zup = (zlo + 1) mod 16. Stencil cell k (k = 0, 1, 2, at z = (i_z - 1 + k) mod 32)
lies in word z >> 1, which is zlo or zup, in the half given by z & 1.

4.2 Density and force words
---------------------------

The two word layouts are given below. Every force component is stored as 21 bits
signed.

==================  ==========  ===================================================
Array               Bits        Contents
==================  ==========  ===================================================
density (64 bits)   [31:0]      cell 2zw
density             [63:32]     cell 2zw + 1
force (128 bits)    [62:0]      cell 2zw as {Fz[62:42], Fy[41:21], Fx[20:0]}
force               [125:63]    cell 2zw + 1 as {Fz[125:105], Fy[104:84], Fx[83:63]}
force               [127:126]   always written 0
==================  ==========  ===================================================

4.3 Row buffers
---------------

The front end holds three ``fakeram_256x64`` row buffers for the gradient pass.
Plane row (x, y) is kept in buffer (x + y) mod 3 at address {y[3:0], zw[3:0]},
with the word layout of a potential beat (cell 2zw in [31:0], cell 2zw + 1 in
[63:32]).

5. Bank schedule and forwarding
===============================

5.1 Frames
----------

In deposit each particle occupies a frame of four cycles, F0 to F3, at every
active bank. Frames of one bank start at least 4 cycles apart, and no particle
ever stalls. The array operations of a frame are listed below.

=====  ===========================  ===========================================
Cycle  Array                        Accumulate loop
=====  ===========================  ===========================================
F0     read word zlo
F1     read word zup
F2     free (earlier pending word)  sum of word zlo registered
F3     write word zlo               sum of word zup registered into pending
=====  ===========================  ===========================================

The density read is registered at the macro. The array output, valid in the
cycle after the read, is captured in a register at the end of that cycle. In the
next cycle the accumulate loop selects either this registered word or the
forwarded pending sum, adds the two 32-bit contributions (one per half, and 0
for a half outside the particle's three cells), and registers the sum. This loop
is one cycle long and is placed beside the density macro. The frame is placed
after the lane so that the particle's z contributions are ready at F2.

The sum of word zup is held in the pending register from the end of F3. It is
written to the array in the first later cycle in which the array is free, that
is, not in F0, F1 or F3 of any frame. With frames back to back this is F2 of the
next frame. When the next frame starts later, it is the cycle right after F3.

A read in F0 or F1 whose address equals the pending word, while that word is
still unwritten, takes the value of the pending register in place of the array
data. Clustered particles (same column, overlapping words, back to back) take
this path, and each sees the sum left by the one before it. Two back-to-back
frames on one column are shown below, with B reading the word that A left
pending.

=====  =====  =====  ==================================  ======================
Cycle  A      B      Array                               Accumulate loop
=====  =====  =====  ==================================  ======================
0      F0            read A.zlo
1      F1            read A.zup
2      F2            free                                A.zlo sum
3      F3            write A.zlo                         A.zup sum to pending
4             F0     read B.zlo, forwarded if pending
5             F1     read B.zup, forwarded if pending
6             F2     write pending A.zup                 B.zlo sum
7             F3     write B.zlo                         B.zup sum to pending
=====  =====  =====  ==================================  ======================

A bank whose weight is zero for a particle may skip its array accesses. The
accumulate loop must keep at least 60 ps of setup slack at sign-off. This
reserve is held for the later change to saturating accumulation, which adds to
the same loop.

5.2 Bank pipeline model
-----------------------

The bank pipeline was modelled in Murphi, cycle by cycle, before its RTL was
written. The model is in ``model/bank_pipeline.m`` and is run by ``make model``
(outside CI). It holds one bank of four words and four particles, each with a
free choice of lower word, the upper word following it, and frames that start at
any cycle from four cycles after the previous one. Each word counts the deposits
of every particle, so a lost update shows as 0 and a repeated one as 2.

The model checks that every deposit is applied exactly once when the bank is
idle, that every read at F2 or F3 holds exactly the older deposits on its word,
that no array write drops a deposit already written, that F3 never loads the
pending register while it still holds an unwritten word, and that the bank always
drains. Coverage points fail the run when forwarding into the lower or the upper
word, or the pending write in F2 or in an idle cycle, is never reached. The model
passes with 2,709 states in under a second. ``make model-no-forwarding`` runs a
copy without forwarding and passes only when that copy fails.

The model fixed the following rules, which the RTL must keep.

* The forwarding compare (pending word valid and at the same address) is made in
  the read cycle, F0 for the lower word and F1 for the upper word. The forwarded
  value is taken from the pending register at F2 or F3.
* The pending register is separate from the lower-word sum register. It keeps its
  value after its array write until the next F3 loads it.
* The pending write has the lowest priority at the array port. With frames back
  to back it lands at F2 of the next frame, at most two cycles after loading.
* A write at F3 is visible to a read in the next cycle, so no second bypass is
  needed.
* A bank whose x-y weight is zero either runs its whole frame adding zero or skips
  the whole frame, including the pending load.

The counterexamples of the model without forwarding are directed cases of the
testbench run ``+test=cluster``. All particles lie in one (x, y) column and are
accepted four cycles apart.

.. table:: Counterexamples of the bank model

   ======  ==========================================  ======================================
   Case    Particle sequence (z base index)            Failure without forwarding
   ======  ==========================================  ======================================
   CE1     1, then 3 (words 0 and 1, then 1 and 2)     second lower read of word 1 is stale
   CE2     1, then 1                                   second upper read of word 1 is stale
   CE3     0, then 1 (words 15 and 0, then 0 and 1)    wrap of the upper word from 15 to 0
   ======  ==========================================  ======================================

The model leaves out the 32-bit values and the two halves of a word, the timing
of the former and the lane (contributions are taken as ready at F2), the other
banks and slices, CLEAR, DENSITY_OUT, the force array, a reset in mid-frame, the
drain handshake and saturating accumulation.

6. Weighting lanes
==================

A weighting lane has three multipliers. ``WEIGHTING_LANES`` takes the values 2
and 4.

In deposit the slice first forms ``wxy = (bc_wx * wy[k]) >> 16`` once for each
of the three stencil rows, and each bank then forms
``mxy = (bc_mass * wxy) >> 16`` for its own row in a per-bank former. The lane then applies the three z weights in one lane cycle. In gather a
lane forms one cell weight per lane cycle and multiplies it into that cell's three
force components, accumulating over the bank's three z cells. The force words
zlo and zup are read early, from the z index, so the data is ready for the first
lane cycle.

At 4 lanes each bank has its own lane, and a gather particle needs 3 lane cycles.
At 2 lanes, lane l serves banks 2l and 2l + 1. A particle activates the three
banks of rows y - 1, y and y + 1, so one lane always serves two active banks. A
gather particle then takes 6 cycles, while a deposit particle still fits in 4
because the lane needs one cycle per bank.

Three lanes are not supported. With a fixed map, one lane would serve two banks,
and particles with i_y mod 4 of 2 or 3 would take 6 cycles. The mean of 4.5
cycles per particle times 3 lanes gives 13.5 lane cycles, above the limit of 12.
The first synthesis of the slice is made at 4 lanes, and the count (2 or 4)
whose slice comes nearer 23,000 cells is kept. The first synthesis gave 39,537
cells at 4 lanes and 28,367 at 2, so the package holds ``WEIGHTING_LANES`` = 2.
Gather then takes 6 cycles a particle, or 12 lane cycles.

7. Gradient unit
================

The gradient unit in the front end turns the 4096 potential beats into 4096 force
words. The beats arrive plane by plane (x outermost, z innermost), and the unit
keeps the planes x - 1, x and x + 1 in its three row buffers. When beat
(x + 1, y, zw) arrives, it is written to its buffer, and the force word of cell
pair (x, y, zw) is formed.

The z neighbours come from a window of three words of row (x, y). Only the
leading word zw + 1 is read from that row for each beat, and words 0 and 1 are
both read at zw = 0. The x + 1 neighbour is the arriving beat itself. The
accesses that one beat needs are listed below, by buffer.

===================  ===================================================  =========
Buffer               Accesses                                             Count
===================  ===================================================  =========
(x + y - 1) mod 3    read row (x - 1, y) word zw, read row (x, y - 1)     2
                     word zw
(x + y) mod 3        read row (x, y) word zw + 1 (words 0 and 1 at        0, 1 or 2
                     zw = 0, none at zw = 15)
(x + y + 1) mod 3    read row (x, y + 1) word zw, write beat (x + 1, y)   2
                     at word zw
===================  ===================================================  =========

No buffer needs more than two accesses per beat, which sets the rate of one beat
per 2 cycles. A neighbour beyond a face is not read and is replaced by the cell
itself. After the last beat the unit runs plane 15 once more with the x + 1
neighbour replaced by the cell itself. This trailing plane produces the last 256
force words at the same rate.

Each force word leaves the front end on ``fw_x``, ``fw_y``, ``fw_zp`` and
``fw_data``, at most one per cycle. The top passes it through one register
stage to slice x[1:0], bank y[1:0], address {x[3:2], y[3:2], zw}. POTENTIAL_IN
ends after the 4096th force word is written.

8. Gather latency
=================

The gather latency counts from the cycle in which a particle is accepted to the
cycle in which its result is first offered on ``force_valid``, with the output
FIFO empty and no backpressure. It must not exceed 25 cycles. The implemented
segments at the kept count of 2 lanes are listed below, with the plan's budget
beside them.

==============================================================  ======  ===========
Segment                                                         Cycles  Plan budget
==============================================================  ======  ===========
Front end (input register, index, weights, output register)     3       5
Top broadcast (central channel register, x select)              1       2
Slice (weight products, force read, lane cycles, slice sum)     13      10 (13)
Top return (return register, adder tree, output FIFO)           4       4
Total                                                           21      21 (24)
==============================================================  ======  ===========

The testbench measures the same 21 cycles (``gather_latency_cycles`` of the
workload run). At 4 lanes the slice segment is 10 cycles and the total 18.
The slice latency is the same for every particle, and the four slices return
their partial forces in the same cycle. The tag travels through a tag FIFO in
the top, pushed at broadcast and popped at return, so results leave in the order
of acceptance.

The front end accepts a gather particle only when it holds a credit for a free
entry of the output FIFO. The credit counter starts at ``FORCE_FIFO_DEPTH`` (10)
and is returned by one ``force_credit`` pulse per result taken at the port. The
credit loop is about 22 cycles long, which needs 8 credits at one particle per 3
cycles, so 10 entries sustain the full rate and ``force_ready`` never stalls the
pipeline. The speed grade adds at most four stages within the same limit of
25 cycles (section 19.4).

9. Reset
========

The engine has one clock domain and one reset, ``rst_n``, so a reset of that
domain is the reset of the whole engine. ``rst_n`` is active low and
asynchronous at the top. It passes through ``pme_reset_sync``, which asserts at
once and releases after three rising edges, and then through one register in
the top, ``rst_n_core``. That register is the only one whose data input the
synchronizer's asynchronous fall reaches, and its output is the synchronous
reset of ``u_front``, of the four slices and of the top's own logic alike. Every
level therefore enters and leaves reset on the same edge, wherever in the cycle
``rst_n`` falls. The path from the pin through the synchronizer's clears to that
register's data input, setup included, is held to 400 ps, so a fall at least
400 ps before a rising edge is taken at that edge (interface document,
section 8).

During reset every register clock gate is held open by its level's reset, so
gated registers also see clock edges. The SRAMs' gates follow their access
enables alone (10.1). All control and valid state is cleared.
Datapath registers and the SRAMs are not reset. What the arrays hold after a
reset is given in the interface document, section 6.

The minimum reset is ``rst_n`` low for 16 rising edges of a running clock. The
internal reset is asserted at the first or second of them, and every control
register is cleared at the edge after it, so 16 edges leave a wide margin. No pipeline has to
drain during reset, because every valid bit is cleared at once.

The handshake outputs of the top (``particle_ready``, ``potential_ready``,
``force_valid``, ``density_valid`` and ``reg_ack``) and ``reg_rdata`` are forced
to 0 by the internal reset itself, an AND with ``rst_n_core`` at the top. Cleared through their registers alone, they would fall
one edge after the internal reset is asserted, and a transfer could still
complete at that edge. The behaviour at the ports during and after reset is
given in the interface document.

10. Clock gating and scan
=========================

Every register group that idles in some phase is clocked through
``pme_clock_gate``. Its enable is the group's activity, its reset input is the
level's reset (active high), and ``scan_en`` drives its test enable. Examples are
the bank deposit datapath, the lane pipelines, the gather accumulators, the
gradient unit, the output FIFO storage and the density read path. The control
and valid state machines are not gated.

Scan is full. Each partition has four chains and the top's own logic has two,
22 in all, and every chain stays inside its own level. Flops are swapped for scan
flops after the floorplan, and the chains are stitched by location after the
first global placement. Once the clock tree is built, each chain is reordered by clock
leaf with the same flops and ports, so that a scan input is fed from a flop on
its own leaf, or behind the same gate, wherever one is left. Flops on
different leaves, and on differently gated branches above all, differ in clock
arrival, and their links needed most of the hold buffers of release 1.0. The mapping of the chains to the top's scan ports is
given in the interface document. The ``shift`` mode clocks ``clk`` at 10 ns with
``scan_en`` = 1, and the ``func`` mode at 833 ps with ``scan_en`` = 0.

10.1 SRAM clocks
----------------

Every SRAM is clocked through a ``pme_clock_gate`` of its own, inside its
wrapper. The gate's enable is the wrapper's ``enable``, the same signal that
drives the macro's ``ce_in``, so the macro's clock has a rising edge only in a
cycle with a read or a write. Its reset input is tied low, since the arrays are
not reset and need no edge during reset. The macro's output is used only in the
cycle after a read (5.1, 7), so nothing that is read depends on the macro's
output in a cycle without a clock edge. The cycles in which each SRAM's clock
runs are listed below, by phase. In every phase not listed its clock is stopped.

==================  =============  ==================================================
SRAM                Phase          Clocked in
==================  =============  ==================================================
density, 16         CLEAR          each of the 256 clearing writes
density             DEPOSIT        F0 and F1 (reads), F3 (write of zlo) and the
                                   write-back of the pending word, at each bank
                                   that holds a frame
density             DENSITY_OUT    each read of the density read sequencer
force, 16           POTENTIAL_IN   each write of a force word to its bank
force               GATHER         the two reads (zlo, zup) of each particle, at
                                   every bank, the banks without a row included
row buffer, 3       POTENTIAL_IN   each read and write of 7, at most two a beat, in
                                   the trailing plane too
==================  =============  ==================================================

A clock gate latches its enable while ``clk`` is low, so the access enable,
which comes from registers, must settle within the cycle before its edge, as it
did for ``ce_in``. After an idle stretch, and after reset, the first access is
clocked like any other, since the gate needs no edge to open.

In scan shift the gate's test enable (``scan_en``) runs the macro's clock in
every cycle. The macro's ``ce_in`` is the access enable masked by ``scan_en``
(``enable`` & !``scan_en``), so it stays low through the whole shift, and
shift neither reads nor writes an array. In capture, with
``scan_en`` low, the SRAMs follow the functional enables.

11. Partitions and boundaries
=============================

Every partition port is driven by a flop or lands in a flop placed next to its
pin, with no logic in between. The exceptions are ``rst_n``, which feeds a
synchronous reset tree, ``scan_en``, which feeds a buffer tree, and the front
end's ``ctl_mode``, which passes two gates of decode into the ``particle_ready``
flop. That path is short against its 333 ps, and it lets acceptance stop in the
cycle after the acknowledge of an IDLE write.

Each partition's SDC leaves the top 500 ps of the 833 ps cycle for its wires and
repeaters. The partition's own part of a boundary path, from its pin to the first
flop or from the last flop to its pin, therefore gets 333 ps, from which the
setup time and the clock uncertainty are taken. The speed grade sets these
shares per interface instead (section 19.3). The top adds one register stage
in the central channel on the broadcast, the force-write and the return paths.

The boundary paths and their latencies are listed below. Cycle 0 is the cycle in
which the producer's output flop holds the value.

=============================  ========================================  ===========
Path                           Contents                                  Latency
=============================  ========================================  ===========
particle accepted to ``pt_*``  index, nine clipped weights, mass or tag  <= 5
``pt_*`` to ``bc_*``           register stage, x select per slice        <= 2
``bc_valid`` to ``part_*``     slice gather at 4 lanes (2 lanes)         <= 10 (13)
``part_*`` to ``force_valid``  return register, adder tree, FIFO         <= 4
``dr_valid`` to ``dr_rvalid``  density read, pipelined one per cycle     <= 4
=============================  ========================================  ===========

In the x select, slice s looks for the k in {-1, 0, 1} whose column
(ix + k) mod 16 has x mod 4 = s. It gets ``bc_wx`` = wx[k] and ``bc_xhi`` =
column bits [3:2]. The one slice without such a k gets ``bc_wx`` = 0 and
``bc_xhi`` = 0. The y and z indices and weights and the mass pass unchanged. A
bank chooses its row and y weight from ``bc_iy`` and ``bc_wy`` in the same way,
and a bank without a row has weight zero.

A slice's ``busy`` is registered and stays 1 while any work accepted in an
earlier cycle is unfinished, including an unwritten pending word. The top waits
at least 3 cycles after its last command to a slice before it trusts
``busy`` = 0.

12. Clocking
============

The clock enters at the south-west corner. The top's trunk runs north through
the west channel to the central channel and east along it to the point where the
corners of the four slices meet. With the first outlines this point lies at
x = 272 um, 26 um east of the die centre. There it branches to the four slice
clock pins and to the top's own tree. In release 1.3 that tree is built with
a bound of 60 um between two of its cells where the rows allow, and it reaches
the top's registers after the slices', so the four slice clock pins hang on
one delay buffer on the trunk's last net, sized to bring the slices'
registers level with the top's. The front end's branch leaves the trunk
one stage before that point and returns west along the central channel on
trunk stages to the front end's clock pin on its east edge, where a few delay
buffers make up the rest. The front end's tree is built of the same buffers,
clock gates and trunk rule as the slice's. The return leg's long wires keep
more of their delay at FF than the slices' trees do, and the delay buffers
keep less, so that together the front end's registers follow the slices' from
SS to FF.

There is no separate macro tree. Each SRAM's clock gate (10.1) stands beside
the macro's clock pin and is fed from the register tree, from the branch two
levels above its nearest leaf, so that the SRAM is clocked a little ahead of
its registers. The SRAMs ask for 50 ps of hold at every input, and this lead
takes part of it off the hold repair at the cost of some setup at the SRAM
inputs, where there is slack to spare.

The clock budgets are given below. The skew inside a partition counts its
registers, and its SRAM clock pins have the lead row instead.

===========================================  ============================
Item                                         Budget
===========================================  ============================
Insertion, ``clk`` to any flop or macro pin  600 ps max
Share in the top's trunk                     230 ps
Share in a partition                         320 ps
Held back                                    50 ps
Skew across both levels                      100 ps max
Skew inside a partition, registers           50 ps max
SRAM clock pin ahead of its registers' mean  -25 to 40 ps at SS, -25 to 28 ps at FF
Slew at every pin of the clock network       60 ps max, at SS and FF
Port-path register to its level's mean       within 30 ps, at every corner
===========================================  ============================

The 30 ps window applies to every register on a port path, at the top and in
each partition. Sign-off allows 5% of the period (41.6 ps), and a register close
to the root can fail it while the skew stays within 100 ps.

The SRAM lead is measured from the mean of the registers of the SRAM's own
partition. Its upper bound comes from the skew across both levels. The
earliest SRAM pin lies L before its partition's mean, and the latest register
of the die at most 25 ps after its own level's mean (half the partition's
window), with the levels' means kept within 15 ps of each other. L + 40 ps must
therefore stay within 100 ps, which allows 60 ps, and 20 ps of that is kept for
the top's wider spread and for routing. At FF the trees keep about 70% of their
SS delay, and the lead, which is tree delay, is held to 0.7 x 40 = 28 ps. An
SRAM pin may trail the mean by as much as a register may, half the window. The
slew bound covers every pin of the clock network from the ``clk`` port to the
sinks: the inputs and outputs of the tree's buffers and inverters, the clock
inputs and outputs of the clock gates, and the register and SRAM clock pins,
in both modes. Sign-off checks clock slew at the typical corner on registers
only, so the project's flat timing traces the network from the port and reads
every such pin at SS and FF (``scripts/flat_timing.tcl``). Until the
derivative's closure the check read the sinks alone, and releases 1.3 and 2.0
were signed off on that reading. At the worst pin at SS release 1.3 reads
103.9 ps, at each slice's density SRAM clock gate, with its top's tree built
with that bound (``make signoff`` at ``bed1b9b``,
``runs/top_clock_scan.rst``), and release 2.0 reads 110.6 ps, at the first
buffers of its top's gated sub-trees (``runs/reset_entry_layout.rst``). The
limit stays open in the pending list for both.

The trees of release 1.2 are compared with the budgets below, at the slow
corner (SS), from its release run (``runs/release_1_2.rst``). The partitions'
figures are those of their own sign-off, and the figures across both levels
come from flat timing of the routed levels. The SRAM lead was read from the
same flat timing.

=====================================  ==============  ========================
Item                                   Budget          Built (SS)
=====================================  ==============  ========================
Slice, mean register clock             320 ps          271 ps
Front end, mean register clock         320 ps          175 ps
Skew inside the slice / front end      50 ps           34 / 33 ps
SRAM lead, slice / front end           -25 to 40 ps    -7 to 29 / 4 to 17 ps
Slew at a clock pin                    60 ps           52 ps
Insertion across both levels           600 ps          498 ps
Skew across both levels                100 ps          67 ps
Port registers from the level's mean   30 ps           11 ps
=====================================  ==============  ========================

At the fast corner insertion is 362 ps, skew 57 ps, the SRAM lead -12 to
21 ps and the worst clock slew 44 ps. The front end's register mean lies
1.7 ps after the slices' at SS and 7.8 ps after it at FF. In release 1.1
the front end's row buffer 0 had its clock gate 43 um from the macro's clock
pin, which saw 62.9 ps of slew at SS. Buffer 0 stands against the north edge
of the core, its clock pin is at the macro's north end, and the column beside
the buffers has no rows, so the gate was legalized into the rows below the
macro. Rows are now left above the stack, and the gate stands beside the pin
(31.7 ps at SS).

13. Power
=========

Each partition has M1 and M2 rails under the standard-cell rows and presents its
supply on M5 straps. The top carries power on an M8 and M9 mesh that drops onto
the partition straps. The static IR drop limit of 2.5% is shared as 1.5% at the
top and 1.0% in each partition, because the drops of the two levels add.

The SRAM power used for the IR analysis is 1.5 mW per ``fakeram_256x64`` and
2.5 mW per ``fakeram_256x128``. These figures are estimates, since the macro
models are abstract.

At most 28% of the cells of each level may be SLVT. The flow maps to LVT first
and uses SLVT only where timing needs it.

14. Floorplan
=============

14.1 Arrangement
----------------

The front end is a tall column on the west edge, next to the particle and force
pins. The four slices form a 2 x 2 array east of it, split by one horizontal
central channel. A 12 um channel runs between the front end and the slices (the
west channel), and another between the two slice columns. Edge channels are
6 um wide and inner channels 12 um. The top is a 2:1 rectangle.

The slices are placed with the orientations below, so that every slice has its
pin edge on the central channel and the four clock pins meet in the middle.

==========  ===========
Position    Orientation
==========  ===========
south-west  R0
south-east  MY
north-west  MX
north-east  R180
==========  ===========

In a slice the macros stand along the edge away from the channel, and the lanes
lie between the macros and the pin edge. Every macro has its pins on one side,
so each bank's force macro is mirrored to face its density macro, and the two
share one pin channel 20.4 um wide. Channels of that width get well taps, which
channels under 14 um would not. The macro row stands 6.48 um off the core edge,
so the channels between macros are open at both ends for routing and for the
clock tree. In the front end the row buffers lie at the north end, where the
potential enters, mirrored so that their pins face the logic, with 15.12 um of
rows between them, since stacked without gaps they overflowed global routing. The density mux sits at the north end of the west channel, under the
solver pins, and the register port at its south end, beside the clock. The
broadcast runs east along the central channel, and the partial forces return
along it to the adder tree.

14.2 Outline derivation
-----------------------

The outlines are sized together, because every micron added to a slice also
widens the top's 2:1 outline. With edge channels of 6 um and inner channels of
12 um, the outlines satisfy::

    W(top) = W(front) + 2 W(slice) + 36
    H(top) = 2 H(slice) + 24
    W(top) = 2 H(top)
    H(front) = 2 H(slice) + 12

Together they give W(front) + 2 W(slice) + 36 = 2 (2 H(slice) + 24).
The first outlines take 0.16 um2 per placed cell, scan flops included. The area
of each partition is its macro area plus its cell area, divided by its
utilization.

=============  ==========  =================================  ===========  ==========
Level          Macro area  Cell area                          Utilization  Area
=============  ==========  =================================  ===========  ==========
``pme_slice``  8,427 um2   23,000 x 0.16 = 3,680 um2          52%          23,283 um2
``pme_front``  2,107 um2   18,000 x 0.16 = 2,880 um2          54%          9,235 um2
=============  ==========  =================================  ===========  ==========

With W(slice) = 23,283 / H(slice) and W(front) = 9,235 / (2 H(slice) + 12), the
relation leaves one equation in H(slice), which is solved numerically::

    slice_area = (8427 + 23000 * 0.16) / 0.52
    front_area = (2107 + 18000 * 0.16) / 0.54

    def excess(h):
        return front_area / (2 * h + 12) + 2 * slice_area / h + 36 - (4 * h + 48)

    low, high = 50.0, 300.0
    for step in range(60):
        middle = (low + high) / 2
        if excess(middle) > 0:
            low = middle
        else:
            high = middle
    print(low, slice_area / low, front_area / (2 * low + 12), 2 * low + 12)

The first outlines that result are given below.

=============  ========  ========
Level          Width     Height
=============  ========  ========
``pme_slice``  209.1 um  111.4 um
``pme_front``  39.3 um   234.7 um
``pme_top``    493.5 um  246.7 um
=============  ========  ========

The top's own 1,760 um2 of cells (11,000 x 0.16) lie in about 19,400 um2 of
channels.

14.3 Frozen outlines
--------------------

The outlines were fixed at RTL freeze by the same relation, applied to the die
outlines that the top places, with each core 1.08 um inside its die on every
side so that the partitions' M5 straps stay clear of their M5 pins. The areas
come from the first placement of the two-lane RTL rather than from synthesis,
because scan flops, taps and port buffers added 10 to 20% to the synthesized
cell area and the synthesized sizes placed at 53.7% and 55.5%.
``scripts/outlines.py`` computes them from the measured areas.

=============  ======================  ======================  ===========  ===========
Level          Die                     Core                    Die area     Utilization
=============  ======================  ======================  ===========  ===========
``pme_slice``  222.210 x 115.020 um    220.050 x 112.860 um    25,559 um2   52.0%
``pme_front``  27.660 x 242.040 um     25.488 x 239.760 um     6,695 um2    53.3%
``pme_top``    508.080 x 254.040 um    508.080 x 254.040 um    129,073 um2  partitions
=============  ======================  ======================  ===========  ===========

The utilization is that of the first placement. The front end came out near a
third of its estimate of 18,000 cells (6,459 at synthesis), so its column is
narrower than the first estimate and the slices wider.

15. Routing layers
==================

The partitions route on M1 to M5. The top routes its signals up to M7, above the
partitions where needed, and uses M8 and M9 for power only.

16. Saturating accumulation (late change)
=========================================

16.1 Rule
---------

Density accumulation saturates at 2^32 - 1 instead of wrapping. This is the
late change, applied by an ECO to the routed slice after sign-off. The frozen
design wraps modulo 2^32, as section 2.4 states, and its sign-off records
refer to it.

Each 32-bit density cell saturates on its own. When a contribution is added
to a cell, the cell takes the sum if it is below 2^32, and 2^32 - 1 otherwise::

    density = min(density + add, 2^32 - 1)

The two cells of a density word are independent, so one can saturate while the
other keeps counting. Because every contribution is positive or zero, a cell
holds the smaller of 2^32 - 1 and the exact sum of its contributions since the
last CLEAR, across any number of DEPOSIT phases. The order of acceptance
therefore still does not change the result.

DENSITY_OUT returns 0xFFFFFFFF for a saturated cell. A cell whose sum lands
exactly on 2^32 - 1 reads the same, and the solver must take the value as "at
least 2^32 - 1". No counter or status bit records a saturation. PARTICLES,
CLIPPED and OUTSIDE count as before, and STATUS is unchanged. CLEAR zeroes a
saturated cell like any other, and POTENTIAL_IN and GATHER are not affected.

16.2 Implementation
-------------------

The change stays inside the bank's one-cycle accumulate loop of section 5.1.
The 32-bit add of each cell keeps its carry out, and the carry selects all ones
in place of the sum. The saturated sum is registered in the lower-word sum
register at F2 and in the pending register at F3. A read in F0 or F1 that takes
the pending word by forwarding thus adds to a value that is already saturated,
and a cell hit again while its update is in flight sees the saturated sum. The
forwarding compare, the frame schedule and the array port are unchanged.

The select adds one gate level after the carry, the slowest output of the
adder, with a fan-out of 32. The 60 ps of setup slack that section 5.1 holds
back on the loop is kept for it. The ECO replaces the fan-in cones of the
lower-word sum and pending registers of every bank in the routed slice, and
leaves the slice's ports and outline as they are.

16.3 Example at the limit
-------------------------

A particle at the centre of cell (14, 11, 20) has the positions 0x0E800000,
0x0B800000 and 0x14800000. Every axis gives its own cell the weight 49152
(0.75), so the contribution to that cell of a particle of mass M is::

    wxy = (49152 * 49152) >> 16 = 36864
    mxy = (M * 36864) >> 16
    add = (mxy * 49152) >> 16

A mass of 2^32 - 1 adds 1,811,939,327, and two such particles leave
3,623,878,654, which is 671,088,642 short of 2^32. A third particle at the same
place then gives the results below, read in bits [31:0] of DENSITY_OUT beat
3770.

==============  ============  ===========  ============  ============
Third mass      Contribution  Exact sum    Frozen        Late change
==============  ============  ===========  ============  ============
1,590,728,630   671,088,640   2^32 - 2     0xFFFFFFFE    0xFFFFFFFE
1,590,728,632   671,088,641   2^32 - 1     0xFFFFFFFF    0xFFFFFFFF
1,590,728,633   671,088,642   2^32         0x00000000    0xFFFFFFFF
==============  ============  ===========  ============  ============

A fourth particle of mass 2^32 - 1 after the last row leaves 0x6BFFFFFF in the
frozen design and 0xFFFFFFFF with the late change. The cell lies in the upper
of the two words that each of these particles updates (z base 20, words 9 and
10). With the particles accepted back to back, each of them after the first
therefore takes the cell from the pending register.

16.4 Verification
-----------------

The reference model saturates each cell by the rule of section 16.1. The
testbench run ``+test=saturate`` drives cells past 2^32 with masses near
2^32 - 1 and checks every density beat against the model. It covers back-to-back
hits on one cell with the cell in the forwarded upper word and in the
forwarded lower word, hits that read the cell from the array, sums that end
exactly at 2^32 - 2, 2^32 - 1 and 2^32, clustered bursts over two DEPOSIT
phases, and a CLEAR after saturation. The run is built on the patched sources
and is not part of the frozen design's runs. It must fail on the frozen RTL.

17. Spare cells
===============

17.1 Clusters
-------------

Every level carries spare cells in its base layers, so that a fix found after
a base-layer tape-out can be made in the metal layers alone. The spares stand
in clusters, and each cluster holds one or more base sets. A base set holds the
cells below, all of them LVT (``_ASAP7_75t_L``). The flop is the design's own
scan flop.

=========  =====  ==============================================
Cell       Count  Note
=========  =====  ==============================================
INVx2      1
BUFx2      1
NAND2x1    1
NOR2x1     1
OR4x1      1
AO22x1     1
XOR2x1     1
SDFHx1     1      D, SI, SE and CLK tied low, see 17.4
TIELOx1    1      holds every input of the set, 20 pins
=========  =====  ==============================================

The kinds of cluster are listed below. The port clusters serve the register
port's control logic (``u_control``). A change there is likely to touch the
event counters, whose 32-bit increments have the least setup slack of the
top's own logic, so their extra gates are wide NAND and NOR gates in SLVT.
The extra gates share two ties of 16 and 19 pins.

=====  =============  =========================================  =====  ====
Kind   Level          Contents                                   Cells  Ties
=====  =============  =========================================  =====  ====
slice  ``pme_slice``  3 base sets                                24     3
front  ``pme_front``  2 base sets                                16     2
top    ``pme_top``    1 base set                                 8      1
port   ``pme_top``    1 base set, 5 NOR4xp75, 2 NAND4xp75,       17     3
                      1 OAI21xp5, 1 AO22x1, extra gates SLVT
=====  =============  =========================================  =====  ====

17.2 Count and places
---------------------

Every point of a level's rows must lie within 50 um of a cluster centre. The
rows are the standard-cell area, without the macros, the partitions and their
halos, and with the top's channels. The counts per level are given below, with
the share of the level's cells without spares in release 1.3. The top's cells
are those of its layout with the single reset register of section 9 and the
tree of section 12, signed off by ``make signoff`` at commit ``bed1b9b``
(``runs/top_clock_scan.rst``).

=============  ========  ===========  ==============  =====
Level          Clusters  Spare cells  Cells in 1.3    Share
=============  ========  ===========  ==============  =====
``pme_slice``  16        432          30,678          1.4%
``pme_front``  7         126          8,169           1.5%
``pme_top``    26 + 6    354          12,353          2.9%
=============  ========  ===========  ==============  =====

The top's count is set by the reach, since its standard-cell area is a network
of channels 6 to 12 um wide around the partitions. With 20 plain clusters a
point of a channel lay 57 um from the nearest centre. With 24 the farthest
point lay at 49.7 um, which leaves nothing for legalization, and 26 bring it
to 47 um. The six port clusters stand among ``u_control``'s
cells at the south end of the west channel.

The places are planned per level, in ``flow/<level>/spares.csv``, which
``scripts/spare_plan.py`` writes from the level's routed DEF, that of release
1.1 for the slice and the top. The front end's table was planned again from
its rows of release 1.2, which left rows above the top SRAM of its row
buffer stack. Those rows lie 44 um or more above any row below that SRAM, so
the cluster under its halo was replaced by two, one near each end of those
rows, and every row point lies within 47.1 um of a planned centre. A planned
centre keeps 2.5 um of the reach for legalization (47.5 um).
Each centre is moved up to 6 um to the spot with the least logic around it
that has rows for the whole cluster. No centre lies in the strip of rows
between the SRAMs and the core edge, since that strip carries the wires to the
macros' pins. The insertion and the check read the table, so a change of
places is made in the table and is seen by both.

17.3 Insertion and survival
---------------------------

The spares are created after global placement and the scan stitch, packed
around their cluster's centre, with every input on the cluster's tie and every
output left open. Every gate and tie is marked dont_touch. Detailed placement
legalizes the spares, and they are then fixed (FIRM) where it put them, so
that the later legalizations, timing repairs, the clock tree, fill and the ECO
of section 16 never move them. A spare drives nothing and has no clock, so no
repair uses or removes one. A cluster whose centre lies in one of the top's
placement regions joins that region, since the legalizer keeps other cells out
of it.

17.4 Spare flops
----------------

A spare flop is on no scan chain and not on the clock tree, so that the chains,
their patterns and the tree stay those of the logic. It is not marked
dont_touch, because a held flop stops the tree builder. Its clock pin reads no
arrival, and the clock reports skip it. A fix that takes a spare flop connects
its CLK in metal to the nearest leaf of the clock tree, and can stitch it into
a chain in metal, which changes that chain's patterns.

17.5 Use in a metal ECO
-----------------------

A metal-only ECO takes its gates from the nearest cluster. Each input that the
fix needs is cut from the tie and connected to its new driver, and the output
is connected to the loads. The cells stay where they are, and only metal and
via layers change. Every spare that an ECO uses is listed in a CSV file of the
ECO (such as ``eco/counters/spares_used.csv``), one instance a line, and the
check accepts new connections on those spares alone.

17.6 Check
----------

``make spare-check`` runs ``scripts/check_spares.py`` on the routed slice,
front end and top and on the ECO slice, and ``make signoff`` runs it too. It
prints the spares of every cluster by cell, and it fails when any of the
following holds.

* A cluster is missing or lacks a cell, or a spare is not fixed.
* A cluster's centroid lies more than 3 um from its planned centre.
* A spare pin is on a net other than its cluster's tie net or an open output
  net of its own, and the spare is not listed as used.
* A cell or net whose name begins with ``spare_`` belongs to no planned
  cluster.
* A point of the rows lies beyond the reach of 17.2 from every complete
  cluster.

A table is also held to the rows of its level's floorplan before anything is
placed, since a change of the rows can leave it behind. ``make spare-plan``
writes each level's floorplan DEF and runs ``scripts/check_spares.py --plan``
on it. The top's floorplan is made in a folder of its own from views of the
partitions' floorplans. The check fails when a planned centre lies more than
3 um from every row, or when a point of the rows lies more than 47.5 um from
every planned centre. The 2.5 um left below the reach cover legalization,
which moved no cluster more than 0.81 um in release 1.2. ``make signoff``
runs it on each level before placement, and CI on every level's floorplan,
where it must also fail on release 1.2's front end table
(``tests/spares/pme_front_1_2.csv``).

18. Saturating event counters (metal-only change)
=================================================

18.1 Rule
---------

PARTICLES, CLIPPED and OUTSIDE hold at 2^32 - 1 instead of wrapping. This is the
second late change. It is made after the base layers of release 1.2 are
frozen, in metal only, on the top that carries the ECO slices of section 16.
Each counter saturates on its own::

    count = min(count + event, 2^32 - 1)

where event is 1 in a cycle in which the counter's registered event input is
1. A counter that reads 0xFFFFFFFF has seen at least 2^32 - 1 events since the
phase started. The clear at the start of DEPOSIT or GATHER is unchanged and
takes priority over an event in the same cycle. The clear acts at the edge
after the one that starts the phase, since the start is registered, so a
counter at 2^32 - 1 reads 0 from the first read that the port can take after
the start. Reads, the register map, the
phase rules and STATUS are unchanged, and no register or bit is added.

18.2 Implementation
-------------------

In the RTL (``pme_top_control``) each counter adds its event bit ANDed with the
complement of the counter's AND reduction. The patch is kept in the ECO folder
and applied to a copy of the sources, after the patches of section 16. The
counter clock gate is unchanged, so a saturated counter is still clocked by
each event and loads its own value.

In the layout the change uses only the spare cells of the top's port clusters
(section 17), their tie cells and metal. No cell is added, removed or moved.
Each counter bit is held by a scan flop with only an inverted output, so the
counter's complement is available at the flops. For each counter the patch
builds the following from the port clusters' SLVT gates:

===========  =====  ==================================================
Spare cell   Count  Function
===========  =====  ==================================================
NOR4xp75     8      one per four bits, 1 when all four are 1
NAND4xp75    2      one per 16 bits, 1 when any of the 16 is 0
OAI21xp5     1      complement of event AND (either half not all ones)
AO22x1       1      event AND (either half not all ones)
INVx2        1      the event, from the register's inverted output
===========  =====  ==================================================

Every input pin of the counter's increment cone that takes the registered
event (``u_control.ev_particle_q`` and its siblings), directly or through
buffers and inverters, is moved to the AO22 output, or to the OAI21 output
where it takes the event's complement. An inverter or buffer that the
increment cone shares with the counter clock gate's enable is left in place,
and only its loads inside the cone are moved, so the enable still takes the
raw event. The event register has only an inverted output, so a spare
inverter on it gives the true event that both gates need, and the inverter
ahead of the enable keeps its own loads. Taken from that inverter instead, an
RVT INVx1, the event lost 75 ps there. The three counters together take 24
NOR4, six NAND4, three OAI21, three AO22 and three inverters. The spares taken and their functions are
listed in ``eco/counters/spares_used.csv``, and the ECO stops if its choice
differs from that list.

The new logic adds three gate levels ahead of the increment, on paths that
start and end at the counter flops inside the top's own logic. In release 1.1
the counters' worst setup slack at SS was 125.6 ps (CLIPPED). Four LVT levels
(OR4, OR4, AO22 and an inverter) took about 90 ps of it before any wire, and a
trial of that form on a routed top missed by 20 ps. The SLVT form of the table
is faster by a level and by its cells. The NOR4 of each four bits is taken
nearest its flops, the NAND4 halfway to the increment cone, and the OAI21 and
AO22 nearest the pins they drive, and spares of a kind are then exchanged to
shorten the longest wire from a flop through the new gates. No repair is
possible in metal, so the change passes only if sign-off's setup and hold
checks of the changed top pass at SS and FF. The changed nets are routed
incrementally. The routing of other nets may move, but every cell, the fill
and the partitions stay in place.

18.3 Verification
-----------------

The reference model counts each event class with the rule of section 18.1.
Sign-off of the configuration ``pme_top_metal`` proves the routed netlist equal
to the resynthesized patched RTL, compares it with that RTL, and holds the base
layers, ports, pins, pin order and outline to the release database.

The testbench run ``+test=counters`` cannot reach 2^32 events in simulation.
At the start of a particle phase it therefore presets each counter to a few
counts below 2^32 - 1 and then drives real particles, so that the events, the
increment and the new hold logic all run on their own paths and only the
starting state is preset. The run takes each counter to saturation alone and
all three together, reads every counter during and after the phase, starts a
new phase to check the clear, and checks every read against the model. It
passes on the patched RTL and the metal ECO's netlist, and must fail on the
frozen RTL and on the release netlist, where the counters wrap to 0.

19. Speed grade at 1.3 GHz
==========================

19.1 Grade
----------

The speed grade runs ``clk`` at 1.3 GHz (769 ps) in the ``func`` mode and at
10 ns in ``shift``. It is built beside release 1.3 from the same sources, with
its own copies of the modules and layout inputs that change, and it carries
both late changes in its RTL (sections 16 and 18). The function, the ports,
the register map and the phase rules are those of release 1.3 with both late
changes. Release 1.3 is left as it is apart from changes asked for in all
configurations alike, such as the reset entry change of its top (section 9),
and a rebuild of it must give the same databases as its last run.

The rules that carry over from release 1.x unchanged are listed below.

===================================  ==============================================  =======
Item                                 Rule                                            Section
===================================  ==============================================  =======
Clock uncertainty                    25 ps setup, 8 ps hold
Corners                              setup at SS (0.63 V, 100 C), hold at SS and FF
On-chip variation                    5% on cells and nets, 10% on the SRAMs
SLVT cells                           at most 28% of each level                       13
Clock insertion and skew             600 ps and 100 ps, split 230 / 320 / 50 ps      12
Clock slew                           60 ps at every register and SRAM clock pin      12
SRAM lead                            -25 to 40 ps at SS, -25 to 28 ps at FF          12
Port registers                       within 30 ps of the level's mean                12
Static IR drop                       1.5% at the top, 1.0% in each partition         13
Routing layers                       partitions M1 to M5, top to M7, M8 and M9       15
                                     for power
Utilization at placement             52% slice, 54% front end                        14.2
Top outline                          2:1, channels of at most 12 um                  14.1
Rates                                as for release 1.3                              3
Gather latency                       at most 25 cycles                               8
Accumulate loop                      one cycle, no stage between array read and      5.1
                                     array write
Hold buffers                         at most 7,000 in the whole design
Spare reach                          50 um, 47.5 um at plan                          17.2
Scan wire                            at most 1.2 times release 1.0's length at
                                     each level
===================================  ==============================================  =======

The grade's limits hold the top's rates and latency as goals of the
testbench's workload run. The goals are 4.0 cycles per deposit particle, 12
gather lane cycles per particle, 25 cycles of gather latency, one cycle per
density beat and 2 cycles per potential beat.

19.2 Release 1.3 at 769 ps
--------------------------

The routed databases of release 1.3's release run (commit ``aaa448e``) were
timed again at 769 ps with the sign-off parasitics, corner, variation and
uncertainty. ``make period-study STUDY_BUILD=DIR`` repeats this on a release
build with its sign-off run, with release 1.3's constraints and the period
alone changed, and reads the groups below within 0.5 ps. The port delays are
absolute, so every setup slack falls by the 64 ps of the period change. The
slice's baseline is the ECO slice, because the grade carries the saturating
accumulation. The worst slacks are given below.

=====================================  ==========  ==========
Database                               833 ps      769 ps
=====================================  ==========  ==========
ECO slice                              +15.5 ps    -48.5 ps
Front end                              +41.9 ps    -22.1 ps
Top                                    +26.0 ps    -38.0 ps
Flat, ECO and metal databases          +7.3 ps     -56.7 ps
Saturating accumulate loop, ECO        +18.5 ps    -45.5 ps
=====================================  ==========  ==========

The loop's figure is that of the ECO's own report. Sign-off timing of the
same database reads -40.7 ps at the worst loop endpoint. The failing paths
are grouped by function below, with the worst slack and the failing
endpoints of each group. The groups hold all 768 failing endpoints of the
slice, 120 of the front end and 248 of the top.

=============  ==================================================  =======  =========  ========
Level          Group                                               Worst    Endpoints  Handled
=============  ==================================================  =======  =========  ========
``pme_slice``  bank former (weight select, held x-y weight and     -48.5    205        19.4
               operand into the partial products and former)
``pme_slice``  lane multiplier and lane sums                       -42.8    330        19.4
``pme_slice``  accumulate loop (forward flag, pending and array    -40.7    166        19.6
               word into the sum and pending registers)
``pme_slice``  lane products into the bank's contribution and      -29.5    25         19.4
               upper registers
``pme_slice``  x-y weight product (``held_wxy``)                   -26.3    35         19.4
``pme_slice``  ``rst_n`` into clock gate enables                   -13.2    5          19.3
``pme_slice``  lane sums into the output register                  -4.8     2          19.4
``pme_front``  particle inputs into the input flops                -22.1    103        19.3
``pme_front``  weight arithmetic                                   -13.9    16         19.4
``pme_front``  ``ctl_mode`` decode                                 -3.7     1          19.3
``pme_top``    return adder tree                                   -38.0    18         19.4
``pme_top``    broadcast into slices 1 and 3                       -37.3    64         19.3
``pme_top``    west pins to the front end's particle inputs        -35.4    105        19.3
``pme_top``    density read return from slices 1 and 3             -32.1    12         19.3
``pme_top``    register port, address to read data and SHIFT       -30.5    28         19.3
``pme_top``    output FIFO and ``force_ready``                     -29.0    12         19.3
``pme_top``    ``density_ready`` into the density FIFO count       -27.7    1          19.3
``pme_top``    force write into slices 1 and 3                     -25.9    8          19.3
=============  ==================================================  =======  =========  ========

The top was later laid out again for the single reset register of section 9.
The new top signs off at +10.4 ps of setup at 833 ps, as do its ECO and metal
forms, and flat timing of the ECO and metal databases still reads +7.3 ps
(``runs/reset_entry_layout.rst``). The new top was not timed at 769 ps, so the
top's figures and groups in this section are those of the release run's top.

19.3 Port budgets
-----------------

The external port delays stay in picoseconds as the interface document gives
them (450 ps at the west inputs, 420 ps at the west outputs, 300 ps at the
north edge and 330 ps at the south edge). The top's share of a path from an
external port therefore shrinks by the whole 64 ps, and the failing paths of
the register port, the output FIFO and the density FIFO are closed inside the
top. In ``shift`` every port keeps 40% of the 10 ns period.

A partition's budget is set per interface from the top's share of each path
at 769 ps, and not as one fraction of the period. The top's share is the port
delay of the partition's SDC. The partition keeps the rest, from which its
setup time and the clock uncertainty are taken. The split does not change the
slack of a whole path, but it sets which side must recover a failure. The
slice's budgets are given below with the slice's worst slack at 769 ps under
the split of 1.3 (500 / 269 ps, reset 300 / 469 ps) and under the grade's,
and the worst whole path at the top, timed with the partitions' views of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 11 14 10 41

   * - Slice ports
     - Top / slice
     - Slice, 1.3 / grade
     - Whole path
     - Reason
   * - ``bc_valid``, ``bc_mass``, ``bc_xhi``, ``bc_wx``, ``bc_iy``,
       ``bc_wy``, ``bc_iz``, ``bc_wz``
     - 250 / 519
     - +36.5 / +6.5
     - -37.3
     - The broadcast into slices 1 and 3 failed, and the held-back stage
       (19.4) now puts a bank register beside each slice. The top's share
       is split again from the measured crossing of that bank (19.13). The
       slack and whole path figures are those of the first split, 530 /
       239 ps.
   * - ``fw_valid``, ``fw_bank``, ``fw_addr``, ``fw_data``
     - 520 / 249
     - +35.5 / +15.5
     - -25.9
     - The force write into slices 1 and 3 fails. The slice gives the top
       20 ps.
   * - ``clr_valid``, ``clr_addr``, ``dr_valid``, ``dr_bank``, ``dr_addr``,
       ``ctl_gather``
     - 500 / 269
     - +37.2 / +37.2
     - +4.6
     - The whole paths pass, so the split of 1.3 stays.
   * - ``dr_rvalid``, ``dr_rdata``
     - 530 / 239
     - +54.0 / +24.0
     - -32.1
     - The density return from slice 1 into the density mux fails. The slice
       gives the top 30 ps.
   * - ``part_valid``, ``part_force``, ``busy``
     - 500 / 269
     - +66.2 / +66.2
     - +37.2
     - The whole paths pass. The return's failures lie in the top's adder
       tree (19.4).
   * - ``rst_n``
     - 270 / 499
     - -13.2 / +16.8
     - +57.7
     - The reset reaches clock gate enables, which the tree clocks early, so
       it keeps its longer share, and the slice gets 30 ps more of it
       because the whole path passes.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 / 269
     - +20.2 / +20.2
     - +60.6
     - Unchanged from 1.3.

The front end's budgets are given below in the same way. In 1.3 the top kept
600 ps of the particle inputs and 500 ps of the other ports.

.. list-table::
   :header-rows: 1
   :widths: 24 11 14 10 41

   * - Front end ports
     - Top / front
     - Front, 1.3 / grade
     - Whole path
     - Reason
   * - ``particle_valid``, ``particle_data``
     - 450 / 319
     - -22.1 / +127.9
     - -35.4
     - The path runs from the top's west pins straight into the front end's
       input flops, with no logic to cut. The top registers these ports at
       its pins (19.4), so they are driven from a top register and the top
       keeps an ordinary share. The whole path figure is that of 1.3's
       structure.
   * - ``particle_ready``
     - 600 / 169
     - +25.1 / +25.1
     - above 0
     - The front end's register drives the top's west pin and the top's pin
       register, so the top keeps the share of 1.3 for its wire and the
       450 ps outside.
   * - ``ctl_mode``, ``ctl_start``, ``ctl_shift``
     - 480 / 289
     - -3.7 / +16.3
     - above +150
     - ``ctl_mode`` passes two gates of decode inside the front end
       (section 11), and the top's side has ample room.
   * - ``potential_*``, ``force_credit``, ``pt_*``, ``fw_*``, ``ev_*``,
       ``grad_done``, ``busy``, scan ports
     - 500 / 269
     - +17.9 / +17.9
     - +20.0
     - Unchanged from 1.3. The front end's worst is ``fw_data``.
   * - ``rst_n``
     - 300 / 469
     - +62.5 / +62.5
     - above +150
     - Unchanged from 1.3, for the reason given for the slice.

19.4 Pipeline and gather latency
--------------------------------

The gather path may take at most four register stages more than release 1.3,
which brings its latency from 21 to at most 25 cycles. A failing segment is
first restructured, with a faster multiplier or adder or a register moved,
and a stage is taken only where that falls short. The plan and the grade's
RTL are compared below. The workload run measures 24 cycles.

==============================================  ========  =============  =========  ======================================
Segment                                         1.3       Planned        Grade RTL  Stage or restructuring
==============================================  ========  =============  =========  ======================================
Top's particle input register                   none      1              1          one register at the west pins
Front end                                       3         3              3          minus weight in one adder, flat ready
                                                                                    decode
Top broadcast                                   1         1 (2)          2          held-back stage taken, one register
                                                                                    bank per slice beside its pins
Slice                                           13        13 or 14       14         particle stage ahead of the x-y
                                                                                    weight product; lanes and former in
                                                                                    carry-save form
Top return                                      4         5              4          first adder level as a carry-save
                                                                                    stage
Total                                           21        at most 24     24
                                                          (25)
==============================================  ========  =============  =========  ======================================

The figures in parentheses include the held-back stage.

The particle inputs are registered at the top's west pins in one stage
without a second entry. ``particle_ready`` stays a register of the front end,
which drives the west pin and the enable of the top's pin register. A
particle is accepted at the port in a cycle with ``particle_valid`` and
``particle_ready`` both high, the pin register holds it and a taken flag
in the next cycle, and the front end takes it from there unconditionally,
whatever the phase has become. The front end raises ``particle_ready`` for
one cycle at a time, because it learns of a transfer only one cycle later.
It lowers the ready in the cycle after each ready cycle and raises it again
only when its interval, phase and credits allow another particle. Every
particle interval is at least 3 cycles, so the rates are unchanged, and a
particle that arrives while the ready is low waits at most one cycle at the
port. The credit and the phase are checked when the ready is raised, so no
particle ever waits at the pins for the front end or for a credit, and an
IDLE write leaves at most the one particle of the pin register, which is
processed and counted. The drain and the quiet window of 19.5 count the pin
register as activity.

The held-back stage was to be taken only if the new budgets and the top's
layout could not close the broadcast into slices 1 and 3, and it is taken.
In the grade's first full pass that broadcast failed flat timing at SS by
about 100 ps, from the central channel register to the particle registers
of slices 1 and 3. The path is about 690 ps of repeated wire and the
slices' input hold buffers, and the slices' flops are clocked about 110 ps
before the top's registers.

The broadcast is delayed to all four slices alike, because the adder tree
takes the four partial forces in one cycle. The x select and the central
channel register (``channel_*``) are kept, and one register bank per slice
follows, to be placed beside that slice's pins. Each bank takes the slice's
own x fields and a copy of the mass and the y and z fields. The channel
register has one valid copy per slice, which becomes that bank's valid. The
banks' valids are reset, and their data registers load in every cycle,
because a clock gate beside the slice would need its enable from the
central channel within the very cycle that the stage takes off the
broadcast. A slice reads the fields only with ``bc_valid``. Both stages
count as activity for the drain and the quiet window (19.5).

``ctl_gather`` is a level for the whole GATHER phase and needs no stage. It
reaches the slices' ports 6 cycles before the first broadcast of a phase at
the earliest, and it falls only after the quiet window, when every slice is
idle. The tag FIFO is pushed as a particle enters the broadcast and popped
at return, and it keeps order by itself, so its push is not moved.

19.5 Counts derived from loop lengths
-------------------------------------

Each count below follows from the length of a loop, and is derived from the
grade's stage count of 19.4. The rule, the figure of 1.3 and the grade's
figure are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Count
     - Rule
     - Release 1.3
     - Grade
   * - Force credits (``FORCE_FIFO_DEPTH``, output FIFO entries)
     - Entries times the gather interval cover the credit loop.
     - 10 entries cover 30 cycles at one particle per 3 cycles. The loop is
       about 22 cycles and needs 8, so 2 entries are spare.
     - 10 entries. A credit is checked when ``particle_ready`` is raised, one
       cycle before acceptance, and the result is offered 24 cycles after
       acceptance. With ``force_ready`` high, the pop passes the output FIFO's
       ``popped`` register and the front end's credit register, and the next
       acceptance on that credit comes 27 cycles after the first. The loop
       needs 9 credits at one particle per 3 cycles (5 at the kept 2 lanes),
       so 1 entry and 3 cycles are spare. With the output FIFO cut to 3, 4
       and 5 entries in a copy of the RTL, the workload run gives 8.99, 6.74
       and 6.00 cycles per gather particle at 2 lanes.
   * - Density FIFO credits (``DENSITY_FIFO_DEPTH``)
     - Entries cover the credit loop through the sequencer, a slice read and
       the density return, at one beat per cycle.
     - 8 entries for an 8-cycle loop, with no margin.
     - 8 entries. The density mux lands each slice's word in its own
       register in place of 1.3's output register, so the loop stays at 8
       cycles, with no margin. The workload run measures one beat per cycle.
   * - Tag FIFO depth
     - At least the force credits, since the front end holds no more gather
       particles than it has credits.
     - 10, equal to the credits.
     - 10, equal to the credits. A tag is pushed as its particle enters the
       broadcast and popped at return, both inside the credit loop.
   * - Quiet window (``QUIET_CYCLES``)
     - At least the latest rise of a partition's ``busy`` after a command at
       its port, plus the registers on ``busy``'s way to the control.
     - 4 cycles, exactly a rise after 3 cycles plus one register.
     - 4 cycles. Both broadcast stages count as activity until ``bc_valid``
       stands at the slice's port, so a slice's ``busy`` rises at most 3
       cycles after the last activity, as in 1.3. The pin register also
       counts, so the last particle of a phase reaches the front end before
       the window starts. The grade's checker of the window (design review
       SG-10) finds no transfer in flight at the end of any phase with
       windows of 3 and 2 cycles, and finds one with a window of 1, so the
       window of 4 keeps 2 cycles of margin.

A shortfall of density credits lowers DENSITY_OUT below one beat per cycle
(8/9 of a beat for a 9-cycle loop with 8 entries), and the density and
potential rates are goals of the grade's limits.

19.6 Accumulate loop with saturation
------------------------------------

The grade saturates each density cell by the rule of section 16.1 in its RTL.
In release 1.3 the loop from the pending register through the select, the
32-bit add and the saturating select back into the register is one gate
level deeper than in the frozen slice, and fails by 45.5 ps at 769 ps. Two candidate
sums, each saturated and selected afterwards, keep the same depth on every
path from the array or pending register and add about 1,450 cells per slice,
so the select moves out of the loop instead.

The select between the array word and the forwarded pending sum is made in
the capture cycle after the read. The array output arrives about 240 ps after
the clock with derate, which leaves about 450 ps for the select ahead of the
capture register. The pending register loads only at the end of F3, before
the next frame's reads, so it holds its value through every capture that
takes it.

The one-cycle loop is then the registered word plus the registered
contribution into the sum register. Each 32-bit cell keeps its carry out, and
saturation is an OR of the carry out into every sum bit, so a saturated sum
is all ones. The adder is chosen for speed, and the loop's cells may be SLVT
within the level's 28%. The frame schedule, the forwarding compare in the
read cycle, the pending register and the array port are those of section 5,
and no stage stands between the array read and the array write. The 60 ps
reserve of section 5.1 was held for this change and does not apply to the
grade.

One bank is placed at 769 ps before the slice RTL is written, and the bank
pipeline model (section 5.2) is run again with the forwarded word taken at
capture.

19.7 Saturating event counters
------------------------------

The grade holds PARTICLES, CLIPPED and OUTSIDE at 2^32 - 1 by the rule of
section 18.1, as ordinary logic in the top's control. Each counter adds its
event ANDed with the complement of its own AND reduction, and the clear at a
phase start still wins over an event in the same cycle. Synthesis maps this
like any other logic, so the grade takes no spare cell for it and has no ECO
or metal configuration.

19.8 SRAM power
---------------

The SRAM power used for the grade's IR analysis is that of section 13 scaled
by 1300/1200. It is 1.63 mW per ``fakeram_256x64`` and 2.71 mW per
``fakeram_256x128``, and these figures remain estimates. They stand in the
grade's own limits, so release 1.3's IR analysis keeps 1.5 and 2.5 mW.

19.9 Outlines and the grade's inputs
------------------------------------

The grade's outlines are sized again at its RTL freeze from measured cell
area, by the relation of section 14.2 at 52% for the slice and 54% for the
front end, and are then stated in this section and in the README. The
integration notes give the grade's die, pins and north edge.

The frozen outlines come from the partitions of the frozen RTL placed once
in the outlines of the first trial (4,717.0 um2 of cells in the slice and
1,217.9 um2 in the front end, macros apart). The width search takes the
floor or ceiling of the exact slice core on the site and row-pair grid, and
it lands both partitions within a point of target. Each core lies 1.08 um
inside its die on every side, and the top's die is its core. The frozen
outlines are given below, with the utilization at placement.

=============  ======================  ======================  ===========  ===========
Level          Die                     Core                    Die area     Utilization
=============  ======================  ======================  ===========  ===========
``pme_slice``  224.208 x 116.100 um    222.048 x 113.940 um    26,031 um2   51.9%
``pme_front``  27.984 x 244.200 um     25.812 x 241.920 um     6,834 um2    53.2%
``pme_top``    512.400 x 256.200 um    512.400 x 256.200 um    131,277 um2  partitions
=============  ======================  ======================  ===========  ===========

Every input that follows the outline or the period has its own copy for the
grade, chosen by the make variable ``GRADE``. These are the die and core
areas, the pin map, the spare tables, the top's trunk coordinates, the SDC
period and the SRAM power of the IR analysis. The spare tables are planned
again on the grade's floorplans by the rules of section 17.

The names of the grade are given below beside those of release 1.3.

=======================  ================================  ==========================================
Item                     Release 1.3                       Grade
=======================  ================================  ==========================================
Make variable            ``GRADE`` empty                   ``GRADE=1300``
RTL                      ``rtl/``                          ``rtl/1300/``, changed and new modules
                                                           only, one per file named after the module
Constraints              ``constraints/pme_*.sdc``         ``constraints/1300/pme_*.sdc``
Layout inputs            ``flow/<level>/``                 ``flow/1300/<level>/`` for the inputs
                                                           that follow the outline or the period
Build folders            ``build/<level>/``                ``build/1300/<level>/``
Sign-off configurations  ``pme_slice``, ``pme_front``,     ``pme_slice_1300``, ``pme_front_1300``,
                         ``pme_top`` and the ECOs          ``pme_top_1300``
Design descriptions      ``designs/pme_*.json``            ``designs/pme_*_1300.json``
Limits                   ``signoff/pme_*.limits.toml``     ``signoff/pme_*_1300.limits.toml``
=======================  ================================  ==========================================

A level's file list for the grade is its list of 1.3, with ``rtl/NAME.sv``
replaced by ``rtl/1300/NAME.sv`` where that file exists, and the new files of
``rtl/1300/`` added. No module is kept in two equal copies.

19.10 Verification
------------------

The grade's testbench is the locked testbench with the testbench patches of
both late changes, run on cases made by the reference model with both model
patches. It runs the workload, saturate, counters, faces, cluster,
backpressure, regport, reset, random and force_scale runs on the grade's RTL
at a 0.769 ns clock. The workload run gives the rates and the latency held
to the goals of 19.1. A deposit that ends with a pending word unwritten in
its last frame must leave the density equal to the model's.

19.11 Trials and freeze
-----------------------

The RTL is frozen only when placed timing lies within 5% of the period
(38 ps) at every level. In 1.x the partitions gained only 6 to 10 ps
from placement to sign-off and the top lost about 12 ps to flat timing, so
that rule alone would leave about -30 ps at a partition and -50 ps flat.
Before the freeze, every path that the first full pass fails by more than
10 ps at sign-off or in flat timing is therefore cut in the RTL or has a
layout fix shown at placement. After the freeze, an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

The trial netlist of the grade's own RTL met the clock at placement at
every level (slice +26.6 ps, front end +42.7 ps, top +12.9 ps). The first
full pass failed by more than 10 ps on two groups of paths. The broadcast
into slices 1 and 3 (-105.1 ps at the top's sign-off, -100.6 ps flat) was
cut in the RTL by the held-back stage. The top's input hold at FF (-26.1 ps
at sign-off, -28.8 ps flat) has a layout fix, the port registers moved
nearer the mean after the tree with setup and hold repaired again, which
the second pass shows (-0.1 ps at sign-off, +1.4 ps flat). The grade's RTL
is therefore frozen at commit ``4f1ac2c``, and the outlines of 19.9 follow
from it.

The second pass leaves the top's input setup short at SS (-16.7 ps at
sign-off on ``force_ready``, -13.8 ps flat, and -11.7 ps flat on
``particle_data``). These paths hold no logic that the RTL could cut, since
``particle_data`` runs from the pin straight into its register, and the
shortfall comes from the derate on both insertion delays of an input path
and from the hold padding of the same inputs at FF. They are left to the
closure of the grade's layout.

19.12 Cells target of the grade
-------------------------------

The target of 145,000 cells without spares was set for release 1.x's RTL.
The grade's RTL adds cells for the causes of 19.4 to 19.7, so its target is
145,000 plus the grade's growth over release 1.3, counted at synthesis per
level (``FLOW-040`` of each level's synthesis log, release 1.3 at 833 ps, the
grade at 769 ps) with the slice counted four times. The growth of each level
and its causes are given below.

=============  ===========  ===========  ========  ==========================================
Level          Release 1.3  Grade        Growth    Causes
=============  ===========  ===========  ========  ==========================================
``pme_slice``  27,318       27,435       +117      particle stage ahead of the x-y weight
                                                   product (+238 flops), formers and lanes in
                                                   carry-save form (+79 flops per bank, +12),
                                                   saturating bank loop, less logic in the
                                                   products
``pme_front``  6,637        6,973        +336      minus weight summed in one adder, ready
                                                   decode formed for both outcomes
``pme_top``    7,217        8,697        +1,480    broadcast banks (+616 flops), density words
                                                   per slice (+256), particle pin register
                                                   (+129), saturating counters, return in
                                                   carry-save form, one-hot FIFO pointers,
                                                   register port of 19.13
Whole design                             +2,284    slice four times
=============  ===========  ===========  ========  ==========================================

The grade's cells target is therefore 147,284 cells without spares. Repair
and hold buffers are not part of the growth, since they come from the
layout, and the targets check (``scripts/check_targets.py --grade 1300``)
holds the grade to this figure.

19.13 Closure on the frozen outlines
------------------------------------

The grade's layout is closed on the outlines of 19.9 with the RTL of the
freeze and one change at the register port, described below. The run
record of the closure gives each miss of the pass on the frozen outlines
with its cause, its fix and the figures before and after.

The broadcast bank of each slice is placed at that slice's pins. Left to the
placer, the banks of slices 1 and 3 followed the x select into the west of
the central channel, and their fields crossed some 340 um of channel in the
bank's cycle. After global placement each bank register, and the inverters
and buffers between it and the slice, are moved onto the channel side of
the slice pins that they drive, and detailed placement legalizes them
there. A register that synthesis shares between the two slices of a column
goes to the middle of the channel between them. The top's share of the
broadcast is then split again from the measured crossing. On the routed top
the fields reach the slice pins 122 to 202 ps after the top's mean clock
arrival at SS (flat timing, mass the latest). The top's share is that
202 ps and 48 ps for placement, 250 ps, and the slice keeps the other
519 ps of the cycle, from which its setup time and the uncertainty are
taken.

The register port's inputs have 330 ps of the cycle outside and no minimum
delay, and the derates on the insertion delay of the register at the mean
and of the capturing register take about 95 ps of the rest at SS. In the
frozen RTL the path from ``reg_addr`` ran through the address compare into
the next-state logic of the phase registers and ``ctl_mode``, 11 gates and
about 300 ps at SS, and the hold padding of the read data's short select
paths lay on the read enable that the compare drives. The next state of the
control registers is now formed twice from registers and write data alone,
once as kept and once as written by a CONTROL write, and the write decode
selects between the two last. The read word and the read are registered
apart and joined at ``reg_rdata``. The register port's rules of the
interface document hold unchanged (acknowledge in the cycle after the
request, a write taking effect at the edge that takes the request, read
data 0 outside a read's acknowledge cycle), and the locked testbench's
regport run checks them.

The force FIFO, its entries, head and the logic of their next states, lies
in one region of the west channel at the force pins, sized for the FIFO's
cells at 65% of the channel's rows and clear of the central channel's
mouth. Signal nets that run between the two columns of slices are routed on
M6 and M7, and the central channel keeps no reserve on M2 and M4, whose
tracks the via stacks of the M5 straps already take at every strap column.

The functional inputs' hold rests on the clock arrival of the register at
the mean and of the capturing register, both of which routing moves. The
data buses (``particle_data``, ``potential_data``) are left out of the hold
repairs at the tree and padded by the repair after routing, which reads the
port delays as sign-off does, each corner against its own mean register.
The hold repairs at the tree of every level may take the HB delay cells in
place of chains of BUFx2 and BUFx4.

The particle inputs have 450 ps of the cycle outside and no minimum delay,
so their hold at FF is met by buffers whose delay setup at SS must pay for.
The window between the two is narrow: in the closure pass the pin register
kept 5 to 25 ps of setup at SS and missed hold at FF by up to 12.5 ps. The
repair after routing of the grade's top therefore pads with SLVT buffers
alone, whose delay is 1.60 to 1.67 times larger at SS than at FF, against
1.86 to 1.90 for the RVT buffers that it took before (Liberty tables at
10 ps input slew and 10 fF). The SLVT cells count towards the limit of 28%
of every level, and the top stays well under it.

19.14 Release 2.0
-----------------

Release 2.0 is the grade at commit ``7fe99a2``, signed off beside release
1.3 by one release run from a clean clone (run record "Release 2.0"). Its
top was then laid out again for the single reset register of section 9 and
signed off by ``make signoff GRADE=1300 SIGNOFF_RECORD=--record`` at commit
``37832ac`` (``runs/reset_entry_layout.rst``), and the partitions came out
as in the release run. The figures of both runs are given below, setup at SS
and hold at FF in ``func``, with the grade's limits. Those of the later run
are the current ones.

================================  ============  ======================  ======================
Figure                            Limit         Release run             Current, ``37832ac``
================================  ============  ======================  ======================
``pme_slice_1300`` sign-off       SIGNOFF PASS  PASS, +11.1 / +7.0 ps   PASS, +11.1 / +7.0 ps
``pme_front_1300`` sign-off       SIGNOFF PASS  PASS, +48.2 / +12.1 ps  PASS, +48.2 / +12.1 ps
``pme_top_1300`` sign-off         SIGNOFF PASS  PASS, +7.5 / +2.0 ps    PASS, +5.2 / +2.1 ps
Flat timing, func                 0 ps or more  +8.8 / +5.0 ps          +15.1 / +6.0 ps
Flat timing, shift                0 ps or more  +247.9 / +5.0 ps        +311.6 / +6.0 ps
Insertion, SS / FF                600 ps        562.0 / 401.0 ps        560.1 / 399.6 ps
Skew, SS / FF                     100 ps        47.1 / 39.3 ps          49.0 / 41.3 ps
Clock slew at sinks, SS / FF      60 ps         58.2 / 48.4 ps          58.2 / 53.1 ps
Clock slew at every pin, SS / FF  60 ps         130.7 / 122.2 ps        110.6 / 101.5 ps
Pins over 60 ps, SS               0             116                     92
Port registers from the mean      30 ps         10.8 ps                 13.4 ps
Top's mean from the die's, SS     10 ps         +0.7 ps                 +1.7 ps
IR of the levels, VDD / VSS       2.5%          1.16% / 1.32%           1.17% / 1.32%
Cells without spares              147,284       146,601                 146,283
Hold buffers                      7,000         5,856                   5,661
Global-route overflow             0 tracks      0 at every level        0 at every level
Gather latency                    25 cycles     24 cycles               24 cycles
Top's scan wire                   9.170 mm      13.613 mm               13.027 mm
================================  ============  ======================  ======================

The release run read the clock slew at the sinks alone, the register and
SRAM clock pins, and its figures at every pin were read later on the
release build's flat data (``runs/fullrate_clock_slew.rst``). Every current
figure meets its limit except the top's scan wire and the clock slew at
every pin, which stay in the pending list, so the grade is not signed off in
full. The worst setup path of the current top runs from ``rst_n_core`` to
slice 1's ``rst_n`` pin, within the 270 ps that the slice leaves the top.
The release run also rebuilt release 1.3 to its own final DEFs and figures.

20. Full-rate derivative
========================

20.1 Derivative
---------------

The full-rate derivative builds the engine with ``WEIGHTING_LANES`` = 4, so
that GATHER takes one particle per 3 cycles, the rate that the requirements
ask for. It runs ``clk`` at 1.2 GHz (833 ps) in ``func`` and at 10 ns in
``shift``, and it is released as 3.0. Its RTL is a layer over the grade's.
A file of ``rtl/fullrate/`` takes the place of the file of the same name in
``rtl/1300/`` or ``rtl/``, and the layer holds only its package, which
differs from the release package in ``WEIGHTING_LANES`` alone. The function,
the ports, the register map and the phase rules are those of release 2.0.
Both late changes come with the grade's modules, whose bank saturates the
density accumulate and whose top's event counters saturate, as in release
2.0, so the derivative takes neither as an ECO. The derivative changes
nothing in releases 1.3 and 2.0 (20.11).

The names of the derivative are given below beside those of the grade.

=======================  ==========================================  ==========================================
Item                     Grade (release 2.0)                         Derivative
=======================  ==========================================  ==========================================
Make variable            ``GRADE=1300``                              ``GRADE=fullrate``
RTL                      ``rtl/1300/`` over ``rtl/``                 ``rtl/fullrate/`` over the grade's RTL
Constraints              ``constraints/1300/pme_*.sdc``              ``constraints/fullrate/pme_*.sdc``
Layout inputs            ``flow/1300/<level>/``                      ``flow/fullrate/<level>/``, the grade's
                                                                     settings with the derivative's outline,
                                                                     pin map and spare tables
Build folders            ``build/1300/<level>/``                     ``build/fullrate/<level>/``
Sign-off configurations  ``pme_slice_1300``, ``pme_front_1300``,     ``pme_slice_fullrate``,
                         ``pme_top_1300``                            ``pme_front_fullrate``, ``pme_top_fullrate``
Design descriptions      ``designs/pme_*_1300.json``                 ``designs/pme_*_fullrate.json``
Limits                   ``signoff/pme_*_1300.limits.toml``          ``signoff/pme_*_fullrate.limits.toml``
=======================  ==========================================  ==========================================

The rules of section 19.1 carry over, with the period, the rates and the
figures below in place of the grade's. The outline joins the limits at RTL
freeze.

===================================  ==============================================  =======
Item                                 Derivative                                      Section
===================================  ==============================================  =======
Period, ``func``                     833 ps
Weighting lanes                      at least 4, read by the testbench               20.2
Gather rate                          at most 3 cycles per particle                   3
Gather lane cycles                   at most 12 per particle (rate times lanes)      6
Gather latency                       at most 25 cycles                               20.3
Deposit, density and potential       4 cycles per particle, 1 and 2 cycles per beat  3
Cells, slice / front end / top       46,000 / 36,000 / 22,000 at most                20.12
SRAM power for IR analysis           1.5 mW per ``fakeram_256x64``, 2.5 mW per       20.7
                                     ``fakeram_256x128``
Clock insertion                      600 ps, trial at most 560 ps at SS              20.8
Hold buffers                         grown with the cells target                     20.12
===================================  ==============================================  =======

The cells figures are ceilings, twice the requirements' estimate of each
level, which was made for four lanes. Sign-off's size check allows a level
1.5 times its ceiling at synthesis, so a slice of more than 69,000 cells
fails.

20.2 Lane map
-------------

At four lanes lane l serves bank l, the rows with y mod 4 = l, and every
bank start of a particle falls in the same cycle (the ``g_start_four`` branch
of the slice). The lanes and what each does for a particle are listed below.

=====  ======  ===============  =====================================  ==============================
Lane   Bank    Rows             Gather                                 Deposit
=====  ======  ===============  =====================================  ==============================
0      0       y mod 4 = 0      3 cells of the bank's column, one per  3 cells, the three z weights
                                lane cycle, 3 lane cycles              in one lane cycle
1      1       y mod 4 = 1      as lane 0                              as lane 0
2      2       y mod 4 = 2      as lane 0                              as lane 0
3      3       y mod 4 = 3      as lane 0                              as lane 0
=====  ======  ===============  =====================================  ==============================

In gather every bank runs its three cells for every particle, and the bank
without a row adds zero, since its x-y weight is zero. A particle thus takes
3 lane cycles on each of the four lanes of a slice, 12 in all, and at most
27 of the 48 cell terms of the four slices carry weight. In deposit only the banks with
a row start a frame, and each takes one lane cycle. The two lane counts are
compared below for one particle.

==========================================  =========  =========
Per particle                                2 lanes    4 lanes
==========================================  =========  =========
Banks per lane                              2          1
Gather cells per lane                       6          3
Gather cycles per particle                  6          3
Gather lane cycles per slice                12         12
Deposit lane cycles per active bank         1          1
Start of the odd bank after the even one    3 cycles   none
==========================================  =========  =========

Each added lane carries 479 registers (operand and radix-4 weight digits,
carry-save partial products, the accumulator and its control), and the
odd-bank delay of three registers goes, so the slice holds 955 registers
more than the grade's. The first synthesis counts 5,898 registers against
the grade's 4,943 (19% more). The slice sum adds four lane sums in place of
two, in the cycle before ``part_force``.

20.3 Gather latency
-------------------

The latency is counted as in section 8, from the cycle of the transfer at the
port to the first cycle of ``force_valid``. Only the slice changes from the
grade, because the odd banks no longer wait three cycles for their lane. The
segments are given below, with the workload run's measurement.

==============================================  =====  ==========
Segment                                         Grade  Derivative
==============================================  =====  ==========
Top's particle input register                   1      1
Front end (input, index and squares, weights)   3      3
Top broadcast (channel register, slice bank)    2      2
Slice                                           14     11
Top return (return, carry-save, final adder)    4      4
Total                                           24     21
Workload run                                    24     21
==============================================  =====  ==========

The slice segment runs from ``bc_valid`` at the slice's port to
``part_valid``. Its stages are listed below, with the particle at the port
in cycle 0.

========  ==============================================================  ======
Cycles    Stage                                                           Length
========  ==============================================================  ======
0 to 1    port registers                                                  1
1 to 2    particle stage, x-y weights in carry-save form                  1
2 to 3    held particle, x-y weight add, bank start register              1
3 to 5    force reads of zlo and zup, first cell weight in the former     2
5 to 8    lane cycles, three cells (six at two lanes)                     3
8 to 10   lane operand and partial registers, accumulate, ``done``        2
10 to 11  slice sum into ``part_force`` and ``part_valid``                1
========  ==============================================================  ======

The locked testbench's workload run on the derivative's RTL measures
21 cycles of latency, 3 cycles per gather particle with 4 lanes, 4 cycles
per deposit particle, and 1 and 2 cycles per density and potential beat.
The latency leaves four cycles to the limit of 25. Because every bank starts
in the same cycle, the four lanes finish together and ``lane_done`` of lane 0
marks the slice's result, as it does at two lanes.

20.4 Counts derived from loop lengths
-------------------------------------

Each count that follows a loop length is derived again from the stages of
20.3 at one particle per 3 cycles. The counts, their rules and margins are
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Count
     - Rule
     - Grade
     - Derivative
   * - Force credits (``FORCE_FIFO_DEPTH``, output FIFO entries)
     - Entries times the gather interval cover the credit loop.
     - The loop is 27 cycles and needs 5 credits at 6 cycles.
     - The result is offered 21 cycles after acceptance, the pop passes the
       FIFO's ``popped`` register and the front end's credit register, and
       ``particle_ready`` rises on the returned credit in cycle 24. The loop
       of 24 cycles needs 8 credits at 3 cycles, so 10 entries leave 2
       entries (6 cycles) of margin and ``force_ready`` held high never
       slows gather.
   * - Tag FIFO depth
     - At least the force credits, since the front end holds no more
       gather particles than it has credits.
     - 10, equal to the credits.
     - 10, equal to the credits. A tag is pushed 4 cycles after acceptance
       and popped 18 cycles after it, so at full rate with ``force_ready``
       high at most 5 tags wait, and under backpressure at most 10.
   * - Density FIFO credits (``DENSITY_FIFO_DEPTH``)
     - Entries cover the loop through the sequencer, a slice read and the
       density return at one beat per cycle.
     - 8 entries for an 8-cycle loop, no margin.
     - Unchanged, 8 for 8 cycles. No register of that loop depends on the
       lane count.
   * - Quiet window (``QUIET_CYCLES``)
     - At least the latest rise of a partition's ``busy`` after a command at
       its port, plus the registers on its way to the control.
     - 4 cycles, with 2 cycles of margin by the grade's checker.
     - Unchanged, 4 cycles. A slice's ``busy`` still rises two cycles after
       ``bc_valid``, and from there the lanes' and banks' activity keeps it
       high without a gap until ``part_valid``.

The front end spaces gather particles by ``GATHER_INTERVAL``, which the
package derives from the lane count (3 at four lanes). Its gap counter
holds the cycles beyond three between two transfers, 1 in deposit and 0 in
gather, so it shrinks from the grade's two bits to one.

20.5 Bank schedule in gather
----------------------------

In gather a bank reads its two force words in the first two cycles of a
particle, G0 and G1, and the next particle's reads start three cycles later.
No force write can compete, since the slices take force words only in
POTENTIAL_IN, and the density macros are idle, since a deposit frame starts
only outside gather. The schedule of two particles A and B at the full rate
is shown below. A cell weight is registered at the end of its cycle and
used by the lane in the next.

=====  ==============  ======================  ==========
Cycle  Force array     Cell weight registered  Lane
=====  ==============  ======================  ==========
G0     read A.zlo
G1     read A.zup      A cell 0
G2     free            A cell 1                A cell 0
G3     read B.zlo      A cell 2                A cell 1
G4     read B.zup      B cell 0                A cell 2
G5     free            B cell 1                B cell 0
=====  ==============  ======================  ==========

The schedule does not depend on where the particles lie. Clustered particles
read the same words again, and since nothing is written in gather, no read
needs forwarding. The single-port schedule therefore holds for any input at
one particle per 3 cycles, with the force macro clocked in two cycles of
three.

Three cycles is also the shortest spacing that the bank's registers allow.
B's particle registers and weight operand load at the end of G2, the cycle of
A's last weight product, and the force word of A's upper cells is replaced at
the end of G4, the cycle of A's last lane cell. A lane's sum holds each
result for exactly one cycle, in which the slice sum takes it. A closer
spacing would overwrite A's operands, so the front end's interval must never
fall below 3.

In deposit the rate stays at one particle per 4 cycles, set by the frame of
section 5.1 and not by the lanes. Every bank with a row starts its frame in
the same cycle.

20.6 Port budgets
-----------------

The derivative keeps the grade's top share of each interface in picoseconds,
and each partition keeps the rest of the 833 ps cycle, from which its setup
time and the clock uncertainty are taken. Each partition thus gains the
64 ps of the period on every interface. The slice's budgets are given below.

=========================================================  ===========  ==============  ==============
Slice ports                                                Top's share  Slice at 833    Slice at 769
=========================================================  ===========  ==============  ==============
``bc_*`` (broadcast from the slice's own bank)             250 ps       583 ps          519 ps
``fw_*`` (force write)                                     520 ps       313 ps          249 ps
``clr_*``, ``dr_valid``, ``dr_bank``, ``dr_addr``,         500 ps       333 ps          269 ps
``ctl_gather``
``dr_rvalid``, ``dr_rdata``                                530 ps       303 ps          239 ps
``part_valid``, ``part_force``, ``busy``                   500 ps       333 ps          269 ps
``rst_n``                                                  270 ps       563 ps          499 ps
``scan_en``, ``scan_in``, ``scan_out``                     500 ps       333 ps          269 ps
=========================================================  ===========  ==============  ==============

The front end's budgets are given below in the same way.

=========================================================  ===========  ==============  ==============
Front end ports                                            Top's share  Front at 833    Front at 769
=========================================================  ===========  ==============  ==============
``particle_valid``, ``particle_data``                      450 ps       383 ps          319 ps
``particle_ready``                                         600 ps       233 ps          169 ps
``ctl_mode``, ``ctl_start``, ``ctl_shift``                 480 ps       353 ps          289 ps
``potential_*``, ``force_credit``, ``pt_*``, ``fw_*``,     500 ps       333 ps          269 ps
``ev_*``, ``grad_done``, ``busy``, scan ports
``rst_n``                                                  300 ps       533 ps          469 ps
=========================================================  ===========  ==============  ==============

The external port delays stay those of the interface document (450 ps at the
west inputs and ``particle_ready``, 420 ps on the forces out, 300 ps at the
north edge, 330 ps at the south edge and 40% of the period on the scan
ports). The top keeps the rest of each external path, 383, 413, 533 and
503 ps, 64 ps more than in the grade, where the particle pin register and
the force FIFO had the least setup to spare. In ``shift`` every port keeps
40% of the 10 ns period.

The shares add up to the period because the top registers every signal
between two partitions. Only ``clk`` and ``scan_en`` pass from one
partition to another without a register of the top, so no path crosses the
top from one partition's budget into another's, and flat timing across the
hierarchy times every whole path.

20.7 SRAM power and block power
-------------------------------

The IR analysis counts 1.5 mW per ``fakeram_256x64`` and 2.5 mW per
``fakeram_256x128``, as in release 1.x, since the derivative runs at 833 ps.
The figures stand in the derivative's limits and remain estimates, because
the macro models are abstract.

Gather moves twice as many particles per cycle. Every lane works in every
gather cycle at either lane count, so the slice's lane activity doubles with
the two added lanes. Each force macro is clocked in two cycles of three
instead of two of six, and the formers, the broadcast, the return, the tag
FIFO and the output FIFO switch once per 3 cycles. Deposit activity is that
of release 2.0, apart from the added registers, whose clocks are gated while
their lane is idle. Power is reported per level from the workload run
against release 1.3 (22.51 mW per slice, 11.49 mW for the front end and
104.28 mW for the whole block), and the whole block must stay within the
175 mW goal that release 1.1 set on the workload's power. The derivative's
current layout draws 23.15 mW per slice, 11.80 mW for the front end and
108.71 mW for the whole block (20.16).

20.8 Clock insertion
--------------------

Release 2.0's release run measured 562.0 ps of insertion at SS, 12 ps past
the 550 ps of the trunk's and a partition's shares and 38 ps under the limit
of 600 ps. Its trunk reached the slices' clock pins at 222.3 ps, and the
slice takes 314.9 ps from its pin to the mean of its registers in its own
sign-off. Release 2.0's top, laid out again for the single reset register of
section 9, reads 560.1 ps. The derivative adds to each part of the release
run's path as listed below, with estimates at SS.

=================================  ==============================================  ===========
Part                               Change from release 2.0                         Delay
=================================  ==============================================  ===========
Trunk                              about 18 um longer, the slices' corner point    about 10 ps
                                   moving to x = 288.2 um, y = 134.6 um
Slice's far corner from its pin    from about 337 to about 357 um                  11 to 17 ps
Slice's registers                  955 more (19%), possibly one more leaf level    0 to 20 ps
=================================  ==============================================  ===========

Left alone the insertion would come to about 585 to 610 ps, so the
derivative must win back part of its growth. The insertion is split as
240 ps in the top's trunk, 310 ps in a partition and 50 ps held back. With the clock pins at the slices' corners the trunk is
expected at about 232 ps and the slice at 326 to 352 ps, so the slice cannot
keep 310 ps as it stands.

A clock tree trial on the trial floorplans (20.10) must meet 560 ps at SS
before the RTL is frozen. The trial reports the trunk's arrival at each
partition clock pin and each partition's delay from its pin to its latest
register, since the limit holds at every clock pin, with the earliest and
the mean beside them. Where a slice misses, its clock pin and root are moved toward
the middle of its pin edge or its leaves are rebalanced, and the trunk is
routed again. A pin moved along its edge takes wire out of the slice's tree
and adds about as much to the trunk's branch, since every slice's pin then
lies farther from the corner point. Such a move gains only the difference in
delay between the trunk's wire and the slice's, so the shares of the trunk
and of each partition are stated again from the trial's figures, and the
binding figure is the insertion of 560 ps. The other clock budgets of
section 12 are unchanged.

The trial missed 560 ps, and the freeze of 20.14 replaced that gate by
closure to 580 ps at SS, 20 ps under the limit, since the same tree had
moved 18.3 ps between two passes. Two causes were found (run record "Late
clock registers of the full-rate derivative"). At the top, two nets of the
top's own tree of 222 and 237 um were pushed from M6 down to M4 and M5 by
repair buffers in the central channel, which made the return registers
25 ps later, so the top's clock nets over 150 um are held to M6 and M7 at
global routing. In the slice, the trunk rule is priced at double width at
the tree step and drawn at the default width, which makes the branches
with most trunk wire up to 23 ps later once routed. A rule priced as drawn
cost the slice's input ports their setup and was not taken. The closure
pass read 561.9 ps of insertion at SS, and the current layout reads
557.4 ps (20.16).

20.9 Top scan chains
--------------------

The top's own logic is the grade's, whose scan wire missed the rule of 1.2
times release 1.0's length in release 2.0's release run (13.613 mm against
9.170 mm) and still misses it at 13.027 mm since that top was laid out again
for the single reset register. The derivative's channels are about 5%
longer. The top's chains are built in segments: the force FIFO, each
slice's broadcast bank and the control logic each form one segment, ordered
by clock leaf, and the segments are joined once each. The scan wire and the
scan-input hold buffers are measured at the clock tree trial, and a miss
stands in the pending list with its figure and cause.

The trial measured the segments at 12.446 mm of scan wire at the tree,
against 12.336 mm for the grade's order on the same placement, with 39
scan-input hold buffers against 32. The segments of the force, density
and tag FIFOs take most of the wire, because their flops belong to 20 to 47
clock leaves side by side in the west channel and beside the front end. The
segments therefore stay a trial (``TOP_SCAN_SEGMENTS=1``), and the
grade's order read 13.502 mm in the closure pass. The current layout
orders the top's chains from their ports as release 1.3's top does, with
stretches of up to eight flops moved and a link across clock gates costed
at 50 um a level of the tree, and reads 13.123 mm (20.16). The miss stands
in the pending list.

The slice's scan wire limit is 12.829 mm. Release 2.0's slice used
10.450 mm, and a chain's wire grows about with the square root of its flops
times its area, which gives about 12.1 mm for the derivative's slice. The
margin is thin, so the slice's figure is also read at the trial.

20.10 Outlines
--------------

The outlines follow the relation of section 14.2,
W(front) + 2 W(slice) + 36 = 2 (2 H(slice) + 24), at 52% for the slice and
54% for the front end, with a 2:1 top and channels of at most 12 um. The
trial outlines come from an estimate of placed area, and the frozen outlines
come at RTL freeze from the placed area measured on the frozen RTL.

The estimate starts from release 2.0's placed cell area (4,720.1 um2 in the
slice). The synthesized cell area of the slice grows from 4,042.5 to
5,473.8 um2, macros excluded and the scan flop's extra area counted per flop.
That growth of 1,431.3 um2 is scaled by release 2.0's ratio of placed to
synthesized area (1.168 in the slice), which gives 1,671 um2 more and
6,391.3 um2 of placed cells. The front end shrinks slightly at synthesis and
is estimated at 1,202.4 um2 (ratio 1.220). The trial outlines are given
below. Each core lies 1.08 um inside its die.

=============  ======================  ===========  ===========  ===========
Level          Die                     Cells, est.  Macros       Utilization
=============  ======================  ===========  ===========  ===========
``pme_slice``  238.032 x 122.580 um    6,391.3 um2  8,426.9 um2  52.2%
``pme_front``  26.256 x 257.160 um     1,202.4 um2  2,106.7 um2  53.9%
``pme_top``    538.32 x 269.16 um                                partitions
=============  ======================  ===========  ===========  ===========

The slice's width is an even count of 0.054 um sites, since the four SRAM
pin channels share what the macros leave of the core width, and an odd
count puts them off the 1 nm grid, where the macro placer finds two SRAMs
overlapping.

The top's die is 144,894 um2, 10.4% above release 2.0's. The pin map, the
spare tables and the top's trunk follow the outline, so they are planned
again for the derivative by the rules of sections 14 and 17, and the
integration notes give its die, pins and north edge once the outlines are
frozen.

20.11 Layer and the released builds
-----------------------------------

``WEIGHTING_LANES`` is a constant of the one package that every build reads.
Set there, it would build releases 1.3 and 2.0 at four lanes, and their
slices would place at about 58.6% in release 2.0's frozen core. The
derivative therefore has its own package in its own layer, chosen by the
make variable, and the release package keeps two lanes.

A change that only four lanes need goes into the layer, or into a shared file
behind a generate block on ``WEIGHTING_LANES == 4``. After every change to a
shared file, the synthesized netlists of releases 1.3 and 2.0 are shown
equal to the released netlists by the equivalence tool. Release 3.0's run
rebuilds both releases, and their final DEFs must be equal byte for byte to
those of their last runs, which since the reset entry change of all three
configurations are the runs of that change.

20.12 Cells and hold-buffer targets
-----------------------------------

The cells target of 145,000 without spares grows by the derivative's growth
over release 1.3, counted at synthesis per level with the slice four times,
as in section 19.12. Repair and hold buffers are not part of the growth,
since they come from the layout. The growth is counted on the frozen RTL,
so the target is stated at RTL freeze (20.14). The first synthesis gives the
counts below.

=============  ===========  ===========  ==========  =========  ==========================================
Level          Release 1.3  Release 2.0  Derivative  Over 1.3   Causes over release 2.0
=============  ===========  ===========  ==========  =========  ==========================================
``pme_slice``  27,318       27,435       37,789      +10,471    two lanes more (+958 registers), no odd
                                                                bank start delay (-3), four lane sums
                                                                into the slice sum
``pme_front``  6,637        6,973        6,846       +209       gap counter one bit narrower, synthesis
                                                                at 833 ps
``pme_top``    7,217        8,697        8,755       +1,538     the grade's RTL, synthesis at 833 ps
Whole design                                         +43,631    slice four times
=============  ===========  ===========  ==========  =========  ==========================================

The hold-buffer limit of 7,000 was set beside the cells target of 145,000,
and it grows in the same proportion, to 7,000 times the derivative's cells
target over 145,000. The targets check must hold the derivative to both
figures.

The first full pass showed that this rule counts too little. A slice of the
derivative adds 4,136 cells in layout to its 37,789 synthesized cells,
where a slice of release 2.0 added 3,613, because the wider lanes bring
more repair, hold and clock tree cells with them. By the rule that section
20.10 uses for the estimate of placed area, the growth of each level is
therefore counted as the cells that it becomes in layout, at that level's
ratio of final cells without spares to synthesized cells in the first pass
on the frozen outlines (commit ``4735cb4``). The ratios and their causes
are given below.

=============  ===========  ===========  ======  ========  =================================================
Level          Synthesized  Final        Ratio   Growth    Cells added in layout, final
=============  ===========  ===========  ======  ========  =================================================
``pme_slice``  37,789       41,907       1.109   +11,612   repair 2,163, port 478, hold 1,256, clock tree
                                                           331, gates remapped by repair 527
``pme_front``  6,846        8,497        1.241   +259      repair 606, port 521, hold 514, clock tree 73,
                                                           gates remapped 130
``pme_top``    8,755        15,147       1.730   +2,661    repair 4,000, port 465, hold 1,647, clock tree
                                                           253 with trunk and delay cells, gates remapped 54
Whole design                                     +49,368   slice four times
=============  ===========  ===========  ======  ========  =================================================

The growth column is the synthesized growth of the first table times the
ratio. The derivative's planned size is therefore 194,368 cells without
spares, and its hold-buffer target 9,383. The counts of the table also
hold cells that synthesis gave and repair took out again, so the causes do
not add up to the difference of the two counts.

The current layout (20.16) holds 190,788 cells without spares and 6,856
hold buffers, of which 1,256 are in each slice, 491 in the front end and
1,341 in the top.

20.13 Trial and first full pass
-------------------------------

The trial built the derivative's RTL on the trial outlines of 20.10, and
three full passes followed (run record "Full-rate derivative, trial and
first full pass"). Every level met the period at placement in the first
round (slice +25.8, front end +43.6, top +60.9 ps at SS), so no RTL was
cut. The third pass, at ``8c2feb4``, is the first full pass: every
configuration gave SIGNOFF PASS, flat timing passed in both modes
(+21.5 ps setup at SS, +4.6 ps hold at FF in ``func``), and the project's
own checks passed except the cells target (190,614 against 188,631), the
top's scan wire (12.336 against 9.170 mm) and one track of global-route
overflow in the front end.

The clock tree trial, on the first pass's tree, read 577.6 ps of insertion
at SS against the 560 ps asked for, with the latest register in the front
end and every level's latest within 3 ps of it. The trunk reached the slice
pins at about 248.8 ps and the slice's latest register lay 328.0 ps behind
its pin, 8.8 ps and 18.0 ps over the shares of 240 and 310 ps. Moving the
slice's clock pin to the middle of its edge took 60 ps from the slice and
added 57 ps to the trunk, and no other trial met 560 ps either. The first
full pass read 595.9 ps, at a gated branch of the top's own tree.

The closure on the frozen outlines is recorded in the run record
"Full-rate derivative, closure on the frozen outlines", and the top's later
layouts in 20.16.

20.14 RTL freeze
----------------

Section 19.11 freezes the RTL once placed timing lies within 5% of the
period (41.7 ps) at every level. For the derivative the freeze also waited
on a clock tree trial at 560 ps of insertion at SS. The trial read 577.6 ps
at its best, and none of the five attempts on the tree (20.13) called for a
change of RTL, because every level met the period at placement in its first
round and the first full pass met timing at every level on the RTL of the
first synthesis. The 560 ps gate is therefore replaced. The RTL is frozen as
it stands, at commit ``d7c3a87``, whose RTL is unchanged since the first
synthesis at ``860c34f``, and the margin under the insertion limit of 600 ps
is held in closure, which must bring the insertion to 580 ps at SS (20.8).
From the freeze on, a change of the RTL needs a reason from a report, a
review finding or a failing test, named in its commit.

The frozen outlines follow by the relation of 20.10 from the placed cell
area of this RTL measured in the first full pass (slice 6,253.0 um2, front
end 1,199.1 um2). The placed reports' figure lines are kept in
``runs/measured``, and ``flow/fullrate/outline.mk`` is written from them by
``scripts/outlines.py``, whose command its header gives. The pin maps and
spare tables were derived again from the frozen floorplans, and the top's
trunk and regions follow the outlines by query. The frozen outlines and the
utilization of the first placement in them are given below.

=============  ======================  ======================  ===========
Level          Die                     Core                    Utilization
=============  ======================  ======================  ===========
``pme_slice``  236.952 x 122.040 um    234.792 x 119.880 um    52.1%
``pme_front``  26.256 x 256.080 um     24.084 x 253.800 um     54.2%
``pme_top``    536.160 x 268.080 um    536.160 x 268.080 um    partitions
=============  ======================  ======================  ===========

The top is a 2:1 rectangle with channels of 6 to 12 um. The locked limits
of the three configurations hold these dies as goals on their area.

20.15 Thin margins of the top
-----------------------------

In its release run, release 2.0's top held hold at FF by 2.0 ps on
``potential_data`` into the front end and its clock slew to 58.2 ps at the
force write registers. Laid out again for the single reset register, that
top holds 2.1 ps, from slice 0 into the return registers. The derivative's
top reuses both structures. The constraints give every port
a minimum delay of 0 ps, counted from the mean clock arrival of the top's
registers, at every interface (particles, forces, solver link, register
port and scan). The requirements give maximum delays alone, and the
controller's and the solver's registers sit on the same clock root with an
unknown skew to the top's mean, so no clock-to-output or wire delay outside
is credited. The thin margins of the first full pass, of the closure pass
and of the current layout (20.16) are given below with their causes.

=========================  =====================  =====================  =====================  ==========================================
Margin                     First full pass        Closure pass           Current layout         Cause and fix
=========================  =====================  =====================  =====================  ==========================================
Top hold at FF, port       +1.4 ps, ``reg_addr``  +5.7 ps                +6.8 ps,               Port inputs at 0 ps minimum delay,
inputs                     into ``read_word``                            ``potential_data``     captured after the top's mean. The repair
                                                                         into the front end
                                                                                                after routing padded to its own 6 ps,
                                                                                                which sign-off read 4.6 ps lower, and now
                                                                                                pads to 10 ps with 15 ps of setup kept.
Slice hold at FF           +3.8 ps, a scan link   +4.7 ps                +4.7 ps                The slice's repair pads to 4 ps, which
                                                                                                sign-off reads within 1 ps. Not changed:
                                                                                                a larger margin adds hold buffers in
                                                                                                every slice, and flat timing keeps the
                                                                                                slice's paths at +7.8 ps.
Clock slew                 56.5 ps at sinks; 129  56.9 ps at sinks;      54.9 ps at sinks;      Read at every pin of the clock network
                           ps at tree buffers,    126.8 ps at tree       104.9 ps at a first    since the closure (section 12). The worst
                           not read then          buffers, 74 pins over  buffer of a gated      pins are the first buffers of the top's
                                                                         sub-tree, 48 pins      gated sub-trees, the sequencer's count
                                                                         over                   gate and the front end's row buffer gates,
                                                                                                on a tree built with a 60 um bound and
                                                                                                with its large drivers beside the straps.
                                                                                                The pending list holds it.
=========================  =====================  =====================  =====================  ==========================================

20.16 Current layout
--------------------

After the closure pass the derivative's top was laid out again for the reset
entry change of section 9, which takes the reset decision in the one
register ``rst_n_core`` and ANDs the top's handshake and register outputs
with it. The current layout adds release 1.3's bound of 60 um between the
cells of the top's clock tree and the scan order of 20.9. Each large driver
of the tree that stands beyond the M5 straps of its row is moved beside
them, and the nets from ``rst_n`` to the reset synchronizer are kept from
repair. ``make signoff GRADE=fullrate SIGNOFF_RECORD=--record`` at commit
``af9ef24``, in a clone with an empty build folder, gave SIGNOFF PASS in
all three configurations (run record "Derivative top's clock slew and scan
wire"). The slices and the front end came out as in the closure pass, the
slice at +32.0 / +4.7 ps and the front end at +48.2 / +10.5 ps. The top's
worst setup path now runs from the force write register
``u_force_write.slice_fw_data[53]`` to slice 1's ``fw_data[53]`` pin. The
figures of the closure pass and of the current layout are given below,
setup at SS and hold at FF in ``func``, with the derivative's limits.

========================================  ==============  =====================  =====================
Figure                                    Limit           Closure pass           Current
========================================  ==============  =====================  =====================
``pme_top_fullrate`` sign-off             SIGNOFF PASS    +18.0 / +5.7 ps        +18.3 / +4.9 ps
Flat timing, func                         0 ps or more    +6.9 / +7.5 ps         +15.1 / +7.8 ps
Flat timing, shift                        0 ps or more    +287.2 / +7.5 ps       +303.9 / +7.8 ps
Insertion, SS / FF                        600 ps, SS 580  561.9 / 408.7 ps       557.4 / 402.7 ps
Skew, SS / FF                             100 ps          63.4 / 54.7 ps         62.2 / 49.1 ps
Clock slew at sinks, SS / FF              60 ps           56.9 / 54.5 ps         54.9 / 41.5 ps
Clock slew at every pin, SS / FF          60 ps           126.8 / 117.0 ps       104.9 / 98.3 ps
Pins over 60 ps, SS / FF                  0               74 / 33                48 / 36
Port registers from the mean, SS          30 ps           -19.8 ps               -23.2 ps
Top's mean from the die's, SS / FF        10 ps           -7.5 / -1.4 ps         -1.4 / -3.4 ps
Reset entry, ``rst_n`` to ``rst_n_core``  400 ps          -                      370.8 ps
IR of the levels, VDD / VSS               2.5%            1.34% / 1.23%          1.02% / 1.11%
Power, whole block                        175 mW          108.86 mW              108.71 mW
Cells without spares                      194,368         190,761                190,788
Hold buffers                              9,383           6,877                  6,856
SLVT share, slice / front end / top       28%             4.9 / 5.9 / 15.6%      4.9 / 5.9 / 17.3%
Spare reach, slice / front end / top      50 um           34.1 / 47.2 / 47.4 um  34.1 / 47.2 / 47.4 um
Global-route overflow                     0 tracks        1 in the slice         1 in the slice
Top's scan wire                           9.170 mm        13.502 mm              13.123 mm
========================================  ==============  =====================  =====================

Every current figure meets its limit except the clock slew at every pin of
the clock network, the top's scan wire and the slice's track of global-route
overflow, which stay in the pending list. The worst pins of the clock
network at SS are the inputs of the first buffers of the top's gated
sub-trees (104.9 ps below the return's partial gate), the clock input of
the sequencer's count gate (101.9 ps) and that of the front end's row
buffer 0 gate (95.9 ps).
