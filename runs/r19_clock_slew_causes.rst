..
   ----------------------------------------------------------------------------
   r19_clock_slew_causes.rst : causes of the clock-tree slew misses
   ----------------------------------------------------------------------------

===============================================
Run r19, causes of the clock-tree slew misses
===============================================

1. What was run
===============

Nothing was laid out. The routed layouts of release 1.1 (run r18, commit 5b17606) were read
with the parasitics that the clock-tree slew check had extracted from them.
``scripts/clock_nets.tcl`` listed every clock pin over 45 ps at SS in functional mode, with
its net, driver, load count and distance from the driver, and ``scripts/net_wires.py`` added
each net's routed length by layer from the DEF. The clock gates behind the slow branches were
then traced to their registers on the same placement (the placement of the base is that of
run r13, since the stages up to the clock tree are unchanged). The base and the ECO revision
share the tree, so the ECO revision was not read again.

2. Base revision
================

The 21 pins over 50 ps fall into two groups, given in the following table. Distance is the
Manhattan distance from the driving buffer to the pin, and wire the whole routed length of the
net.

==============================  =====  =============================  =====  ========  ========
Pin over 50 ps at SS            Slew   Net                            Loads  Distance  Wire
==============================  =====  =============================  =====  ========  ========
``macro_clock15198/A`` (SRAM)   71.89  ``clknet_7_16__f_clk_core``    12     102.0 um  159.5 um
``macro_clock15200/A`` (SRAM)   71.62  ``clknet_7_16__f_clk_core``    12     108.3 um  159.5 um
``clkbuf_leaf_175_clk_core/A``  65.78  ``clknet_7_16__f_clk_core``    12     72.8 um   159.5 um
``clkbuf_leaf_174_clk_core/A``  63.62  ``clknet_7_16__f_clk_core``    12     68.4 um   159.5 um
``macro_clock15180/A`` (SRAM)   61.47  ``clknet_7_16__f_clk_core``    12     66.2 um   159.5 um
``macro_clock15181/A`` (SRAM)   51.19  ``clknet_7_16__f_clk_core``    12     24.3 um   159.5 um
``macro_clock15191/A`` (SRAM)   51.30  ``clknet_8_3__f_clk_core``     11     64.2 um   134.5 um
``macro_clock15190/A`` (SRAM)   51.14  ``clknet_8_3__f_clk_core``     11     57.4 um   134.5 um
``clkbuf_leaf_215_clk_core/A``  51.18  ``clknet_8_3__f_clk_core``     11     58.6 um   134.5 um
``clkbuf_leaf_216_clk_core/A``  50.33  ``clknet_8_3__f_clk_core``     11     48.5 um   134.5 um
``clkbuf_leaf_1__021705_/A``    60.70  gated, ``u_cap1`` queue 7      3      92.9 um   97.1 um
``clkbuf_leaf_2__021705_/A``    60.62  gated, ``u_cap1`` queue 7      3      91.0 um   97.1 um
``clkbuf_leaf_0__021705_/A``    59.30  gated, ``u_cap1`` queue 7      3      81.0 um   97.1 um
``clkbuf_2_1__f__021690_/A``    54.89  gated, ``u_cap0`` queue 0      4      84.0 um   139.1 um
``clkbuf_leaf_5__021686_/A``    54.66  gated, ``u_cap0`` descriptors  2      82.3 um   143.0 um
``clkbuf_2_2__f__021698_/A``    52.69  gated, ``u_cap1`` queue 0      5      69.7 um   145.0 um
``clkbuf_leaf_0__021707_/A``    51.90  gated, ``u_cap2`` queue 1      2      89.9 um   91.5 um
``clkbuf_2_3__f__021698_/A``    51.64  gated, ``u_cap1`` queue 0      5      54.5 um   145.0 um
``clkbuf_2_1__f__021697_/A``    50.43  gated, ``u_cap0`` queue 7      4      79.4 um   137.1 um
``clkbuf_leaf_1__021707_/A``    50.04  gated, ``u_cap2`` queue 1      2      69.0 um   91.5 um
``clkbuf_leaf_0__021712_/A``    50.01  gated, ``u_cap2`` queue 6      2      99.5 um   99.8 um
==============================  =====  =============================  =====  ========  ========

