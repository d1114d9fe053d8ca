..
   ----------------------------------------------------------------------------
   r10_eco_signoff.rst : ECO revision on the signed-off base
   ----------------------------------------------------------------------------

=========================================
Run r10, ECO revision on the r09 base
=========================================

1. What was run
===============

``make eco`` at commit a1aa8a4 on the routed base of run r09, then
``signoff run signoff/csb_port_eco.toml --record`` from 03:30 to 05:07, beside
run r09. The project's own checks and the equivalence of the routed netlist
against the RTL (``make equivalence-eco``) ran on the same layout and passed.

2. Verdicts
===========

The verdict was SIGNOFF FAIL, with 28 checks passed and one failed:

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst
          u_spill.u_r_skid.seen_data[64]$_DFF_P_/D 0.3353 ns (at most 0.32),
          port_buffer15113/Y 0.3342 ns (at most 0.32)

The port-buffer item passed, as in the base. Frozen passed all 7 items, the
3% goal passed at 1.71%, and slack, clocks, equiv, rtl, routing, DRC and LVS
passed.

3. Figures
==========

The ECO's change, as the frozen check counts it, was 995 cells added, 151
resized, 262 moved and 458 removed, 1.71% of the base's 82,149 placed cells,
with 2,924 nets routed again. The run's timing at the 515 ps budget is given
in the following table, in ps.

============  ======  ======  ======
Check         SS      TT      FF
============  ======  ======  ======
func setup    +13.0   +130.8  +180.0
func hold     +27.9   +19.1   +11.9
shift setup   +659.0  +758.0  +809.7
shift hold    +27.9   +19.1   +11.9
============  ======  ======  ======

Port-register skew was 22.2 ps and clock-pin slew 32.5 ps, IR drop 1.18%.
On the command's SS parasitics the memory-port paths had the slack of the
revision note (WREADY fan-out +43.6 ps, the worst).

4. Cause and fix
================

One moved read-return net, from its port buffer at the new pin to its
register at mid-height, reached 335 ps of slew at SS where the limit is
320 ps. The ECO's repair on extracted wires read it below the limit and left
it. That round now runs repair_design with 10% of each slew limit in hand;
on the same base it buffered two more nets and resized four cells. Run r11
checks the result.
