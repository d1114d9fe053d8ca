..
   ----------------------------------------------------------------------------
   r25_frame_number_test.rst : directed frame-number test before the ECO
   ----------------------------------------------------------------------------

========================================================
Run r25, the directed frame-number test before the ECO
========================================================

1. What was run
===============

The directed test ``tb/csb_frame_number_tb.sv`` (commit 0af5067) replays short frames on each
channel and puts a link reset in each core cycle around the FS offer, at 0.938 ns, in two
cases. With ``+case=free`` each channel replays alone, so the scheduler is idle and the FIFO
has room, and the reset edge E is swept from D - 5 to D + 6 about the due edge D. With
``+case=full`` a second channel's long line is stalled by ``link_tx_ready`` so that the FIFO
is full when the target's FS is offered, and E is swept from D - 4 to D + 5. The bench takes
its edges from the ports alone, by the timing table of section 5.6 of the specification, and
knows for each reset whether the FS beat had entered the FIFO. A number is allowed to go
missing only where it had, and is then required to. The test ends with BENCH FAIL and a
non-zero exit on any miss.

It was run on four designs, each in both cases: the frozen RTL (the files of design.json, as
at commit 29e6414) and the patched RTL (the same with the patch applied) in Verilator as the
sign-off command builds benches, and in the simulator by ``make frame-number-rtl``; the
release 1.2 routed base netlist (``build/flow/final.def``, equal to release 1.2's) and the
1,200 MHz routed netlist of run r24 by ``make frame-number-netlist``. The locked testbench
files were not changed.

2. Results
==========

The outcome of each run is given in the following table, with its misses out of the resets
that the case puts in the window.

=================================  =========================  =========================  ==========
Design                             free (48 resets)           full (40 resets)           Simulator
=================================  =========================  =========================  ==========
Frozen RTL                         FAIL, 12 misses            FAIL, 32 misses            both
Patched RTL                        pass                       pass                       both
Release 1.2 routed base netlist    FAIL, 12 misses            FAIL, 32 misses            gate level
1,200 MHz routed netlist, r24      pass                       pass                       gate level
=================================  =========================  =========================  ==========

On the frozen design the misses are exactly the resets sampled at D - 2, D - 1 and D on every
channel with the FIFO free, and D - 2 to D + 5 with it full, which are the resets after the
offer and before the beat entered the FIFO. Two of the frozen RTL's lines:

    frame number MISS: channel 0, case free, reset at D-2 (edge 8091, target channel 0), FS offered and not in the FIFO, number 5 given back: FS carries 6, expected 5; numbers seen: 1 / 2 / 3 / 4 / 6
    frame number MISS: channel 0, case full, reset at D-2 (edge 9472, target channel 0), FS offered and not in the FIFO, number 4 given back: FS carries 5, expected 4; numbers seen: 1 / 2 / 3 / 5

On the patched design the boundary falls between a reset at D, whose number is given back,
and one at D + 1, whose FS beat entered the FIFO at D + 3 and is emptied by it, as the timing
table gives. Each run takes under 2 s in Verilator after a 25 s build, and 10 to 17 s at gate
level.

3. Notes
========

The locked scoreboard accepts one missing number after each reset, while the rule of section
5.6 lets each reset that empties an FS from the FIFO take one, so the filler channel of the
full case loses one at every reset. The bench therefore sets the scoreboard's expected number
from its own at each flush. In the full case the target's FS waits behind the filler's
stalled line, with the FIFO full in the middle of a packet. An FS whose own beat waits for
room, with the FIFO filled exactly at a packet boundary, is not exercised on its own, because
the specification does not give the beats that ``csb_link_tx`` holds beyond the FIFO's 64,
which the bench would need to fill the FIFO exactly.
