..
   ============================================================================
   grade_trial_3.rst : placement of the grade's own RTL at 769 ps
   ============================================================================

1.3 GHz grade, trial 3
======================

1. Result
---------

The grade's own RTL was synthesized and placed at 769 ps at every level,
with the grade's constraints, outlines, pin maps and spare tables, at the
slow corner with 5% derate, 25 ps setup uncertainty, scan flops and clock
gates. Every level meets the clock at placement, so each lies within 5% of
the period (38 ps). Two rounds were run, each with ``make GRADE=1300`` and
the targets ``spare-plan-LEVEL``, ``place-pme_slice`` (4 threads),
``place-pme_front`` (3 threads), ``place-pme_top`` (4 threads) and
``groups-LEVEL``.

=====  ========  =============================================  ========  ========  ========
Round  Commit    RTL of the grade                               Slice     Front     Top
=====  ========  =============================================  ========  ========  ========
1      ef13f14   none, release 1.3's RTL at 769 ps (trial 1)    +35.6 ps  +48.4 ps  +23.4 ps
2      a1919bc   lanes, slice stage, particle unit, pin         +30.2 ps  +42.7 ps  +49.8 ps
                 register, top control, FIFOs, density mux,
                 return; release 1.3's bank
3      ca38ad1   as round 2, with the grade's bank              +26.6 ps  +42.7 ps  +12.9 ps
=====  ========  =============================================  ========  ========  ========

Round 3 is the trial netlist of the grade. Its worst groups at placement
(``build/1300/LEVEL/placed_groups.txt``) are listed below. In the slice the
worst ends are the lanes' carry registers into the bank's contribution, and
the accumulate loop is no longer among them. At the top the worst ends are
the return's final adder, whose first level is now a carry-save stage, and
the output FIFO's head into ``force_data``.

.. code-block:: text

    pme_slice
     26.6    14  g_lane[].u_lane.partial_carry_q[][] -> g_bank[].u_bank.contribution_q[]
     29.7     2  g_lane[].u_lane.digit_two[][] -> g_lane[].u_lane.partial_generate_q[]
     32.2    75  g_lane[].u_lane.operand_a[][] -> g_lane[].u_lane.partial_sum_q[][]
     35.0    31  particle_wx_q[] -> stage_wxy_sum_q[][]
    pme_front
     42.7     8  u_particle.position_q[][] -> u_particle.low_low_q[][]
     49.2     1  u_particle.ready_q -> particle_ready
     52.7    76  u_gradient.fw_data_q[] -> fw_data[]
    pme_top
     12.9    21  u_return.partial_sum[] -> u_return.sum_force[]
     27.9     1  u_density_fifo.out_data[] -> scan_out[]
     29.3    38  u_force_fifo.out_data[] -> force_data[]
     50.8     3  u_slice3/dr_rdata[] -> u_density_mux.word_q[][]

The top was placed against the partitions' placed views, so its boundary
paths are judged at routing and sign-off, not here.

2. Cells against release 1.3
----------------------------

The synthesized cells of round 3 are compared below with release 1.3's
synthesis at 833 ps. Release 1.3's slice with the saturation patch, as
its ECO synthesized it, had 27,662 cells.

=============  ===========  ===========  ==========  ==========  =================
Level          1.3 cells    Grade cells  1.3 flops   Grade       Clock gates,
                                                     flops       1.3 / grade
=============  ===========  ===========  ==========  ==========  =================
``pme_slice``  27,318       27,425       4,376       4,943       61 / 62
``pme_front``  6,637        6,973        1,413       1,413       12 / 12
``pme_top``    7,217        7,449        3,180       3,531       34 / 40
=============  ===========  ===========  ==========  ==========  =================

The growth has these causes.

* Slice, +567 flops. The banks' formers keep their products in carry-save
  form over three partial words and a registered triple of the operand
  (+79 flops per bank against 1.3's two partial words). The two lanes hold
  their products as sum and carry words with radix-4 digit registers of the
  weight in place of 1.3's partial products and operand (+12 in all). The
  particle stage ahead of ``held_wxy`` adds 238 flops. The logic shrank
  against 1.3's synthesis at 769 ps (28,789 cells), since the multipliers no
  longer need their final adds inside the cycle.
* Front end, +336 cells and no flop. The minus weight is summed with the
  square partials in one adder, and the ready decode selects between
  register terms, both formed for both outcomes of a late signal.
* Top, +351 flops and 6 clock gates. The density mux lands each slice's
  word in its own register (+256 flops, 4 gates), the particle pin register
  holds 129 flops behind one gate, and the return's first adder level is a
  carry-save stage (+192 flops, -192 of 1.3's pair registers). The output
  FIFOs' one-hot pointers add 24 flops.

3. Not judged here
------------------

The placement figures use ideal clocks. The routed levels, the views at the
top, flat timing and every own check are judged in the first full pass
(``runs/grade_pass_1.rst``).
