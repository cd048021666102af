..
   ============================================================================
   reset_entry.rst : handshake outputs at the entry into reset
   ============================================================================

Handshake outputs at the entry into reset
=========================================

1. Result
---------

In every cycle of the internal reset the top must hold ``particle_ready``,
``potential_ready``, ``force_valid``, ``density_valid``, ``reg_ack`` and
``reg_rdata`` at 0 (interface section 8, specification section 9). In
these runs ``rst_n`` falls half a period before edge 1, the first rising
edge at which it is low, and the RTL asserts the internal reset there.
Cycle 1 is the cycle after it. The locked testbench
checks this in its reset run but only ever finds ``reg_ack`` set in cycle 1.
The testbench ``tests/pme_reset_entry_tb.sv`` sets up each of the other four
outputs so that it would be 1 in cycle 1 if the reset did not force it. Its
register run offers a read of SHIFT in the cycle in which ``rst_n`` falls,
so that without the reset ``reg_ack`` would be 1 and ``reg_rdata`` would
hold SHIFT in cycle 1.

Each of its five runs fails on the RTL of ``1b53ac9``, before the fix, and
passes on that of ``88f427e``, after it, in release 1.3, release 2.0
(``GRADE=1300``) and the full-rate derivative (``GRADE=fullrate``). Every
failure is the run's own output at 1 in cycle 1 and in no later cycle, with
the other outputs at 0. ``reg_rdata`` is 0 in those cycles except in the
register run, where it holds 0x00000015 with ``reg_ack`` in cycle 1.

2. Runs
-------

Inputs are driven at the falling edge, and ``rst_n`` falls at a falling edge
and stays low for 16 rising edges. Each run asserts its state in the 8
cycles up to edge 1, and then checks all five handshake outputs and
``reg_rdata`` in each of the 19 cycles from cycle 1 to the fourth rising
edge after ``rst_n`` rises. A run that checks another number of cycles
fails. The runs are listed below.

==========  ========================================  ====================================
Run         Set-up                                    State asserted up to edge 1
==========  ========================================  ====================================
particle    DEPOSIT, no particle offered              ``particle_ready`` 10101010, so 0 in
                                                      the cycle in which ``rst_n`` falls
                                                      and 1 in the cycle before
density     DENSITY_OUT, ``density_ready`` held 0     ``density_valid`` 1 and
                                                      ``density_ready`` 0 for 4 cycles
force       GATHER of 3 particles with                ``force_valid`` 1 and
            ``force_ready`` held 0, then IDLE and     ``force_ready`` 0 for 4 cycles
            the drain, so the results wait in the
            output FIFO
potential   POTENTIAL_IN, no beat offered             ``potential_ready`` 10101010, as
                                                      for the particle run
register    SHIFT (0x02) written with 21 and read     ``reg_req`` 00000001 and
            back as 21, port idle, then a read of     ``reg_ack`` 00000000, with
            SHIFT offered in the cycle in which       ``reg_we`` 0 and ``reg_addr`` 0x02
            ``rst_n`` falls and held                  in the cycle in which ``rst_n``
                                                      falls
==========  ========================================  ====================================

The register run holds ``reg_req`` through the reset, as a master holds a
request that was not acknowledged (interface section 4). The internal reset
is released at the fourth or fifth rising edge after ``rst_n`` rises, and the
request is taken at the next edge (interface section 8). The acknowledge must
therefore be seen at the sixth or seventh rising edge after the rise, exactly
once, with ``reg_rdata`` equal to the reset value of SHIFT, which is 0.
``reg_ack`` and ``reg_rdata`` must be 0 in every other cycle from the rise
until 8 cycles after the acknowledge. The run fails if the write of SHIFT is
not acknowledged or SHIFT does not read back as 21 before the reset.

The simulator ran every run through ``make reset-entry``, ``make GRADE=1300
reset-entry`` and ``make GRADE=fullrate reset-entry``, at 833, 769 and
833 ps. The runs before the fix used a copy of ``1b53ac9`` written with
``git archive`` into a folder under ``/tmp``, with the testbench and the
make include of this change copied in. Each configuration took under
2 seconds for its five runs, with 2 build threads.

3. Results
----------

The verdict of each run on each configuration is given below.

==========  ==========  ==========  ==========  ==========  =================  =================
Run         1.3 before  1.3 after   2.0 before  2.0 after   Derivative before  Derivative after
==========  ==========  ==========  ==========  ==========  =================  =================
particle    FAIL        PASS        FAIL        PASS        FAIL               PASS
density     FAIL        PASS        FAIL        PASS        FAIL               PASS
force       FAIL        PASS        FAIL        PASS        FAIL               PASS
potential   FAIL        PASS        FAIL        PASS        FAIL               PASS
register    FAIL        PASS        FAIL        PASS        FAIL               PASS
==========  ==========  ==========  ==========  ==========  =================  =================

