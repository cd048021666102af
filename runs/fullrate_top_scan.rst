..
   ============================================================================
   fullrate_top_scan.rst : derivative top's scan chains in segments
   ============================================================================

Derivative top's scan chains in segments
========================================

1. Result
---------

The derivative's top was run from its existing placement through the clock
tree stage, once with the order of the 1.3 GHz grade and once with the
chains built in segments, as the specification (section 20.9) asks. The scan
link wire at the tree is 12.446 mm, against 12.336 mm for the grade's order
on the same placement and tree, so the rule of 9.170 mm is still missed, by
3.276 mm. Release 2.0's top used 13.613 mm. The segments take 39 hold
buffers at scan inputs, against 32, and the top's hold buffers are 114
against 115.

The miss comes from the order by clock leaf inside the segments, not from
the joins. The force FIFO, the density FIFO and the tag FIFO hold flops of
20 to 47 leaves side by side in the west channel and beside the front
end, and a leaf, once left, is
entered again only where its flops lie far apart. These three segments take
6.95 mm of wire for 2,139 flops (section 4).

2. Segments
-----------

With ``TOP_SCAN_SEGMENTS=1``, ``flow/fullrate/pme_top/scan_segments.tcl``
takes the place
of the grade's reorder in the tree's repair hook. It traces the two chains
as stitched, gathers their flops into segments by RTL instance, orders each
segment with the grade's cost per link (its length, plus 20 um for each tree
level between two leaves behind one clock gate and 100 um across gates), and
joins the segments once each. A segment is ordered from the chain's current
point toward the flop of the next segment nearest to its own centre, and
the last one toward ``scan_out``. Both chains enter at the south-east
corner of the die and leave at the middle of its south edge.

A flop more than 150 um from the median of its unit joins the segment of
its nearest flop. Of 4,145 flops, 44 moved in this way: 35 return registers
placed near the west channel, the six reset registers of the slices,
the core and the front end, two force write registers and the bank register
that drives no slice pin.

The segments are listed below in chain order, with the wire of their joins
and of the links inside them, as estimated between cell centres.

.. list-table::
   :header-rows: 1

   * - Chain
     - Segment
     - Units
     - Flops
     - Leaves
     - Join (um)
     - Inside (um)
   * - 20
     - bank1
     - ``u_broadcast.g_slice[1]``
     - 155
     - 7
     - 92
     - 196
   * - 20
     - bank3
     - ``u_broadcast.g_slice[3]``
     - 154
     - 7
     - 54
     - 179
   * - 20
     - return
     - ``u_return``
     - 672
     - 21
     - 191
     - 1,073
   * - 20
     - force_write
     - ``u_force_write``
     - 140
     - 8
     - 38
     - 368
   * - 20
     - sequencer
     - ``u_sequencer``
     - 42
     - 2
     - 40
     - 58
   * - 20
     - bank2
     - ``u_broadcast.g_slice[2]``
     - 154
     - 8
     - 4
     - 148
   * - 20
     - broadcast
     - ``u_broadcast`` (shared)
     - 219
     - 7
     - 5
     - 411
   * - 20
     - bank0
     - ``u_broadcast.g_slice[0]``
     - 154
     - 7
     - 56
     - 135
   * - 20
     - pins
     - ``u_particle_pins``
     - 131
     - 6
     - 149
     - 184
   * - 20
     - tag_fifo
     - ``u_return.u_tag_fifo``
     - 185
     - 24
     - 12
     - 1,464
   * - 20
     - control
     - ``u_control``
     - 185
     - 7
     - 31
     - 483
   * - 21
     - force_fifo
     - ``u_force_fifo``
     - 1,161
     - 47
     - 174
     - 3,424
   * - 21
     - density
     - ``u_density_fifo``, ``u_density_mux``
     - 793
     - 32
     - 142
     - 2,065

The chains split at the boundary between the control segment and the force
FIFO, with 2,191 flops (53%) on chain 20 and 1,954 (47%) on chain 21. Each
chain kept the parity of its length, and so its inversion.

3. Scan wire and hold buffers
-----------------------------

Both runs start from the same placement database and use the same hooks,
apart from the order of the chains. The scan wire below is the link wire
of the chain measure on a DEF written from each tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade's order
     - Segments
   * - Chain 20 flops
     - 2,073
     - 2,191
   * - Chain 21 flops
     - 2,072
     - 1,954
   * - Chain 20 wire (mm)
     - 4.468
     - 5.801
   * - Chain 21 wire (mm)
     - 7.868
     - 6.646
   * - Scan link wire (mm)
     - 12.336
     - 12.446
   * - Wire through repeaters (mm)
     - 12.496
     - 12.587
   * - Leaf changes along the chains
     - 172
     - 180
   * - Worst setup slack after the stage (ps)
     - +20.8
     - +10.2
   * - Worst hold slack after the stage (ps)
     - -47.7
     - -47.4

The hold buffers at the tree are counted below by the endpoint that each
buffer's chain reaches.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Grade's order
     - Segments
   * - Scan input (SI)
     - 32
     - 39
   * - Register data input
     - 41
     - 47
   * - Other logic input
     - 40
     - 28
   * - Register SE
     - 2
     - 0
   * - Total
     - 115
     - 114

Both runs end the stage with hold unmet within its margin (worst -47.7 and
-47.4 ps), as the derivative's earlier tree database also did. The hold
buffers are those of the tree's repair, before routing.

4. Cause of the miss
--------------------

The force FIFO's leaves each span about 30 um of its 8 um wide region, and
47 of them interleave over its 92 um height. Ordered by leaf, the segment
takes 2.9 um per link. As a check of this cause, the same segments were
ordered once by placement alone (both leaf charges set to 0) on the tree
database of the grade's order, outside the flow. The wire fell to 6.619 mm,
with the force FIFO at 990 um, the density FIFO at 713 um and the tag FIFO
at 308 um, but the leaf changes rose from 180 to 2,254, which at the top's
hold margin of 0.3 to 1 hold buffer per link that leaves a leaf would cost
some 600 to 2,100 more hold buffers at scan inputs. The segments and their
joins therefore fit within the rule, and the order by leaf inside the FIFOs
does not. The derivative has no row of its own in the pending list.

5. Checks and run time
----------------------

The tree stage took 34 s in both runs at four threads (37 s for the whole
make call). The segment script traces every chain again after the rewire
and stops the stage unless each chain reaches its own ``scan_out`` in the
new order with one inversion per flop, and every flop of the stitched
chains stands on exactly one chain. The chain measure read all 4,145 flops
on the two chains and none off them. The trace was seen to fail on bad
input in two runs on the grade's tree database: a plan without the force
FIFO stopped with FLW-0853, and a copy of the script that joined one scan
input of chain 21 to a wrong flop after the rewire stopped with FLW-0987.

The following were not run:

* Routing, and the scan wire measure of the routed top.
* The scan shift patterns, which read a routed top's DEF.
* Sign-off, and the timing reports of the tree stage.

The hold buffer count reads the partitions' LEF from the release's build
folders, which were linked to the derivative's views for this run.
