..
   ============================================================================
   front_setup.rst : front end setup margin and scan input buffers
   ============================================================================

Front end setup margin and scan input buffers
=============================================

1. Result
---------

The front end is placed and routed again with two changes to the layout
settings. Its repairs after the tree and on global routes now keep a setup
margin of 30 ps (``SETUP_SLACK_MARGIN`` in ``flow/pme_front/config.mk``),
and every scan input gets a port buffer in the scan stitch
(``flow/scan_stitch.tcl``), which stays from placement to the final DEF.
The front end's routed setup is back to +35.9 ps, and its worst path in
flat timing is +37.1 ps. Flat setup of the whole die is +11.7 ps, now set
by a path of the top into a slice (section 5).

The table below gives the figures of release 1.0, of release 1.1 and of
this change. Release 1.1 figures come from the build of ``717f07f``, which
a rebuild of the front end from its netlist repeated exactly (+11.4 ps,
8,098 cells). Figures of this change come from the front end built from
placement on, its views, the top built again on them, and flat extraction
and timing. The slices are those of release 1.1 in every column.

===============================================  ===============  ===============  ===============
Figure                                           1.0              1.1              This change
===============================================  ===============  ===============  ===============
Gradient path, front end routed                  +74.4 ps         +11.4 ps         +40.4 ps
Front end setup, routed report                   +28.8 ps         +11.4 ps         +35.9 ps
Front end hold FF, routed report                 +11.4 ps         +10.9 ps         +9.6 ps
Front end setup SS / hold FF, sign-off slack     +33.1 / +10.8    +15.2 / +9.2     +34.6 / +9.0
Top setup SS / hold FF, sign-off slack           +30.8 / +3.7     +25.9 / +7.1     +12.7 / +2.6
Flat setup func SS, whole die                    +29.1 ps         +11.4 ps         +11.7 ps
Flat setup func SS, front end / slice / top      not read         +11.4 / +18.6    +37.1 / +11.7
                                                                  / +26.6          / +17.2
Flat hold func FF                                +0.9 ps          +8.7 ps          +8.7 ps
Flat setup shift SS / hold FF                    +321.9 / +0.9    +315.3 / +8.7    +233.5 / +8.7
Hold buffers, front end / top                    794 / 3,918      502 / 935        770 / 791
Hold buffers, whole design                       14,075           6,677            6,801
Cells, top / whole design                        15,055 /         12,377 /         11,991 /
                                                 151,700          143,823          143,752
Cells, front end                                 8,417            8,098            8,413
Cell area, front end                             1,215.7 um2      1,188.3 um2      1,219.6 um2
Scan shift, front end and top                    pass             pass             pass
===============================================  ===============  ===============  ===============

The flat slice and top figures are the worst ends of each part in
``timing_func_slow``. Sign-off slack is from ``signoff run`` with
``--only slack,electrical,clocks`` for the front end and ``--only slack`` for
the top, each into its own folder under ``build/signoff_only``.

2. Gradient path
----------------

The worst path of release 1.1, at the front end alone and in flat timing,
runs from ``u_gradient.minus_x_q[0]`` to ``u_gradient.delta_q[0][0][15]``,
the carry of the 33-bit difference in ``rtl/pme_front_gradient.sv``. The
table compares it in the routed front end of each release, timed at SS on
the extracted parasitics.

==========================================  ================  ================  ================
Figure                                      1.0               1.1               This change
==========================================  ================  ================  ================
Slack                                       +74.4 ps          +11.4 ps          +40.4 ps
Launch clock arrival                        195.7 ps          184.9 ps          192.7 ps
Capture clock arrival                       165.4 ps          157.3 ps          176.4 ps
Clock reconvergence credit                  10.8 ps           7.3 ps            6.1 ps
Clock to D, data path                       691.5 ps          753.7 ps          743.1 ps
Cells on the data path                      16                19                20
Full adders / majority cells                9 / 3             13 / 2            13 / 2
SLVT cells on the data path                 6                 1                 4
Extent of the path's cells                  2.6 x 4.6 um      7.5 x 4.6 um      7.2 x 5.1 um
Wire along the path                         11.4 um           12.4 um           14.5 um
Hold buffers on the path                    none              none              one, 29.8 ps
Slack of the netlist, ideal clock, no wire  +123.0 ps         +95.6 ps          +95.6 ps
==========================================  ================  ================  ================

The clock costs the path the same in both releases. Launch less capture
less the reconvergence credit is 19.5 ps in 1.0 and 20.3 ps in 1.1, so the
SRAM clock gates did not move this part of the tree. The cells lie within
a few um of each other in both, the wire differs by 1 um, no pin lies on
the path, and no hold buffer is on it in 1.1. The loss is all in the data
path, 62 ps longer in 1.1.

The netlist changed first. The front end was synthesized again for the
SRAM clock gates of 1.1 (``45434ee``), and the same subtraction came out as
a ripple of 13 full adders in place of 9 full adders and 3 majority cells.
Timed without wires on an ideal clock, the path lost 27 ps there. The
paths of the particle unit, whose RTL did not change, lost only 7 ps at
synthesis (``low_low_q[0][12]`` to ``pt_weight_q[0][15]``, +99.9 ps against
+93.0 ps).

The layout then decided the rest. The table gives the slack of both paths
on each stage's database, on placement estimates, so that the stages
compare with each other.