Each make call before the fix exited with 2 and each call after it with 0.
The lines below are from release 1.3 before the fix, with times in ps.
Those of the other two configurations differ only in the edge and the time.

::

    rst_n low at edge 37, particle_ready in the 8 cycles up to it: 10101010
    RESET ENTRY ERROR edge 38 (31275): reset cycle 1: particle_ready 1 potential_ready 0 force_valid 0 density_valid 0 reg_ack 0 reg_rdata 00000000
    RESET ENTRY ERROR edge 40 (32943): reset cycle 1: particle_ready 0 potential_ready 0 force_valid 0 density_valid 1 reg_ack 0 reg_rdata 00000000
    RESET ENTRY ERROR edge 78 (64635): reset cycle 1: particle_ready 0 potential_ready 0 force_valid 1 density_valid 0 reg_ack 0 reg_rdata 00000000
    RESET ENTRY ERROR edge 38 (31275): reset cycle 1: particle_ready 0 potential_ready 1 force_valid 0 density_valid 0 reg_ack 0 reg_rdata 00000000
    RESET ENTRY ERROR edge 39 (32109): reset cycle 1: particle_ready 0 potential_ready 0 force_valid 0 density_valid 0 reg_ack 1 reg_rdata 00000015

Before the fix the held read was also acknowledged once after the release,
at the sixth rising edge after the rise with ``reg_rdata`` 0, so the
register run failed on cycle 1 alone.

After the fix each log ends as below (the force run of release 1.3).

::

    rst_n low at edge 77, force_valid with force_ready in the 8 cycles up to it: 11111111 00000000
    reset cycles checked 19, errors 0
    RESET ENTRY PASS force

After the fix the register run ended as below in release 1.3, and with the
same lines in the other two configurations.

::

    SHIFT written with 21 and read back as 21
    rst_n low at edge 38, reg_req with reg_ack in the 8 cycles up to it: 00000001 00000000
    read of SHIFT acknowledged 1 times, at rising edge 6 after rst_n rose, reg_rdata 00000000
    reset cycles checked 19, errors 0
    RESET ENTRY PASS register

4. Checks on bad set-ups
------------------------

The state check was seen to fail on copies of the testbench in which the
set-up was wrong. With ``rst_n`` falling in a ready cycle, the particle and
potential runs saw 01010101 and failed. With ``density_ready`` left at 1
the density run saw ``density_valid`` 1 against a ready of 1 and failed, and
with ``force_ready`` left at 1 the force run found no result waiting and
failed at its wait limit. An unknown run name and a missing testbench file
each made the target fail.

The register run was checked the same way, on the RTL after the fix. Each
copy below failed with the error given.

=========================================  =================================================
Bad set-up                                 Error
=========================================  =================================================
read offered one cycle before ``rst_n``    state 00000011 00000001, precondition not met
falls
read offered to STATUS instead of SHIFT    precondition not met
write of 21 sent to 0x03 instead of SHIFT  SHIFT read back as 0 before the reset
``reg_req`` dropped when ``rst_n`` rises   read never acknowledged, at the wait limit
``reg_req`` held one cycle too long after  acknowledged twice after the release
the acknowledge
``reg_req`` dropped at the rise and        acknowledge at the eighth rising edge after
offered again 6 cycles later               the rise
RTL copy with SHIFT reset to 3             read after the reset returned 0x00000003
=========================================  =================================================

5. Not checked
--------------

At 769 ps the fall of ``rst_n`` comes 385 ps before edge 1, less than the
400 ps of interface section 8, so the interface would also allow the reset
to start at edge 2. The runs require edge 1 in every configuration. The
register run was written from interface sections 4 and 8 and the reset
table of the integration document, and the specification's own section 9
was not read. Each run drops ``rst_n`` at a falling edge only, and no run
was made on a netlist. The testbench compiles in Verilator (lint only), but
its runs were made in the simulator alone. ``make ci`` and ``make signoff``
were not run with the new steps, and ``make doc-check`` was.

6. Commits
----------

The change is made in the commits below.

===========  ==============================================================
Commit       Change
===========  ==============================================================
``48783b5``  testbench ``tests/pme_reset_entry_tb.sv`` with its four runs
``813c8cf``  ``reset-entry`` target for all three configurations
``2099cd5``  target added to ``make ci`` and to both ``make signoff`` recipes
``0cd3ae4``  register run in the testbench
``406f84b``  register run added to the ``reset-entry`` target
===========  ==============================================================