Every driver is a BUFx12. The first ten pins confirm the first cause. The SRAM hook-up buffers
hang below the net above the nearest register leaf, and ``clknet_7_16__f_clk_core`` took six of
them (both frame-table SRAMs, banks 14 and 15 and both link-FIFO write clocks) beside its six
leaf buffers. The tree builder had sized that net for its leaves alone, and the hook-up wires
stretched it to 159.5 um, mostly on M6 and M7, with loads up to 108 um from the driver.
``clknet_8_3__f_clk_core`` took banks 0 to 3 the same way. The leaf buffers on both nets are
slow because they share the overloaded net, not because of their own loads.

The other eleven pins are on gated branches. The gates are the capture units' queue and
descriptor gates, whose registers the placer spread along the west band: each frame gate of a capture queue clocks 32
registers over 204 to 214 um of height, each queue-entry gate 67 registers over 212 to 241 um,
and each descriptor gate 108 registers over 393 to 409 um. The tree builder joins the branch
below such a gate in twos to fours, so its nets carry two to five loads over hops of 55 to
100 um, on M5 and M7 alike. With a BUFx12 driver, a hop of some 80 um or more comes out over
50 ps at SS. Of the 154 clock gates, 82 clock registers spread over more than 100 um: the 68
queue and descriptor gates of the four capture units, six lane gates of ``u_cap3``, the four
per-camera configuration gates and four line-store gates.

3. 1,200 MHz revision
=====================

All six pins over 50 ps are of the second cause, on the same kind of gates, as the following
table gives. Their drivers were sized up to BUFx16f and BUFx24 by the ladder of run r16, which
does not help a hop of 100 um, since the wire's own resistance sets the edge.

============================  =====  ======================  =======  =====  ========  ========
Pin over 50 ps at SS          Slew   Gate                    Driver   Loads  Distance  Wire
============================  =====  ======================  =======  =====  ========  ========
``clkbuf_3_1__f__021694_/A``  53.49  ``u_cap0`` descriptors  BUFx24   2      100.9 um  100.8 um
``clkbuf_3_0__f__021694_/A``  53.25  ``u_cap0`` descriptors  BUFx24   2      96.9 um   100.8 um
``clkbuf_leaf_0__021702_/A``  53.17  ``u_cap0`` queue 4      BUFx12   2      84.6 um   116.4 um
``clkbuf_3_1_0__021695_/A``   51.52  ``u_cap1`` descriptors  BUFx24   2      105.1 um  104.2 um
``clkbuf_leaf_0__021699_/A``  50.34  ``u_cap0`` queue 1      BUFx16f  2      84.7 um   118.5 um
``clkbuf_leaf_0__021727_/A``  50.04  ``u_cap3`` queue 5      BUFx12   2      102.3 um  113.7 um
============================  =====  ======================  =======  =====  ========  ========

The capture units are not held to their regions in this revision, nor in the base, whose
own placement shows the same spread: a queue gate's registers span about 220 um and a
descriptor gate's about 390 um in both. The long gated branches therefore come with the
queues' placement in either revision, not with this revision's floorplan alone.

4. Conclusion
=============

The SRAM hook-up is replaced by SRAM clock pins that stay on the tree as ordinary sinks, and a
clock gate whose registers spread over more than 100 um is split into one gate for each
cluster of registers, so that no branch behind a gate has to cross the strip. Run r20 gives the
attempts.

5. Not read
===========

The nets' load capacitance was not read, so the tables give loads by count and wire length. The
clock-gate enable and test-enable pins, which the clock-path limit does not cover, were not
read.
