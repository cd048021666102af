..
   ============================================================================
   grade_top_rounds.rst : top-level RTL rounds of the 1.3 GHz grade
   ============================================================================

Top RTL of the 1.3 GHz grade
============================

1. Result
---------

The grade's top keeps the partitions, the port list and every phase of
release 1.3. Its changed and new modules stand in ``rtl/1300/``. The
register port, the output FIFOs, the density return and the first level of
the return tree were restructured, and the particle inputs were registered
at the west pins. Of the four gather stages allowed, the top takes one, at
the particle inputs. The return tree needed none.

The testbench of the grade (the locked testbench with both late changes, on
cases from the patched model) was run at 769 ps on the grade's top modules
with the slices and the front end of release 1.3. Its ``saturate`` run used
the 1.3 bank with the saturating accumulation applied to a scratch copy,
because the grade's bank was not yet written. Every run passed. The figures
of the workload run are given below, beside those of the 1.3 RTL with both
late changes on the same testbench and period.

==========================================  =========  =========  ===========
Figure                                      1.3        Grade      Limit
==========================================  =========  =========  ===========
Deposit, cycles per particle                4.000      4.000      4.0
Gather, cycles per particle (2 lanes)       6.000      6.000      6.0
Gather latency, cycles (2 lanes)            21         22         25
Density, cycles per beat                    1.000      1.000      1
Potential, cycles per beat                  2.000      2.000      2
==========================================  =========  =========  ===========

The gather limit is 12 lane-cycles, which is 6 cycles per particle at 2
lanes. With four lanes the workload run gave 3.000 cycles per gather
particle and a latency of 19 cycles (18 in 1.3).

2. Rounds
---------

Each round was synthesized as the top alone, with the slices and the front
end as black boxes, at 769 ps and two threads, from a copy of the top's
constraints with only the period changed. Two measures are quoted. The
first is the slack of the worst path of a group at ideal clocks before any
repair, with its depth in cells, which shows the logic of a path but
counts an unbuffered fan-out in full. The second is the estimate of the
layout that synthesis builds to, whose worst path of each kind is listed in
section 3. Paths that start at a partition pin are not timed in this run,
so the wire paths across the top (density return, broadcast and force
write) are judged from the routed 1.3 top re-timed at 769 ps.

The rounds are listed below. Each row gives the group that the change was
made for, before and after it.

=====  ===================================  ==========================  ==========================
Round  Change                               Before                      After
=====  ===================================  ==========================  ==========================
1      Control: saturating counters,        ``reg_addr`` to             removed (``ctl_shift``
       registered SHIFT write, ctl_shift    ``ctl_shift``: -155.9 ps,   now loads from SHIFT)
       tracks SHIFT, read word by           10 levels
       ``reg_addr[2:0]``                    ``reg_addr`` to SHIFT:      to ``write_shift_q``:
                                            +4.5 ps, 7 levels           +159.9 ps, 4 levels
                                            ``reg_addr`` to             -115.3 ps, 8 levels
                                            ``reg_rdata``: -122.9 ps,
                                            9 levels
2      Output FIFOs: ready selects          ``force_ready`` to head:    to the head's clock gate:
       between held and freed states,       -120.9 ps, 5 levels,        +171.9 ps, 2 levels
       one-hot pointers, empty flag,        112 enables
       gated head                           ``force_ready`` to count:   +92.4 ps, 3 levels
                                            -102.3 ps, 9 levels
3      Density return: one landing          1.3 routed, slice 1         wire alone into a flop,
       register per slice, select after     ``dr_rdata`` to the         530 ps kept by the top
       them                                 select's register: -32.1
4      Return: carry-save first stage,      ``return_force`` to the     +462.9 ps, 5 levels
       one carry-propagate adder after it   first level: +18.4 ps,
                                            22 levels (1.3 routed:
                                            -38.0 ps)
5      Particle inputs: pins into a         1.3 routed,                 data: no logic to a flop,
       two-entry buffer, ready from a       ``particle_data`` to the    valid: 4 levels,
       register, paced to the front end     front end: -35.4 ps         +112.6 ps
=====  ===================================  ==========================  ==========================

The read path of the register port stays the worst group before repair. Its
decode is now one select of three address bits and one enable, but both
fan out to all 32 bits, which this measure times without buffers. In the
estimate the worst input path of the grade's top has +211.7 ps.

3. Synthesis against release 1.3
--------------------------------

The table below compares the top of release 1.3 with the grade's top, both
synthesized at 769 ps with the same script and settings. The worst paths
are those of the layout estimate.

==============================  ==============================  ==============================
Figure                          Release 1.3                     Grade
==============================  ==============================  ==============================
Cells                           7,355                           7,731
Registers                       3,180                           3,673
Area                            1,357.8 um2                     1,482.8 um2
Estimate, worst miss            12 ps, ``force_data`` output    15 ps, ``force_valid`` output
Estimate, register to register  -1.4 ps, ``return_force`` to    -8.1 ps, ``partial_sum`` to
                                first adder level               ``sum_force``
