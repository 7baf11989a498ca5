r34 and r35: buffers at SRAM inputs over the antenna ratio
==========================================================

r29 failed the antenna check on two nets into data pins of the history RAM's
west face. net13701 runs on met4 from a driver 412 um north of its pin,
and the met4 piece joined to the pin is the whole run:

.. code-block:: text

   Net: net13701
     Pin:   u_reference_unit.u_history_ram.u_sram/din0[6] (sky130_sram_1kbyte_1rw1r_32x256_8)
       Layer: met4
         Partial area ratio: 10515.07
         Required ratio: 10433.24 (Side area) (VIOLATED)

net13701 already carried 43 diodes and net20688 27. The kit's met4 rule
(ANTENNADIFFSIDEAREARATIO) allows 400 without a diode and rises with diode
area to a ceiling of 11,600 at 22.5 um2, so further diodes gain almost
nothing, and repair_antennas adds none (GRT-0243). The SRAM input pins carry
0.06 um2 of gate in the flow's copy of the LEF, against 0.2475 um2 on the
input of a buf_4. A buffer beside the pin therefore leaves a short net into
the SRAM, and the long run ends on a gate four times larger, with the net's
diodes still on it.

Trials
------

Both trials ran on r29's second ECO round output (5_2_eco_2.odb of
``b7b9020``) at eight threads, with a script that sets up the ECO's session
(libraries, functional constraints, router settings, zero layer adjustment)
and runs only the new step.

r34 put a buf_4 at each pin listed as violated, legalized, routed the changed
nets in detail, and then ran one more diode round. r35 left out the diode
round and repeated the check and the buffering after each route.

=======================  ====================================  ====================================
                         r34                                   r35
=======================  ====================================  ====================================
round 1                  2 buffers (din0[6], din0[5]), 7 nets  2 buffers, 8 nets routed again
                         routed again
then                     repair_antennas: 2 violations,        check: din0[3] (net13698, 6,143
                         9 diodes (8 on net13698 at din0[3])   against 4,869) and a flop D pin
                                                               (net13313)
round 2                  none                                  2 buffers
final check              1 net: din0[3], 6,349 against 6,260   1 net: din0[2] (net20665), 5,521
                                                               against 5,399
distinct markers         30                                    30
=======================  ====================================  ====================================

Both buffered nets pass after round 1 in each trial. The nets that then fail
are neighbours on the same face, which the incremental detailed route
changed while it worked round the buffers. Before the trial, din0[2] stood
at 22% of its limit. The detailed router reports 60 markers after the second
call of a session, the 30 of the first call listed again, and the report
holds 30 distinct markers, as r29 did.

Selection
---------

The antenna check of each SRAM input net, read with ``check_antennas -net
-verbose`` on r29's database, gives the highest share of the limit on any
layer. 55 of the 407 SRAM inputs stand over half of their limit, six of
them clock pins or tie nets, and seven over 90%. The step now buffers every
SRAM input signal pin over ``ECO_ANTENNA_BUFFER_RATIO`` (0.5) of its limit
and every other pin over the ratio, then routes and checks again, up to
``ECO_ANTENNA_BUFFER_ROUNDS`` (3) times. Clock pins and tie nets are left
alone. On r29's database the selection took 49 pins in 13 s on one thread.

Not run: the selection with its buffers through a route, the ECO's timing
repair after the buffers (the next ECO round does it), and the sign-off.
