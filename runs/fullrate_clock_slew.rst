..
   ============================================================================
   fullrate_clock_slew.rst : slew at every pin of the derivative's clock tree
   ============================================================================

Slew at every pin of the derivative's clock tree
================================================

1. Result
---------

The clock slew limit of 60 ps (specification, section 12) is now read at
every pin of the clock network, at SS and FF, in the func and shift modes.
On the netlists and parasitics of the derivative's first full pass the check
fails at both corners. At SS 83 pins are over the limit, the worst being
``clkbuf_2_0__f_clock_tap/A`` at 129.2 ps. At FF 31 pins are over, the
worst being the same pin at 125.9 ps. Every pin over the limit at FF is also
over it at SS.

The register and SRAM clock pins alone read 56.5 ps at SS and 41.2 ps at FF,
as before, and pass. The pins over the limit are inputs of tree buffers and
clock gates and a few cell outputs, none of which the sink table holds. The
slews of func and shift agree at every pin.

2. Pins covered
---------------

Flat timing traces the network from the ``clk`` port along the wire arcs of
each driver and through every cell the clock passes. Buffers and inverters
are passed from input to output, a clock gate from CLK to GCLK, and any
other cell along its timing arcs. The trace stops at register clock pins and
SRAM ``clk`` pins. A clock that reaches a data pin, such as a gate's enable,
is written as ``data_in`` and not followed. No net names are used, and the
partition ports are crossed because the wire arcs join the leaf pins of both
levels.

Each pin is written to ``clock_pins_MODE_CORNER.tsv`` beside the sink table,
with its level, cell, kind and the larger of its rising and falling slew.
The kinds are listed below.

=============  =========================================================
Kind           Pins
=============  =========================================================
``buffer_in``  input of a buffer or inverter
``gate_in``    CLK input of a clock gate
``logic_in``   clock input of any other cell (a mux, for example)
``data_in``    data pin that the clock reaches, not followed
``output``     output of a cell on the network, GCLK included
``sink``       register clock pin or SRAM ``clk`` pin
=============  =========================================================

The first full pass's network holds the pins below at each corner and mode.
No ``logic_in`` or ``data_in`` pin was found.

==============  =============  ===========  ==========  ========  ======
Level           ``buffer_in``  ``gate_in``  ``output``  ``sink``  Total
==============  =============  ===========  ==========  ========  ======
``pme_top``     287            40           327         4,148     4,802
``u_front``     82             12           94          1,415     1,603
each slice      358            68           426         5,906     6,758
Die             1,801          324          2,125       29,187    33,437
==============  =============  ===========  ==========  ========  ======

Flat timing fails when no pin is traced, or when a sink of the sink table is
not reached by the trace. The clock tree check fails when a table is missing
or cannot be read, when a pin has no slew, when a sink of the sink table is
not in the traced table, or when any pin is over 60 ps. It judges func and
shift unless ``--mode`` names one of them.

3. Command
----------

The netlists and parasitics of the first full pass were copied into this
clone's build folder and timed flat, then checked.

.. code-block:: sh

   make GRADE=fullrate flat-timing NUM_CORES=4
   make GRADE=fullrate clock-tree-check

The four flat timing runs took 20.7 s together, about 5 s each. One run of
the previous script on the same data took 7 s, so the trace adds no time that
these runs could show. Setup, hold and the sink tables of all four runs are
equal to those of the first full pass.

4. Pins over the limit
----------------------

The pins over 60 ps are counted below by level and kind. The four slices
read alike.

=========================  =============  ======  ========  =============  ========  =============
Level                      Kind           Pins    Over, SS  Worst SS (ps)  Over, FF  Worst FF (ps)
=========================  =============  ======  ========  =============  ========  =============
``pme_top``                ``buffer_in``  287     58        129.2          20        125.9
``pme_top``                ``gate_in``    40      7         101.8          7         103.7
``pme_top``                ``output``     327     9         105.3          0         55.9
``u_front``                ``gate_in``    12      1         60.4           0         56.8
each of ``u_slice0`` to 3  ``gate_in``    68      2         65.2           1         60.7
Die                        every kind     33,437  83        129.2          31        125.9
=========================  =============  ======  ========  =============  ========  =============

Every other level and kind is within the limit at both corners. The slices'
and the front end's buffers are within 58.3 ps, and the top's sinks within
56.4 ps.

5. Cause
--------

The worst pins lie in the top's own tree, just below its root. The delay
buffer ``clock_top_delay7863`` (BUFx2) after the root buffer drives two tree buffers through
19.0 fF at SS, and its output reads 105.3 ps. One of those, the leaf buffer
``clkbuf_leaf_0_clock_tap`` (BUFx24), drives a second tree buffer at the far
end of 39.7 fF of wire. The same shape, two loads on about 40 fF of wire,
repeats in the tree below the return's partial-sum gate
(``u_return.u_partial_gate.u_icg``, net ``_05179_``). The density FIFO's
seven entry gates hang on one BUFx16f leaf that drives 16 loads and 52.0 fF.

