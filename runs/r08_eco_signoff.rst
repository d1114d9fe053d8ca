..
   ----------------------------------------------------------------------------
   r08_eco_signoff.rst : first ECO revision and its whole sign-off
   ----------------------------------------------------------------------------

=====================================
Run r08, ECO revision, whole sign-off
=====================================

1. What was run
===============

``make eco`` at commit 38641be on the routed base of run r07, then
``signoff run signoff/csb_port_eco.toml --record`` from 02:08 to 03:27, beside
run r07. The ECO stage took under two minutes at eight threads. Three trials
of the script on a trial base came first; their findings are in section 4.

2. Verdicts
===========

The verdict was SIGNOFF FAIL, with 28 checks passed and one failed, the same
port-buffer miss as the base's:

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad
          between: rst_link_n

The frozen check passed all 7 items (ports, clock tree, logic, placement,
pins, outline), with 723 placement and 265 pin changes allowed by its
exceptions. The goal of at most 3% changed cells passed at 1.69%. Slack,
clocks, equivalence (equiv and rtl), routing, DRC and LVS passed.

3. Figures
==========

The ECO's change to the base, as the frozen check counts it, is given in the
following table.

================  ======
Cells             Count
================  ======
base              82,177
added             985
resized           145
moved             262
removed           461
changed share     1.69%
================  ======

The nets of 2,863 changed or crossed wires were routed again. The run's
timing, at the 515 ps memory-port budget, is given in the following table,
in ps.

============  ======  ======  ======
Check         SS      TT      FF
============  ======  ======  ======
func setup    +16.9   +131.8  +184.2
func hold     +27.2   +19.3   +11.6
shift setup   +658.7  +756.2  +806.5
shift hold    +27.2   +19.3   +11.6
============  ======  ======  ======

The ECO stage's own timing on extracted wires gave the memory-port inputs
31.7 ps and the outputs 92.5 ps of setup slack at SS and 515 ps. Port-register
skew was 20.3 ps and clock-pin slew 32.2 ps.

.. image:: r08_eco_routed.png
   :width: 200

4. Trials before the run
========================

The first trial placed the new pins on tracks that the write channel's wires
left at the edge, because the east-edge test compared the pin centre with
the die edge, and 30 shorts remained. The kept pins are now found by a
tolerance, and the nets of the write-channel pins are routed again with the
moved ones.

The second trial met 515 ps by only 2.8 ps. Its worst path ran through a port
buffer that the base's hold repair had made a weak delay cell (HB1xp67) and
two more hold cells, which the base needed where the pins stood beside their
registers. The script now turns that first cell back into a port buffer,
removes the hold cells behind it, and repairs again on extracted wires. The
inputs then had 31.7 ps to spare, for 1.30% of cells changed on the trial
base.

5. Fix that followed
====================

The port-buffer miss is the base's (run r07, section 4). The ECO script now
restores the input buffers after each of its repairs as the base's stages do.
