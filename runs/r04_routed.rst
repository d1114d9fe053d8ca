..
   ----------------------------------------------------------------------------
   r04_routed.rst : clock trees, routing and sign-off timing
   ----------------------------------------------------------------------------

=================================
Run r04, first routed layout
=================================

1. What was run
===============

The clock-tree, route, finish and GDS stages (``make gds``, eight threads)
on the r03 placement at commit 11a8c0f, then ``signoff run --only
slack,electrical,clocks`` on the final DEF of 23:12. The stages repeat
exactly: two runs gave the same DEF hash.

2. Figures
==========

The sign-off command's timing, extracted at each corner, gave the following
slack in ps.

============  ======  ======  ======
Check         SS      TT      FF
============  ======  ======  ======
func setup    +25.7   +141.6  +204.7
func hold     +31.5   +18.8   +9.8
shift setup   +642    +749    +805
shift hold    -59.0   -48.0   -43.8
============  ======  ======  ======

The other figures of the run are given in the following table.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
clocks check                    pass (16 items): skew 50 ps, port-register
                                skew 19.5 ps, clock-pin slew 27.4 ps at TT
electrical check                pass (13 items)
``clk_core`` mean arrival       363, 271, 219 ps at SS, TT, FF
Global route overflow           0
Detailed route violations       0
Standard cells                  79,570, of which about 10,900 hold buffers
Fill cells                      978,092
SLVT share                      0%
==============================  ===========================================

The sign-off lines of the failing check were

::

   FAIL  slack        33 of 36 items passed
     fail hold/shift/SS: -0.059045 ns (at least 0), rst_core_n to
          u_rst_core_in_link.first_stage$_DFF_P_/D; 4 of 41352 endpoints miss

3. Causes and fixes
===================

The reset pins' input delay counts from the mean register arrival, which
adds about 360 ps of tree latency at launch, while their 938 ps crossing
bound leaves latency out at capture. As placed, the bound failed by 267 ps at
SS. The route stage moves the synchronizers' first stages and the bypass
gates beside the reset pins, which meets the bound. In shift mode the same
first stages then miss hold by 44 to 59 ps, since almost no wire stands in
front of them and any added delay breaks the functional bound.

The cause is in the constraints. A reset input delay without the reference
pin, so that the functional bound is not spent on tree latency, would leave
room for hold buffers in shift mode. This is the next change; it was not
run here.

Hanging the two FIFO write clocks directly on a register leaf gave 113 ps of
clock slew, so each SRAM clock pin has its own leaf buffer. Freeing the
platform's delay cells for hold repair halved the hold buffers.

4. Not checked
==============

DRC and LVS were not run on this GDS by this run; see run r05.
