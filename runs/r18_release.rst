..
   ----------------------------------------------------------------------------
   r18_release.rst : clean sign-off of the three revisions, release 1.1
   ----------------------------------------------------------------------------

==============================================================
Run r18, clean sign-off of the three revisions (release 1.1)
==============================================================

1. What was run
===============

A fresh clone of commit 5b17606, with ``build/`` a link to an empty cache folder, ran ``make
signoff`` from 14:03. Its flow stages built all three layouts by 14:14, and the sign-off
command then ran on the base and on the ECO revision, each followed by the project's own
checks. The make takes the revisions one after another, and its third turn would have taken
some 70 minutes more, so the 1,200 MHz revision's sign-off and its own checks ran beside it
from 15:04, in the same clone and build folder at the same commit (``signoff run
signoff/csb_port_1200.toml --out build/signoff/csb_port-1200-r18`` and ``make grade-
checks``). The make was stopped at 17:20, after the ECO revision's checks, when it had begun
its own run of the third revision.

Every stage output of the base and the ECO revision was the same, byte for byte, as that of
the release build of run r13 (``scripts/compare_builds.py``, all 18 stage outputs, the GDS
with its time stamps blanked). The third revision's routed DEF was the same as that of the
last layout of run r16.

2. Verdicts
===========

The sign-off command's verdicts were the following:

    SIGNOFF PASS csb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO revision passed its frozen check with 1.71% of the base's cells changed, against the
3% goal, and its record check (18 of 18 items). The 1,200 MHz revision passed the record
check against run r17's figures (17 of 17 items), its testbench on the patched RTL and both
netlists, coverage (99.2% of lines, 97.8% of branches) and mutants (86.7% and 90.0%).

3. Timing
=========

The timing of the three revisions is given in the following table, in ps, the base at its
420 ps and the other two at their 515 ps memory-port budget. The base's and the ECO
revision's figures are those of run r13, to the last digit.

==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
Check           Base SS  Base TT  Base FF  ECO SS   ECO TT   ECO FF   1200 SS  1200 TT  1200 FF
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
func setup      +14.6    +131.2   +192.0   +12.3    +130.3   +180.0   +12.2    +97.2    +139.7
func hold       +32.6    +19.1    +7.4     +27.2    +19.1    +11.9    +31.6    +19.5    +10.6
shift setup     +659.0   +758.0   +809.7   +659.0   +758.0   +809.7   +504.2   +620.5   +681.3
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======

In the 1,200 MHz revision the worst setup path at SS ends at a capture unit's clock-gate
enable (``u_cap0.g_queue[1].u_frame_gate.u_icg/ENA``, +12.2 ps). The memory-port classes have
the following worst slack at SS, in ps: WREADY +24.6, AWREADY +29.6, ARREADY +21.8, inputs
+39.2 and outputs +69.2. The reset crossings keep their fixed 938 ps bound with +46.6 ps
(``rst_core_n``) and +60.3 ps (``rst_link_n``), with a mean tree latency of 351.7 ps at SS.
Port-register skew is 15.8 ps, clock skew 43.8 ps and the clock-pin slew at TT 28.2 ps.

4. The project's own checks
===========================

The project's own checks gave the following results. Every one of them ran; only the
clock-tree slew check failed, on all three layouts, with the misses listed in signoff/pending.

==========================  ==================  ==================  ==================
Check                       Base                ECO                 csb_port-1200
==========================  ==================  ==================  ==================
Scan shift, 16 chains       0 wrong bits        0 wrong bits        0 wrong bits
Four-state, RTL and netlist pass                pass                pass
SLVT share                  0% of 82,149        0% of 82,682        0% of 80,839
Clock-tree slew, 50 ps      fail, 71.89 ps      fail, 71.91 ps      fail, 53.49 ps
Memory-port paths, 515 ps   not run             not run             pass, +25.4 ps
==========================  ==================  ==================  ==================

The clock-tree slew check read, at SS, TT and FF in both modes, 71.89, 63.71 and 61.40 ps on
the base (21, 8 and 7 pins over 50 ps at ``macro_clock15198/A`` and its neighbours) and 53.49,
51.30 and 51.09 ps on the 1,200 MHz revision (6, 2 and 2 pins over at
``clkbuf_3_1__f__021694_/A`` and its neighbours). The memory-port path report of the 1,200
MHz revision, on the flow's extraction, gave WREADY +26.7, AWREADY +29.3, ARREADY +25.4,
inputs +40.6 and outputs +68.9 ps. Its scan chains hold 1,262 or 1,263 flip-flops each
(chains 0 to 14) and 450 (chain 15), 19,389 in all.

5. Layout figures
=================

The layout figures of the 1,200 MHz revision are given in the following table, beside the
base's, which equal run r13's.

=========================  ==============  ==============
Figure                     Base            csb_port-1200
=========================  ==============  ==============
Die area, goal 76,000 um2  75,537.5 um2    75,537.5 um2
Placed cells               82,149          80,839
Cell area                  13,175 um2      13,090 um2
Utilization                51.3%           51.2%
Signal wire                878,376 um      874,889 um
Power, TT, workload        121.6 mW        132.5 mW
Leakage                    2.61 mW         2.62 mW
IR drop                    1.19%           1.09% (7.6 mV)
DRC, judged violations     0               0
=========================  ==============  ==============

The record check of the 1,200 MHz revision compared this layout, whose clock buffer sizes
and repair margins differ from run r17's, with the figures that run r17 wrote, and all 17
items lay within 2%.

6. Views
========

``make views-1200`` wrote the third revision's views from this run's routed database, and
``make views-1200-load`` read them as the chip would. Every pin lay on its edge within its
span, the read return from 282.54 to 401.96 um in the northern half of the east edge, each
model held 2,028 arcs, every interface had positive setup and hold through the models at both
corners, the least being 1.1 ps of hold on the camera inputs at FF, and the GDS held the 20
SRAMs as empty cells and all 1,028 pin labels on their pins.

7. Not checked
==============

The antenna check has no rules in the kit. The SRAMs' timing and power views are typical
only, so paths through them, the power and the IR drop are estimates. The clock-gate enable
pins are reported by the clock-tree slew check but not held to the clock-path limit.
