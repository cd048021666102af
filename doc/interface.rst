=========================
Sussexite-PME interface
=========================

1. Ports
========

The engine has one clock, ``clk``, and every port is sampled or driven on its
rising edge. The ports are grouped into five interfaces by the die edge they use.
A budget is the input or output delay of a port, counted from the mean clock
arrival at the engine's registers. It applies to both directions of its
interface. The minimum input and output delay is 0 ps, every input is driven by
a ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF.

The ports are listed below. In the ``shift`` mode (10 ns period, ``scan_en`` =
1) every port has a budget of 40% of the period.

===================  ===  =====  ==========  ======  ================================================
Port                 Dir  Width  Edge        Budget  Meaning
===================  ===  =====  ==========  ======  ================================================
``clk``              in   1      south-west  none    core clock, 833 ps (``func``), 10 ns (``shift``)
``rst_n``            in   1      south-west  none    reset, active low, asynchronous
``particle_valid``   in   1      west        450 ps  particle record offered
``particle_ready``   out  1      west        450 ps  engine takes a particle
``particle_data``    in   128    west        450 ps  particle record
``force_valid``      out  1      west        420 ps  gather result offered
``force_ready``      in   1      west        420 ps  receiver takes a result
``force_data``       out  96     west        420 ps  gathered force, {Fz, Fy, Fx}
``force_tag``        out  16     west        420 ps  tag of the particle
``density_valid``    out  1      north       300 ps  density beat offered
``density_ready``    in   1      north       300 ps  solver takes a beat
``density_data``     out  64     north       300 ps  two density cells
``potential_valid``  in   1      north       300 ps  potential beat offered
``potential_ready``  out  1      north       300 ps  engine takes a beat
``potential_data``   in   64     north       300 ps  two potential cells
``reg_req``          in   1      south       330 ps  register request
``reg_we``           in   1      south       330 ps  1 for a write, 0 for a read
``reg_addr``         in   8      south       330 ps  register word address
``reg_wdata``        in   32     south       330 ps  write data
``reg_ack``          out  1      south       330 ps  acknowledge, one cycle
``reg_rdata``        out  32     south       330 ps  read data in a read's acknowledge cycle, else 0
``scan_en``          in   1      south       40%     scan shift enable, 0 in ``func``
``scan_in``          in   22     south       40%     scan chain inputs
``scan_out``         out  22     south       40%     scan chain outputs
===================  ===  =====  ==========  ======  ================================================

The bits of ``scan_in`` and ``scan_out`` map to the chains of the levels as shown
below. Before scan insertion every
``scan_out`` bit is driven 0.

=====================  ================================
Bits                   Chains of
=====================  ================================
[4s+3:4s], s = 0 to 3  ``u_slice0`` to ``u_slice3``
[19:16]                ``u_front``
[21:20]                the top's own logic
=====================  ================================

2. Handshakes
=============

The particle, force, density and potential streams use a valid and ready
handshake. A transfer takes place at a rising edge at which valid and ready are
both 1. While valid is 1 and ready is 0, the source holds valid at 1 and keeps
its data unchanged. Only a reset may withdraw a valid. A receiver may hold
ready at 0 for any number of cycles. Every valid, ready and data output,
``reg_ack`` and ``reg_rdata`` comes from registers, and none depends on a valid,
ready, request or data input in the same cycle.

The register port uses a request and acknowledge handshake, described in
section 4.

3. Streams
==========

3.1 Particles in
----------------

``particle_data`` carries one particle record per transfer, with x, y and z in
bits [95:0] and the mass (deposit) or the tag (gather) above them. The formats
and the arithmetic are given in the specification, section 2.

The engine takes particles only in DEPOSIT and GATHER, and not while the phase
drains. In DEPOSIT it takes at most one particle every 4 cycles. In GATHER it
takes at most one every ``GATHER_INTERVAL`` cycles (3 at 4 lanes, 6 at 2 lanes),
and only while it holds a credit for a free entry of the output FIFO.
``particle_ready`` is high for single cycles. A particle offered while the
interval, the phase and, in GATHER, a credit allow one waits at most one cycle.

3.2 Forces out
--------------

Every particle taken in GATHER produces exactly one result. Results leave in the
order in which their particles were taken. The word layout is given below.

=====================  ======================================
Bits                   Contents
=====================  ======================================
``force_data[31:0]``   Fx sum, 32 bits signed
``force_data[63:32]``  Fy sum, 32 bits signed
``force_data[95:64]``  Fz sum, 32 bits signed
``force_tag[15:0]``    tag, bits [111:96] of the record
=====================  ======================================