The drivers and their nets at SS read as follows::

   clkbuf_2_0__f_clock_tap/A   clkbuf_leaf_0_clock_tap/Y   BUFx24   loads  2  cap 42.61 fF  wire 39.74
   clkbuf_leaf_1__05179_/A     clkbuf_2_0__f__05179_/Y     BUFx12f  loads  2  cap 46.34 fF  wire 41.66
   clkbuf_1_0__f_clock_tap/A   clock_top_delay7863/Y       BUFx2    loads  2  cap 18.99 fF  wire 14.30
   u_density_fifo.g_entry[5].u_entry_gate.u_icg/CLK
                               clkbuf_leaf_4_clock_tap/Y   BUFx16f  loads 16  cap 52.03 fF  wire 24.61

In each slice the clock gates of bank 3's force and density memories read
65.2 and 63.0 ps at SS. The force gate's leaf ``clkbuf_leaf_13_clk``
(BUFx12f) drives seven loads and 37.3 fF, and the density gate's leaf
``clkbuf_leaf_21_clk`` drives six. The front end's gate of row buffer 2
reads 60.4 ps.

The next layout must bring every pin of section 7 within 60 ps. A stronger
delay buffer, and tree buffers placed so that no leaf drives a long wire to
a second tree buffer, are the likely means. Neither was tried, and this
record changes no layout.

6. Checks of the check
----------------------

The clock tree check was run on altered copies of the first full pass's
func tables. Each altered copy gave the result below.

=======================================  ======================================================
Input                                    Result
=======================================  ======================================================
no traced tables                         FAIL at SS and FF, the table is named as missing
one sink row left out at SS              FAIL, the sink is named as not in the traced network
a slew of ``31.6x`` at FF                FAIL, the FF table cannot be read
one slew of ``none`` at SS               FAIL, ``clock_trunk_2/Y`` has no slew
every slew held to 50 ps                 PASS at both corners
=======================================  ======================================================

The first version of the trace followed each pin's net instead of the wire
arcs. At a partition port that net lists the port and not the leaf pins
inside, so the trace stopped at the top. Flat timing failed on it with
``FAIL flat timing func slow: 25039 clocked sinks not reached from the clk
port``. That version was not kept.

Run with ``--mode func`` on the unchanged sink tables, the check prints the
same lines for insertion, skew, spread, SRAM lead, sink slew, port registers
and means as the previous script, and adds the clock network's lines.

7. Pins over the limit, one by one
----------------------------------

Every pin over 60 ps at SS or FF is listed below, in the func mode, by SS
slew. A figure in parentheses is within the limit at that corner. Shift
reads the same.

