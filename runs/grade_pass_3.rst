..
   ============================================================================
   grade_pass_3.rst : the grade's full pass on its frozen outlines
   ============================================================================

1.3 GHz grade, pass on the frozen outlines
==========================================

1. Run
------

After the RTL freeze at ``4f1ac2c`` the outlines were sized from the frozen
RTL's placed area, and the pin maps and spare tables were planned again on
them (``runs/grade_outlines.rst``). One ``make signoff GRADE=1300
SIGNOFF_RECORD=--record`` then ran on the main checkout at ``1614bcb``,
whose RTL and settings are those of the second pass apart from the outlines,
pin maps and spare tables. It took 36 minutes 35 seconds and ended with exit
status 2. Its figures are recorded in ``runs/signoff.csv``.

2. Sign-off
-----------

The verdicts and the slack of each corner in ``func`` are given below,
setup / hold in ps. In ``shift`` every level holds setup by more than
312 ps, with the hold of ``func``.

==================  ==================  ===================  ===================  ===================
Configuration       Verdict             func SS              func TT              func FF
==================  ==================  ===================  ===================  ===================
``pme_slice_1300``  FAIL (slack)        -0.8 / +31.2         +68.9 / +16.9        +102.1 / +5.0
``pme_front_1300``  PASS                +48.2 / +34.3        +74.8 / +20.1        +89.9 / +12.1
``pme_top_1300``    FAIL (levels),      -23.3 / +26.0        +70.6 / +12.8        +112.3 / -1.9
                    slack open
==================  ==================  ===================  ===================  ===================

The slice misses by 0.8 ps on 8 ends from ``bc_mass`` to its particle
registers. Its constraints still give the top 530 ps of the broadcast, a
share sized for the crossing from the central channel, which the bank now
beside each slice has removed. The top misses on the register port, from
``reg_addr[5]`` to ``u_control.ctl_mode`` at SS (147 ends) and from
``reg_addr[1]`` to ``u_control.started`` at FF (63 ends, 1.9 ps). Its
``levels`` check fails because the slice's report fails.

=================  ==========  ==========  ==========
Figure             Slice       Front end   Top
=================  ==========  ==========  ==========
Power, mW          25.16       12.50       117.79
Static IR, %       0.38        0.38        0.93
Placed cells       32,016      8,553       15,109
Clock slew, ps     36.3        46.5        41.3
=================  ==========  ==========  ==========

3. Flat timing and the project's checks
---------------------------------------

Flat timing read -14.3 ps of setup at SS in ``func`` (``reg_addr[5]`` to
``u_control.ctl_mode``) and +3.9 ps of hold at FF. ``shift`` passes.

==================================  =============================================
Check                               Result
==================================  =============================================
Clock tree, every tree pin          fail: insertion 607.5 ps at SS (limit 600),
                                    at a force FIFO entry, and the top's mean
                                    11.5 ps after the die's (limit 10); skew
                                    77.9 / 63.5 ps, slew 52.4 / 41.9 ps, SRAM
                                    lead -5.7..25.3 / -6.3..18.7 ps, port
                                    registers -16.7 / +12.5 ps pass
Targets                             fail: 149,518 cells without spares, 8,789
                                    hold buffers; utilization 51.94% and 53.20%
                                    at placement, IR of the levels 1.16% VDD and
                                    1.32% VSS pass
Floorplan                           pass, both of the top's chains stitched
SRAM clocks, spares, scan shift     pass (spare reach 31.4, 47.1, 46.5 um)
Scan wire                           fail at the top, 12.798 mm against 9.170;
                                    slice 10.351, front end 3.581 mm pass
Global-route overflow               fail: slice 4 tracks in the final report and
                                    0 after the repairs, top 1 and 1; front end 0
Four-state, reset starts, bench     pass; latency 24 cycles, rates unchanged
==================================  =============================================

4. Reading
----------

The frozen outlines place and route, and the front end signs off on them.
The misses move with the layout rather than the RTL: the slice's broadcast
share, which can now shrink, the top's register port and insertion, and
the last tracks of overflow at the slice and the top. These are the first
items of the grade's closure.