Results wait in an output FIFO of ``FORCE_FIFO_DEPTH`` (10) entries. A result
stays in the FIFO until it is taken, also after GATHER has ended and during
later phases.

3.3 Density out and potential in
--------------------------------

Both solver streams carry the tile in 4096 beats of two cells. Beat n (0 to
4095) holds the column x = n[11:8], y = n[7:4] and the word zw = n[3:0], so x is
outermost and z innermost. The beat layout is given below.

=========  =================================================================
Bits       Contents
=========  =================================================================
[31:0]     cell (x, y, 2zw), density unsigned or potential signed, 32 bits
[63:32]    cell (x, y, 2zw + 1), same format
=========  =================================================================

A density cell holds the sum of its contributions since the last CLEAR. The
frozen design wraps it modulo 2^32. With the late change, applied by ECO to
the routed slice, each cell saturates at 2^32 - 1 on its own. The value that
DENSITY_OUT returns for a cell is given below. The rule and an example at the
limit are in the specification, section 16.

======================  ===================  ===========================
Sum since the CLEAR     Frozen design        Late change (ECO)
======================  ===================  ===========================
below 2^32              the sum              the sum
2^32 or more            the sum mod 2^32     0xFFFFFFFF
======================  ===================  ===========================

In DENSITY_OUT the engine offers the 4096 density beats in order and sends one
per cycle while ``density_ready`` stays 1. The phase ends when the last beat has
been transferred.

In POTENTIAL_IN the engine takes exactly 4096 potential beats. ``potential_ready``
is never 1 in two consecutive cycles, so a beat is taken at most every other
cycle. It stays 0 after the 4096th beat. The shift used for the whole pass is
the value of SHIFT when the phase starts.

3.4 Rates and latency
---------------------

The sustained rates of each phase, and the way they are measured, are given in
the specification, section 3. The gather latency and its limit are given in
section 8 of the specification.

4. Register port
================

The register port follows the Wishbone classic single-beat cycle as given in
"Wishbone B3 to AHB-Lite Simple Bridge" (Ports). ``reg_req`` stands for
``wb_cyc`` and ``wb_stb`` together, ``reg_we`` for ``wb_we``, ``reg_addr`` for a
word address on ``wb_adr``, ``reg_wdata`` for ``wb_dat``, ``reg_ack`` for
``wb_ack`` and ``reg_rdata`` for ``wb_rdt``. There is no byte select, and every
access moves a whole 32-bit register. The port runs on ``clk``.

The port obeys the following rules.

1. A request is taken at a rising edge at the end of a cycle in which
   ``reg_req`` is 1 and ``reg_ack`` is 0.
2. ``reg_ack`` is 1 in exactly the cycle after that edge, for exactly one cycle.
3. The master holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
   until the acknowledge cycle, inclusive.
4. A write takes effect at the edge that takes the request, which is the edge
   that raises ``reg_ack``.
5. A read returns the state in the cycle in which the request was taken, before
   the updates of that edge. ``reg_rdata`` is valid in the acknowledge cycle of
   a read and 0 in every other cycle, the acknowledge cycle of a write
   included.
6. If ``reg_req`` is still 1 in the cycle after the acknowledge, a new request
   is taken. A master that holds ``reg_req`` at 1 gets one transfer every two
   cycles.
7. A read of an unmapped address returns 0, and a write to one is ignored. Both
   are acknowledged.

Two reads with ``reg_req`` held at 1 are shown below, cycle by cycle.

=====  =========  =========  ==============  ===============================
Cycle  reg_req    reg_ack    reg_rdata       Event
=====  =========  =========  ==============  ===============================
0      1          0          0               first request taken at the end
1      1          1          first data      acknowledge
2      1          0          0               second request taken at the end
3      1          1          second data     acknowledge
4      0          0          0               idle
=====  =========  =========  ==============  ===============================

5. Registers
============

5.1 Register map
----------------

Every register is 32 bits wide and resets to 0. Bits not listed read 0 and are
ignored on write. The map is given below.

=======  =============  ===========  ======  ===================================================
Address  Name           Access       Bits    Contents
=======  =============  ===========  ======  ===================================================
0x00     CONTROL        W, reads 0   [2:0]   command (phase code of section 5.2)
0x01     STATUS         R            [2:0]   current phase code, kept while the phase drains
0x01     STATUS         R            [3]     draining, 1 from a write of IDLE in DEPOSIT or
                                             GATHER until the phase ends
0x01     STATUS         R, W1C       [4]     error, sticky, cleared by a write with bit 4 set
0x02     SHIFT          RW           [4:0]   gradient shift, sampled when POTENTIAL_IN starts
0x03     PARTICLES      R            [31:0]  particles taken in the current or last DEPOSIT
                                             or GATHER
