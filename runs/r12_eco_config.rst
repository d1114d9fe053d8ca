..
   ----------------------------------------------------------------------------
   r12_eco_config.rst : ECO budget and frozen exception checks
   ----------------------------------------------------------------------------

================================================
Run r12, ECO budget and frozen exception checks
================================================

1. What was run
===============

At commit afae584, the base was finished again with its input pins' buffers
and hold cells named after their ports, and ``make eco`` rebuilt the ECO
revision on it. The ECO configuration was then run four ways on that layout,
each in its own output folder:

- ``--early build/eco/final.def`` as committed (memory-port delay 515 ps);
- the same with ``-D axi_delay_ps=420``, the SDC's old value;
- ``--only frozen`` with the narrowed exception;
- ``--only slack,electrical``.

The flow's routed base and the ECO's DEF of this run are the same, byte for
byte, as those of the clean run r13 at the same commit.

2. Memory-port budget
=====================

The 515 ps entry now comes from the ECO revision's own limits file, included
ahead of the block's. At 515 ps the sdc check passed (23 of 23 items). At
420 ps it failed on exactly the memory-port delays, so the binding budget is
the ECO's:

    FAIL  sdc          21 of 23 items passed
      fail input_delay/func: m_axi_arready, m_axi_awready, m_axi_bid[0] and 267 more:
           [0, 0.42] ns as written at SS (min at most 0, max at least 0.515)
      fail output_delay/func: m_axi_araddr[0], m_axi_araddr[10], m_axi_araddr[11] and
           395 more: [0, 0.42] ns as written at SS (min at most 0, max at least 0.515)

CI now runs the ECO configuration's early check on the placed base at every
landing, so that such a regression fails there.

3. Frozen exception
===================

The exception was ``m_axi_r*``, ``port_buffer*`` and ``hold*``, which
excused every one of the base's 12,677 hold cells. It is now ``m_axi_r*``
and ``port_m_axi_r*``, the read-return pins and the cells named after them.
The frozen check passed with it:

    PASS  frozen       7 of 7 items passed, 344 s
      note: placement: frozen.except allows 720 changes
      note: pins: frozen.except allows 265 changes

The 720 placement changes are the 241 port buffers and 21 first hold cells
that follow their pins, and the 458 hold cells removed behind them. Every one
carries a read-return port's name. The naming changed the order in which the
ECO's repair meets the cells, so its result differs slightly from run r11, as
given in the following table.

============================  ========  ========
Figure                        r11       r12
============================  ========  ========
Added                         997       991
Resized                       151       151
Moved                         262       262
Removed                       458       458
Goal share, without removed   1.72%     1.71%
Share with removed cells      2.27%     2.27%
Func setup, SS                +12.3 ps  +12.3 ps
Hold, FF                      +11.9 ps  +11.9 ps
============================  ========  ========

The slack and electrical checks passed (36 of 36 and 13 of 13 items), with
setup +12.3 ps and hold +11.9 ps, in 19 minutes.

4. Not checked here
===================

The other checks of a whole run were left to run r13.
