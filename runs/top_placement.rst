..
   ============================================================================
   top_placement.rst : first placement of the top level
   ============================================================================

Top placement
=============

1. Result
---------

The top was placed with the five partitions as fixed blocks, from views
written from the partitions' own placed databases. The outline follows
from the partition masters: with the two-lane slice (222.210 x 115.020 um)
and the front end (27.660 x 242.040 um) the die is 508.080 x 254.040 um,
exactly 2:1. The central channel is 12.000 um wide, the west channel and
the channel between the slice columns 11.988 um, where the slices were
pulled back onto the routing tracks, and every edge channel 6.000 um.

At the slow corner, with the partitions' slow views and ideal clocks, the
placed top has a worst setup slack of +27.5 ps and no negative slack. Hold
reads +42.2 ps at the same corner. The worst path is the first carry chain
of the adder tree, inside the central channel:

.. code-block:: text

    62.3   62.3 v u_return.return_force[2][64]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    46.9  109.2 v _11770_/Y (OR2x2_ASAP7_75t_R)
   ...
    29.7  765.6 v _11844_/SN (FAx1_ASAP7_75t_R)
    0.0   765.7 v u_return.pair_force[1][86]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                793.2   data required time
                 27.5   slack (MET)

The top holds 10,420 standard cells against 7,211 from synthesis, 16.9% of
them SLVT, and 7,893 taps and end caps in the channel rows. Its cells take
1,862 um2.

2. Setup
--------

The netlist was the top's synthesis with ``pme_slice`` and ``pme_front`` as
black boxes. The views were written by ``flow/pme_top/abstract.tcl``, one
session a corner, from each partition's ``3_place.odb`` and its SDC without
driving cells. The floorplan places the partitions by query on their
masters, the pins by interface on the die edges, and an M8 and M9 mesh that
lands on the partitions' M5 straps. The density mux and its FIFO are held to
the north end of the west channel and the register port to its south end by
placement regions. Setup repair runs once after detailed placement.

3. Regions and repair
---------------------

The first run also held the broadcast stage and the adder tree to a region
spanning the whole central channel, and had no repair after placement. It
missed by 2.1 ns. The global placer keeps other cells out of a region's
area, so the density mux's own logic was pushed into the edge channels and
the read data from the slices took detours of several hundred microns
through chains of slew buffers. The central region was dropped and a setup
repair added after detailed placement.

The runs below were made on one netlist and one set of views (the four-lane
slice, before the outline change), so that only the setting differs.

=========================================  ==========  ===========  =========  ======
Setting                                    WNS (ps)    TNS (ps)     Hold (ps)  Cells
=========================================  ==========  ===========  =========  ======
Density and register regions, no repair    -567.1      -50,031.8    52.6       19,471
Central region added, with repair          -291.3      -22,434.4    53.4       20,497
No regions, with repair                    +39.5       0.0          46.1       18,632
Density and register regions, with repair  -22.6       -41.4        52.8       18,695
=========================================  ==========  ===========  =========  ======

Without regions the placer put the density mux in the central channel next
to the slices' read pins, which gains 62 ps. The plan's place under the
solver pins was kept, as it meets the target of -42 ps. The last row is the
setting kept, which the final run of section 1 used with newer views.

4. Floorplan check
------------------

``scripts/check_floorplan.py`` passed the top's outline, channels,
keep-outs, pin sides, orientations and layers. It failed the scan item: the
top's two chains are not stitched, and 3,177 of its flops are not yet scan
flops. The 40 partition scan pins were found on their top ports. On the
partitions' placements of the same time every item passed, with a
utilization of 51.97% in the slice and 53.34% in the front end. The check
was shown to fail on edited copies of the placed DEF: with ``u_slice1`` in
R0 in place of MY (orientation), with ``particle_data[5]`` moved to the north
edge (pin sides), and with ``u_slice1`` 1 um further east (a 12.976 um
channel, and rows inside its keep-out).

5. Not checked
--------------

The views are placement views of the partitions, without clock trees or
parasitics, so every figure here is an estimate. No clock tree was built at
the top and hold was read with ideal clocks. The power grid was not
analysed for drop. The signoff command's early run passed on the placed
DEF, but without the partitions' Liberty it did not judge paths through
them.
