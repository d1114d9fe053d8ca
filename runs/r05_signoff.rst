..
   ----------------------------------------------------------------------------
   r05_signoff.rst : first whole sign-off run
   ----------------------------------------------------------------------------

==============================
Run r05, first whole sign-off
==============================

1. What was run
===============

``signoff run signoff/csb_port.toml`` at commit 077a778, started at 23:05 on
the routed files in build/flow. The layout stages of run r04 rewrote
final.def and final.gds at 23:12 and 23:13, while this run was reading them,
so its layout and deck results are not those of one database. The run was
stopped before drc, routing, clocks, sdc, constrained, exceptions, mutants
and goals had reported, to land the work; those checks count as not passed.

2. Verdicts
===========

The checks that reported are given in the following table.

============  =======  ===================================================
Check         Verdict  Lines of the report
============  =======  ===================================================
lock          pass     2 of 2
design        pass     14 of 14
bench         pass     15 of 15
coverage      pass     3 of 3 (99.3% of lines, 98.1% of branches)
gatesim       pass     22 of 22
size          pass     2 of 2
structure     pass     7 of 7
equiv         pass     6 of 6, with scan_en = 0
rtl           pass     6 of 6
crossings     fail     ``other/rst_core_n``: the shift-mode entry matches no
                       crossing (shift mode is not searched)
placement     pass     4 of 4
macros        pass     15 of 15
grid          pass     7 of 7
parasitics    pass     3 of 3
corners       pass     11 of 11
electrical    fail     ``port_buffers``: rst_core_n, rst_link_n (the earlier
                       DEF; r04's final DEF passes)
slack         fail     ``hold/shift/*``: -89.5 ps at SS on rst_link_n (the
                       earlier DEF; r04 reads -59.0 ps)
power         pass     4 of 4
ir            pass     2 of 2: 1.01% on VDD, 0.95% on VSS (estimate, SRAM
                       power as stated in the limits)
lvs           fail     ``gds/wires``, ``gds/cells``: the GDS and the DEF
                       differ, as the files were rewritten during the run
============  =======  ===================================================

Functional timing at SS met with +39.1 ps of setup and +24.5 ps of hold in
this run.

3. Fixes that followed
======================

The shift-mode crossing entry was removed (commit b697ea6). The LVS result
needs a run on one database. The shift hold misses are those of run r04.