======================================================================  ========  ====================  =========  =======  =======
Pin                                                                     Level     Cell                  Kind       SS (ps)  FF (ps)
======================================================================  ========  ====================  =========  =======  =======
``clkbuf_2_0__f_clock_tap/A``                                           pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  129.2    125.9
``clkbuf_leaf_1__05179_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  113.5    104.9
``clkbuf_2_2__f__05179_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  112.3    103.6
``clkbuf_1_0__f_clock_tap/A``                                           pme_top   BUFx16f_ASAP7_75t_SL  buffer_in  108.2    61.9
``clkbuf_leaf_0_clock_tap/A``                                           pme_top   BUFx24_ASAP7_75t_SL   buffer_in  105.5    (56.2)
``clock_top_delay7863/Y``                                               pme_top   BUFx2_ASAP7_75t_SL    output     105.3    (55.9)
``u_density_fifo.g_entry[5].u_entry_gate.u_icg/CLK``                    pme_top   ICGx5_ASAP7_75t_SL    gate_in    101.8    103.7
``u_density_fifo.g_entry[4].u_entry_gate.u_icg/CLK``                    pme_top   ICGx5_ASAP7_75t_SL    gate_in    101.6    103.5
``u_density_fifo.g_entry[3].u_entry_gate.u_icg/CLK``                    pme_top   ICGx5_ASAP7_75t_SL    gate_in    101.5    103.3
``u_density_fifo.g_entry[2].u_entry_gate.u_icg/CLK``                    pme_top   ICGx5_ASAP7_75t_SL    gate_in    101.1    102.9
``u_density_fifo.g_entry[6].u_entry_gate.u_icg/CLK``                    pme_top   ICGx5_ASAP7_75t_SL    gate_in    101.0    102.7
``u_density_fifo.g_entry[0].u_entry_gate.u_icg/CLK``                    pme_top   ICGx5_ASAP7_75t_SL    gate_in    100.5    102.1
``u_density_fifo.g_entry[1].u_entry_gate.u_icg/CLK``                    pme_top   ICGx5_ASAP7_75t_SL    gate_in    99.7     101.1
``clkbuf_leaf_9_clock_tap/A``                                           pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  91.2     90.1
``clkbuf_leaf_10_clock_tap/A``                                          pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  91.1     89.9
``clkbuf_leaf_11_clock_tap/A``                                          pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  86.4     84.0
``clkbuf_2_1__f__05179_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  85.3     73.7
``clkbuf_leaf_0__05179_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  83.5     71.4
``clkbuf_leaf_2_clock_tap/A``                                           pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  82.6     73.6
``clkbuf_leaf_3__05175_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  80.8     64.9
``clkbuf_3_1__f_clock_tap/A``                                           pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  80.2     76.1
``clkbuf_3_2__f_clock_tap/A``                                           pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  77.1     72.4
``clkbuf_leaf_3_clock_tap/A``                                           pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  76.8     72.0
``clkbuf_leaf_2__05175_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  75.9     (58.1)
``clkbuf_leaf_3__05177_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  75.2     (57.1)
``clkbuf_leaf_3__05172_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  75.0     (55.7)
``clkbuf_leaf_3__05170_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  74.3     (55.0)
``clkbuf_leaf_1__05175_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  72.4     (53.2)
``clkbuf_leaf_3__05173_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  72.3     (53.5)
``clkbuf_leaf_2__05177_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  72.2     (52.8)
``clkbuf_leaf_3__05176_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  72.1     (54.1)
``clkbuf_leaf_3__05168_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  71.8     (52.5)
``clkbuf_3_0_0_clock_tap/A``                                            pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  71.7     60.8
``clkbuf_leaf_3__05174_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  71.6     (52.4)
``clkbuf_leaf_2__05172_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  71.3     (50.3)
``clkbuf_leaf_2__05170_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  71.1     (50.3)
``clkbuf_leaf_3__05178_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  70.9     (51.7)
``clkbuf_2_0__f__05169_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  70.8     67.0
``clkbuf_leaf_1__05177_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  70.4     (50.2)
``clkbuf_leaf_7__05153_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  69.8     66.5
``clkbuf_leaf_1__05172_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  69.4     (47.3)
``clkbuf_leaf_1__05170_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  69.3     (47.6)
``clkbuf_leaf_2__05173_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  69.0     (48.6)
``clkbuf_leaf_2__05168_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  68.6     (47.8)
``clkbuf_leaf_6__05153_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  68.4     64.8
``clkbuf_leaf_2__05176_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  68.2     (48.4)
``clkbuf_leaf_2__05178_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  68.0     (47.4)
``clkbuf_leaf_2__05174_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  67.9     (47.0)
``clkbuf_leaf_1__05173_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  67.1     (45.8)
``clkbuf_leaf_1__05168_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  66.4     (44.3)
``clkbuf_leaf_2__05171_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  66.1     (47.3)
``clkbuf_leaf_1__05178_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  65.6     (43.5)
``clkbuf_leaf_0__05153_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  65.5     60.1
``clkbuf_leaf_1__05174_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  65.5     (43.1)
``clkbuf_leaf_5__05153_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  65.4     61.0
``clkbuf_leaf_1__05176_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  65.3     (44.0)
``u_slice3/g_bank[3].u_bank.u_force.u_clock_gate.u_icg/CLK``            u_slice3  ICGx8DC_ASAP7_75t_SL  gate_in    65.2     (59.3)
``u_slice2/g_bank[3].u_bank.u_force.u_clock_gate.u_icg/CLK``            u_slice2  ICGx8DC_ASAP7_75t_SL  gate_in    65.2     (59.3)
``u_slice1/g_bank[3].u_bank.u_force.u_clock_gate.u_icg/CLK``            u_slice1  ICGx8DC_ASAP7_75t_SL  gate_in    65.2     (59.3)
``u_slice0/g_bank[3].u_bank.u_force.u_clock_gate.u_icg/CLK``            u_slice0  ICGx8DC_ASAP7_75t_SL  gate_in    65.2     (59.3)
``clkbuf_leaf_0__05172_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  63.5     (36.5)
``clkbuf_leaf_0__05170_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  63.4     (36.8)
``u_slice3/g_bank[3].u_bank.u_density.u_clock_gate.u_icg/CLK``          u_slice3  ICGx8DC_ASAP7_75t_SL  gate_in    63.0     60.7
``u_slice2/g_bank[3].u_bank.u_density.u_clock_gate.u_icg/CLK``          u_slice2  ICGx8DC_ASAP7_75t_SL  gate_in    63.0     60.7
``u_slice1/g_bank[3].u_bank.u_density.u_clock_gate.u_icg/CLK``          u_slice1  ICGx8DC_ASAP7_75t_SL  gate_in    63.0     60.7
``u_slice0/g_bank[3].u_bank.u_density.u_clock_gate.u_icg/CLK``          u_slice0  ICGx8DC_ASAP7_75t_SL  gate_in    63.0     60.7
``u_force_fifo.g_entry[6].u_entry_gate.u_icg/GCLK``                     pme_top   ICGx5_ASAP7_75t_SL    output     62.5     (34.0)
``u_force_fifo.g_entry[8].u_entry_gate.u_icg/GCLK``                     pme_top   ICGx5_ASAP7_75t_SL    output     62.3     (34.0)
``clkbuf_leaf_0__05177_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  62.3     (35.9)
``clkbuf_leaf_0__05175_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  62.1     (35.1)
``clock_delay7826/A``                                                   pme_top   BUFx2_ASAP7_75t_SL    buffer_in  61.6     (51.6)
``clkbuf_leaf_0__05173_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  61.5     (35.3)
``clkbuf_leaf_1__05171_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  61.4     (40.1)
``u_force_fifo.g_entry[1].u_entry_gate.u_icg/GCLK``                     pme_top   ICGx5_ASAP7_75t_SL    output     61.3     (33.2)
``clkbuf_leaf_0__05174_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  61.3     (34.9)
``clkbuf_leaf_0__05168_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  61.1     (34.1)
``u_force_fifo.g_entry[3].u_entry_gate.u_icg/GCLK``                     pme_top   ICGx5_ASAP7_75t_SL    output     61.1     (32.4)
``u_force_fifo.u_head_gate.u_icg/GCLK``                                 pme_top   ICGx5_ASAP7_75t_SL    output     60.8     (33.1)
``u_force_fifo.g_entry[5].u_entry_gate.u_icg/GCLK``                     pme_top   ICGx5_ASAP7_75t_SL    output     60.7     (33.1)
``u_force_fifo.g_entry[4].u_entry_gate.u_icg/GCLK``                     pme_top   ICGx5_ASAP7_75t_SL    output     60.6     (33.1)
``clkbuf_leaf_0__05178_/A``                                             pme_top   BUFx12f_ASAP7_75t_SL  buffer_in  60.6     (33.6)
``u_front/u_gradient.g_buffer[2].u_row_buffer.u_clock_gate.u_icg/CLK``  u_front   ICGx8DC_ASAP7_75t_SL  gate_in    60.4     (56.8)
``u_force_fifo.g_entry[0].u_entry_gate.u_icg/GCLK``                     pme_top   ICGx5_ASAP7_75t_SL    output     60.3     (32.9)
======================================================================  ========  ====================  =========  =======  =======