Estimate, input to register     +47.5 ps, ``force_ready`` to    +211.7 ps, ``particle_valid``
                                FIFO head                       to buffer gate
==============================  ==============================  ==============================

Of the 493 added registers, 195 are the density landing registers (four
words and valids in place of one), 262 the particle buffer and 36 the
one-hot FIFO pointers, the pacing state and the registered SHIFT write. The worst miss in both is a west output flop against its
420 or 450 ps budget, which the estimate charges with the whole clock tree.
The routed 1.3 top met those outputs at 769 ps, so they are a matter for
the port budgets.

The final adder of the return is a single 32-bit adder between two top
registers, as the second adder level of 1.3 was (-7.8 ps in the routed 1.3
top at 769 ps). Synthesis builds it to just meet its estimate, and across
runs of the same RTL its slack ranged from +5.8 to -8.1 ps. With the
synthesis effort raised one step it read +11.7 ps. It must be watched at
placement.

4. Counts from loop lengths
---------------------------

Each count that follows from a loop is derived again below for the grade's
stage count. The particle buffer lies outside every loop, because a
particle takes no credit and no tag until the front end accepts it.

========================  =============================================  ======  ========  ======
Count                     Loop                                           Cycles  Needed    Held
========================  =============================================  ======  ========  ======
Force credits             front-end acceptance to result offered (21,    24      8 at 3    10
(``FORCE_FIFO_DEPTH``)    22 with a slice stage), pop, ``force_credit``  (25)    (9)
                          register, credit register in the front end
Density credits           issue, ``dr_valid``, slice read (4), landing   8       8         8
(``DENSITY_FIFO_DEPTH``)  register, FIFO head, pop, credit return
Tag FIFO depth            ``pt_valid`` to ``return_valid``: broadcast    12      4 at 3    10
                          1, slice 10 at 4 lanes, return register 1      (13)    (5)
Quiet window              busy rising up to 3 cycles after a command,    4       4         4
                          registered once in the control
========================  =============================================  ======  ========  ======

The figures in parentheses hold with one stage added in the slice. Credits
are needed at one particle per 3 cycles, the 4-lane rate. The margins are
as follows:

* Force credits: 10 entries cover a loop of 30 cycles at one particle per 3
  cycles, 5 cycles beyond the 25 of a slice stage (2 credits, 1 with it).
* Density credits: exactly the loop, as in 1.3. A slice read of 5 cycles
  would lower DENSITY_OUT to 8 beats in 9 cycles.
* Tag FIFO: at most 5 tags wait with a slice stage, so 5 entries are spare.
  Every waiting tag also holds a force credit, so it can never overflow.
* Quiet window: exactly busy's rise plus one register, as in 1.3. The last
  particle of a drained phase reaches the front end no later than in 1.3,
  in the acknowledge cycle of the IDLE write, and the particle buffer's
  valid counts as activity.

5. Interface changes in cycles
------------------------------

The changes seen at the top's pins are listed below. All others are as in
release 1.3.

#. A particle taken at the pins reaches the front end one cycle later, so
   the gather latency grows by one cycle. Rates are unchanged.
#. ``particle_ready`` is raised one cycle before each acceptance slot of the
   front end, still for single cycles, and comes from a top register.
#. The first particle of a DEPOSIT or GATHER can be taken at the pins in
   the second cycle after the CONTROL acknowledge, one cycle later than in
   1.3.
#. The last particle of a phase can be taken in the cycle in which the IDLE
   write is taken, no longer in its acknowledge cycle.
#. ``particle_ready`` is 0 in the cycle after any register write is taken,
   so a write during DEPOSIT or GATHER gives up one acceptance slot.
#. The register port keeps the acknowledge in the cycle after the request
   is taken. A SHIFT write reaches SHIFT one edge after the request is
   taken, which no read or command can observe.

6. Checks and what was not run
------------------------------

The particle buffer never held a particle for more than one cycle, and its
second entry was never used, in every bench run at 2 lanes and in the
workload run at 4 lanes. This was checked with a counter added to a scratch
copy of the top. The same check
counted 299 waits with the pacing's deposit gap set wrong, and with the
write guard removed the ``regport`` run failed (GATHER never ended) because
a particle stayed in the buffer.

In the simulator with four states, ``regport`` (four-state start), the
reset runs from random and all-ones starts, ``workload``, ``counters`` and
``regport`` all reached BENCH PASS with no mismatch. The make target still
reports them as failed, because the simulator prints a warning on the
testbench's counter deposits after that line. The 1.3 RTL with both late
changes gives the same warning and the same verdict.

The cycle of the first ``particle_ready`` after a phase start was read the
same way, on the workload run of both tops. The other cycle counts of
section 5 follow from the RTL and were not measured on their own.

Not run: equivalence of a netlist, placement and routing, sign-off, the
grade's slices and front end together with this top, and timing of the
partition pins, which needs the routed levels.
