..
   ----------------------------------------------------------------------------
   r11_eco_partial.rst : slew fix of the ECO revision, partial sign-off
   ----------------------------------------------------------------------------

=======================================
Run r11, ECO slew fix, partial sign-off
=======================================

1. What was run
===============

``make eco`` at commit 8634c54 on the r09 base, then ``signoff run
signoff/csb_port_eco.toml --only slack,electrical,frozen`` from 05:11 to 05:27.
The project's own checks (16 chains with 0 wrong bits, four-state runs, 0%
SLVT of 82,688 cells) and ``make equivalence-eco`` (equivalent) ran on the same
layout. A whole run did not fit in the time left, so the other checks rest on
run r10, whose layout differs by two buffers and four resized cells.

2. Verdicts and figures
=======================

All three checks passed:

    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

The change to the base was 997 cells added, 151 resized, 262 moved and 458
removed, 1.72% of 82,149, with 2,925 nets routed again. The timing at the
515 ps budget is given in the following table, in ps.

============  ======  ======  ======
Check         SS      TT      FF
============  ======  ======  ======
func setup    +12.3   +130.3  +180.0
func hold     +27.2   +19.1   +11.9
shift setup   +659.0  +758.0  +809.7
shift hold    +27.2   +19.1   +11.9
============  ======  ======  ======

The memory-port paths at SS on this run's parasitics had +43.6 ps on the
WREADY fan-out (the worst), +50.7 and +46.2 ps on the AWREADY and ARREADY
fan-outs, +61.7 ps on the other inputs and +85.5 ps on the outputs.

3. Not checked
==============

The whole sign-off run of this revision, with the bench, coverage, mutants,
equivalence, crossings, routing, DRC, LVS, power, IR and the goals, has not
been made on this layout. It stands in signoff/pending.