8. Releases 1.3 and 2.0
-----------------------

The same flat timing and check were run on copies of the flat folders of
release 2.0's release build (commit ``7fe99a2``), which holds the netlists
and parasitics of both release 1.3 and the grade, with the constraints of
each release, at 2 threads. Neither release's layout was built again. Both
fail the check at tree buffer and clock gate inputs, and both were signed
off on the sink table alone. The worst pin of each level and the pins over
60 ps at SS are given below.

=======  =========  =====================================================  ======  ======  =========
Release  Level      Worst pin                                              SS, ps  FF, ps  Over, SS
=======  =========  =====================================================  ======  ======  =========
1.3      top        ``clkbuf_leaf_0__04184_/A``                            97.9    87.4    71
1.3      slice      ``g_bank[0].u_bank.u_density.u_clock_gate.u_icg/CLK``  103.9   97.4    7 a slice
1.3      front end  ``clkbuf_2_0__f__01611_/A``                            53.0    50.9    0
2.0      top        ``clkbuf_2_2__f__05179_/A``                            130.7   122.2   86
2.0      slice      ``g_bank[3].u_bank.u_density.u_clock_gate.u_icg/CLK``  87.9    86.2    7 a slice
2.0      front end  ``g_buffer[2].u_row_buffer.u_clock_gate.u_icg/CLK``    74.2    67.3    2
=======  =========  =====================================================  ======  ======  =========

In all, 99 pins of release 1.3 and 116 of release 2.0 are over the limit at
SS, and 62 and 49 at FF. Their worst pins are of the kinds that the
derivative shows: the inputs of the upper buffers of the top's gated
sub-trees, which reach registers near every slice from one clock gate, and
the SRAM clock gates of the slices. The releases' own ``make signoff`` now
fails this check, and both stand in the pending list.

9. Not checked
--------------

Slew was read at SS and FF only, and the typical corner was not read.