0x04     CLIPPED        R            [31:0]  of those, with a weight forced to 0 at a face
                                             while the base cell lies inside the tile
0x05     OUTSIDE        R            [31:0]  of those, with a base index outside the tile
=======  =============  ===========  ======  ===================================================

Addresses 0x06 to 0xFF are unmapped. Writes to PARTICLES, CLIPPED and OUTSIDE
are ignored. The late change of saturating accumulation adds no register and
no STATUS bit, so a saturated density cell shows only as 0xFFFFFFFF in the
density stream.

With the second late change, made in metal only on the top, PARTICLES, CLIPPED
and OUTSIDE each hold at 0xFFFFFFFF instead of wrapping. Each counter saturates
on its own, so one can read 0xFFFFFFFF while the others keep counting. A read
of 0xFFFFFFFF means at least 2^32 - 1 events. The counters are cleared as
before when DEPOSIT or GATHER starts, and the map, the access rules, STATUS and
every other register are unchanged. The frozen design and the configuration
with the saturating accumulation alone wrap at 2^32.

5.2 Phase codes
---------------

The same codes are written to CONTROL and read from STATUS. They are listed
below.

====  ============  ===================================================
Code  Phase         Work
====  ============  ===================================================
0     IDLE          no phase
1     CLEAR         zero every density word
2     DEPOSIT       take particles and add their mass to the density
3     DENSITY_OUT   send the 4096 density beats
4     POTENTIAL_IN  take the 4096 potential beats and form the forces
5     GATHER        take particles and return their forces
6, 7  invalid       never a phase, a write sets the error flag
====  ============  ===================================================

5.3 Counters
------------

PARTICLES, CLIPPED and OUTSIDE are cleared at the edge at which DEPOSIT or
GATHER starts. Each particle is counted in the phase that took it, and the
counters keep their values after the phase ends, until the next DEPOSIT or
GATHER starts. CLEAR, DENSITY_OUT and POTENTIAL_IN leave them unchanged. A
counter read while the phase runs may not yet include the latest particles.
Once STATUS shows the phase ended, the counters are exact. In the frozen design
the counters wrap at 2^32, and the saturating accumulation leaves them so. With
the saturating counters (section 5.1) a counter that holds 0xFFFFFFFF keeps
that value for every later event of the phase. The clear at the start of a
phase wins over an event counted in the same cycle, as before. A particle whose
contributions saturate a density cell is counted like any other.

6. Phase rules
==============

A command is judged against the state in the cycle in which its write is taken.
The outcomes are given below.

=================================  ==============  ==================================
State when the write is taken      Command         Outcome
=================================  ==============  ==================================
IDLE                               0 (IDLE)        no effect
IDLE                               1 to 5          the phase starts at that edge
                                                   and STATUS shows it from the
                                                   next cycle
IDLE                               6, 7            error set, engine stays IDLE
DEPOSIT or GATHER, not draining    0 (IDLE)        draining set, particles refused,
                                                   the phase ends after the drain
DEPOSIT or GATHER, not draining    1 to 7          ignored, error set
draining                           0 (IDLE)        no effect, no error
draining                           1 to 7          ignored, error set
CLEAR, DENSITY_OUT, POTENTIAL_IN   0 (IDLE)        no effect, no error
CLEAR, DENSITY_OUT, POTENTIAL_IN   1 to 7          ignored, error set
=================================  ==============  ==================================

The phases end as follows. CLEAR ends after it has zeroed all 256
addresses of all 16 density arrays. DENSITY_OUT ends when its last beat has been
transferred. POTENTIAL_IN ends after the last plane has been differenced and
every force word has been written. A drained DEPOSIT ends when every density
update of its particles has been written, and a drained GATHER ends when every
result is in the output FIFO. At the end STATUS shows IDLE with draining 0. The
cycle in which each phase ends is given in the specification, section 3.

The arrays are not reset. A reset keeps both arrays, except that the density is
undefined after a reset that falls while a CLEAR or DEPOSIT is commanded or runs
(its drain included), and the forces after one that falls while a POTENTIAL_IN
is commanded or runs, until the next CLEAR or POTENTIAL_IN. After power-up CLEAR
must run before the first DEPOSIT or DENSITY_OUT, and POTENTIAL_IN before the
first GATHER. A DEPOSIT adds to the density already present, and DENSITY_OUT and
GATHER leave the arrays unchanged. A typical sequence is CLEAR, DEPOSIT, IDLE,
DENSITY_OUT, POTENTIAL_IN, GATHER and IDLE, each command written once STATUS
shows IDLE.