==============================  ===============  ===============  ===============  ===============
Stage                           Gradient, 1.0    Gradient, 1.1    Particle, 1.0    Particle, 1.1
==============================  ===============  ===============  ===============  ===============
Placed, ideal clock             +184.2 ps        +50.0 ps         +91.6 ps         +72.7 ps
After the tree                  +146.6 ps        +106.4 ps        +36.3 ps         +55.6 ps
After global routing            +71.3 ps         +12.5 ps         +71.8 ps         +9.5 ps
Routed, extracted               +74.4 ps         +11.4 ps         +72.7 ps         +12.8 ps
==============================  ===============  ===============  ===============  ===============

The repairs after the tree and on global routes were called with a setup
margin of 0 ps. Each sizes every cell for slack and area together, and
gives the slack of paths above the margin back, mostly as swaps to slower
Vts (1,552 swaps on global routes in 1.1). On global routes the repair of
1.1 ended at +8.2 ps and that of 1.0 at +18.5 ps, and the routed front end
came out at +11.4 and +28.8 ps. Nothing in the flow held the 30 ps of 1.0,
which was where the last round of that netlist stopped.

3. Fix of the setup margin
--------------------------

The front end's repairs after the tree and on global routes now aim at
30 ps, as the top's placement repair already aims at 20 ps. The RTL,
uncertainty, derates and hold margins are unchanged. On global routes the
repair now ends at +39.0 ps, and the routed front end at +35.9 ps. The
gradient path is +40.4 ps and the particle path +57.2 ps. The worst ends
are now the particle input ports into ``position_q``, whose paths carry
hold buffers, at +35.9 ps.

Cell area grew by 31 um2, mostly the 268 hold buffers added over 1.1. A
trial with the scan input buffers alone and no setup margin gave 789 hold
buffers and +14.7 ps of setup, and one with buffers that were not held gave
617 hold buffers and +13.7 ps. The count therefore follows the tree that
each placement gets, whose skew at SS was 30.9 ps in 1.1 and 35.6 to 70.4
ps in these builds, and not the margin.

4. Scan input buffers
---------------------

The flow buffers ports before global placement, and the scan chains are
stitched after it. When the ports were buffered no scan input had a load,
since the RTL leaves them open, so none of the four scan inputs of the
front end got a buffer. The scan stitch then tied each input straight to
the first scan flop, and hold repair later put its buffer at the pin. The
same holds for every scan input of the slice and for the top's own two
chains. Case analysis did not cause it, since ``scan_in`` has none.

The stitch now puts a buffer of the cell that the other ports get
(BUFx3, SLVT) at each scan input before the first flop, and holds it as
dont_touch. Without that, repair may take out a buffer put in by a script.
The table gives the first cell after each scan input pin in the final DEF.

==========  ==============  ======================================  ======================================
Level       Scan inputs     Release 1.1                             This change
==========  ==============  ======================================  ======================================
Front end   0 to 3          hold buffer at every pin, no port       ``scan_in_buffer_N`` at every pin;
                            buffer                                  none of chain 0 needs a hold buffer
Slice       0, 3            repair buffers ``load_slew2445/2446``   trial build: ``scan_in_buffer_N`` on
            1, 2            hold buffers                            all four, a hold buffer ahead of 2
Top         0 to 19         port buffers, six behind a repair       port buffers, five behind a repair
                            buffer at the pin                       buffer at the pin
Top         20, 21          repair buffers ``load_slew3425/3428``   unchanged, repair buffers
==========  ==============  ======================================  ======================================

The buffers of the front end stand at the same place as the buffer of
``rst_n``, 16 um north of the pins, where detailed placement puts the port
buffers of that edge. Hold repair puts a hold buffer ahead of a port
buffer at some ports, as it does at ``particle_data[107]`` in 1.0.

5. Open points
--------------

- Flat setup of the whole die is +11.7 ps, short of +25 ps. The front end
  reads +37.1 ps there. The worst ends are the particle registers of slices
  1 and 3, fed from the top's broadcast (``u_broadcast.bc_mass[7]`` to
  ``u_slice3/particle_mass_q[7]``), and the slices' own lane sums stay at
  +18.6 ps. The top was built again on the new front end views, and its
  repair after routing stopped after one round at +12.4 ps against its
  margin of 12 ps, where that of 1.1 went on to +21.5 ps.
- The top's sign-off slack fell to +12.7 ps setup (``u_sequencer`` into a
  slice) and +2.6 ps hold at FF (``u_front/fw_data[122]`` into
  ``u_force_write``), against +25.9 and +7.1 ps. Both pass.
- The slice was not built again for the top and flat figures. A trial
  build with the new stitch kept all four scan input buffers, but gave
  1,613 hold buffers against 1,310 and +10.6 ps of routed setup against
  +18.6 ps. A second trial, with buffers not held, gave 1,590 and +15.5 ps.
  A third, with held buffers and the same 30 ps setup margin as the front
  end, gave 1,488 hold buffers, +44.2 ps of routed setup and +4.3 ps of
  hold at FF. Four slices at these counts would bring the whole design
  near or over its 7,000 hold buffers, so the slice's next build needs
  watching.
- The top's own chains 20 and 21 are stitched by their own script and have
  no port buffer. They were left as they are.
- The front end's port registers spread 28.4 ps from its mean clock at SS,
  against 19.8 ps in 1.1.
- Power was not measured.
