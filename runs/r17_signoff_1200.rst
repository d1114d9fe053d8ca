..
   ----------------------------------------------------------------------------
   r17_signoff_1200.rst : whole sign-off of the 1,200 MHz revision
   ----------------------------------------------------------------------------

==================================================
Run r17, whole sign-off of the 1,200 MHz revision
==================================================

1. What was run
===============

``signoff run signoff/csb_port_1200.toml --record`` ran from 12:39 to 14:02 on the patched
layout of commit f17aaf6 (patched RTL, repair on the routes at 15 and 10 ps past zero, no
clock buffer sizing), with the pending list holding no row of this revision. It wrote the
revision's 15 figures to runs/signoff.csv. The project's own checks ran on the layout of the
next commits (run r16), which differs only in the clock buffer sizes and the repair margins,
with the same placement.

2. Verdict
==========

The revision was signed off:

    SIGNOFF PASS csb_port-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The unchanged testbench passed all eleven runs at 0.833 ns on the patched RTL and on the
synthesized and final netlists, from three random starts and from all ones. Coverage reached
99.2% of lines and 97.8% of branches, and the mutants were caught at 86.7% over all modules
and 90.0% in control logic. The final netlist was proved equal to the synthesized one and to
the patched RTL.

3. Timing
=========

The timing is given in the following table, in ps, at the 515 ps memory-port budget.

============  =======  =======  =======
Check         SS       TT       FF
============  =======  =======  =======
func setup    +9.1     +90.9    +133.2
func hold     +32.4    +18.8    +9.8
shift setup   +510.3   +624.4   +685.9
shift hold    +32.4    +18.8    +9.8
============  =======  =======  =======

The worst setup path is the WREADY fan-out to ``u_spill.u_writer.m_axi_wdata[184]``. The
memory-port classes had the following worst slack in sign-off's timing at SS, in ps: WREADY
+9.1, AWREADY +23.5, ARREADY +16.8, inputs +20.0 and outputs +96.3. The path-class report on
the flow's own extraction read them 3 to 4 ps better (+12.4, +23.9, +20.2, +21.4 and +96.6).
The reset crossings keep their fixed 938 ps bound with a mean tree latency of 352.3 ps at
SS, the one from ``rst_link_n`` with +25.6 ps and the one from ``rst_core_n`` with +46.2 ps.
Port-register skew was 15.6 ps against the 30 ps limit, clock skew 47.7 ps and the clock-pin
slew at TT 29.3 ps.

4. Layout figures
=================

The layout figures are given in the following table.

=========================  ==============
Figure                     csb_port-1200
=========================  ==============
Die area, goal 76,000 um2  75,537.5 um2
Placed cells               80,491
Cell area                  13,057 um2
Utilization                51.1%
Signal wire                876,150 um
Power, TT, workload        132.6 mW
Leakage                    2.62 mW
IR drop                    1.09% (7.6 mV)
DRC, judged violations     0
=========================  ==============

Of the 132.6 mW, 103.7 mW are the SRAMs' power and 9.4 mW the clock trees. The power is 9.0%
above the base's 121.6 mW at 1,066 MHz (run r13). The cells take 28.9 mW against the base's
25.1 mW, 15% more, of which the clock's ratio of 12.6% gives most.

5. Not checked
==============

The antenna check has no rules in the kit. The SRAMs' timing and power views are typical
only, so the SRAM paths, the power and the IR drop are estimates. The layout that the release
run rebuilds differs from this one in its clock buffer sizes, so its figures are checked
against these by the record check of run r18.