7. Ordering and conflicts
=========================

The table below gives the outcome wherever two requests can meet on one address
or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two deposit particles on one cell or word
     - Both sums are applied in acceptance order, and the second particle adds
       to the sum left by the first. Neither stalls. The final density does not
       depend on the order.
   * - A deposit that takes a cell to 2^32 or more (late change)
     - The cell holds 0xFFFFFFFF, and later particles leave it there, also
       when they take the cell from the pending word of the particle before.
       The frozen design wraps instead.
   * - Two particles in one gather
     - Independent. A result depends only on its own record and the force
       arrays, and results leave in acceptance order.
   * - A command written while a phase drains
     - Ignored, and the error flag is set.
   * - A command written in the cycle in which a phase ends
     - Judged against the phase still running, so it is ignored and sets the
       error flag. IDLE has no effect.
   * - IDLE written during CLEAR, DENSITY_OUT or POTENTIAL_IN
     - No effect and no error. The phase ends by itself.
   * - A phase ends in the cycle in which a STATUS read is taken
     - The read returns the state in the cycle in which it was taken, that is,
       the phase still running.
   * - A request held across its acknowledge
     - A new transfer, taken in the cycle after the acknowledge.
   * - SHIFT written during POTENTIAL_IN
     - SHIFT reads back the new value at once. The running pass keeps the value
       sampled at its start, and the new value takes effect at the next
       POTENTIAL_IN.
   * - DEPOSIT or GATHER starts while particle events are counted
     - The counters clear at the start edge. No particle is taken at that edge,
       and every event of an earlier phase has arrived before that phase ended,
       so each particle is counted in the phase that took it.
   * - ``force_ready`` held at 0
     - Results wait in the output FIFO. When every credit is in use,
       ``particle_ready`` stays 0 in GATHER and new particles wait for credits.
       No result is lost, and the pipeline never stalls.
   * - ``density_ready`` held at 0
     - Beats wait in the engine, in order. None is lost, and the phase ends
       only after the last beat is transferred.
   * - Potential beats offered outside POTENTIAL_IN
     - Not taken, ``potential_ready`` stays 0. The same holds after the 4096th
       beat.
   * - Particles offered outside DEPOSIT and GATHER, or while draining
     - Not taken, ``particle_ready`` stays 0. The one exception is the cycle
       in which the IDLE write is acknowledged: a particle may still be taken
       there, and it is processed and counted like any other. From the next
       cycle on none is taken.
   * - Results left in the FIFO when GATHER ends
     - Offered on the force port until taken, during IDLE and later phases
       alike.
   * - Reset in the middle of a transfer
     - Every stream stops, and nothing in flight completes. The FIFO contents
       and every register are lost. What the arrays hold afterwards is given
       in section 6.

8. Reset
========

The engine has one clock domain and one reset, so a reset of that domain resets
the whole engine. ``rst_n`` must stay low for at least the minimum length given
in the specification, section 9.

The internal reset is asserted at the first rising edge of ``clk`` that comes at
least 400 ps after ``rst_n`` falls at its pin. A fall less than 400 ps before an
edge is taken at that edge or at the next one. Either way one register decides,
so every level and every port enters reset at the same edge. This is the only
timing that the fall of ``rst_n`` must meet. In every cycle in which the
internal reset is asserted, ``particle_ready``, ``potential_ready``,
``force_valid``, ``density_valid`` and ``reg_ack`` are 0, ``reg_rdata`` is 0,
and no port takes a transfer.

The internal reset is released at the fourth or fifth rising edge after
``rst_n`` rises, since the first synchronizer stage may miss the first edge. From
then on STATUS shows IDLE and every register holds its reset value. A register
request that is offered while ``rst_n`` is low or in the first cycles after it
rises is held by the master. It is taken at the first rising edge after the
release, and ``reg_ack`` is 1 in the cycle that follows. The streams take
nothing until a phase is started through the register port.

9. Particles at the tile faces
==============================

A particle whose base index lies outside the tile on any axis gets all 27
weights at zero. It passes through the pipeline like any other particle. In
deposit it changes no density, and in gather it returns a zero force with its
tag. It is counted in PARTICLES and OUTSIDE and not in CLIPPED.

As an example, a particle at x = 16.25, y = 8.5 and z = 8.5 has the positions
0x10400000, 0x08800000 and 0x08800000. Its base x index is 16, so it adds
nothing, although its cell at x = 15 would keep weight 0.28125 if each stencil
cell were clipped alone. A particle at x = 15.9, y = 8.5 and z = 8.5 has its base
cell inside. Only its x + 1 weight is forced to zero, and it is counted in
PARTICLES and CLIPPED.
