..
   ----------------------------------------------------------------------------
   r24_release.rst : release run of release 1.2
   ----------------------------------------------------------------------------

===============================
Run r24, release run of 1.2
===============================

1. What was run
===============

A fresh clone of commit 255c27d, with ``build/`` a link to an empty cache folder, ran one
``make signoff`` from 00:47:10: the base and then the ECO revision on cores 0 to 6, and
``csb_port-1200`` beside them on cores 7 to 14, each sign-off run with 7 jobs. It ended at 03:45:00 with exit status 0,
after 2 hours 57 minutes 50 seconds (10,670 s). The machine's used memory, sampled every 10 seconds, peaked at 38.0 GB, 14 minutes in, while
both lanes' sign-off runs were under way; it was 1.9 GB before the run. In the first 98 minutes
only two short jobs ran beside it, each under two minutes on core 14: the build comparison
below and the layout pictures of section 5. From then on, after the 1,200 MHz lane had ended,
the views of section 6 were made in the work build on cores 7 to 14, and the lock check of
section 2 took a few seconds.

``scripts/compare_builds.py`` found the synthesized netlist and the base's floorplan,
placement and detailed placement (DEF and database) the same, byte for byte, as those of the
release 1.1 build of run r18; from the clock tree on the base differs, as intended. Every stage
output of the base and the ECO revision was the same as that of the work build of run r23, the
GDS with its time stamps blanked, and the routed DEF, database and netlist of
``csb_port-1200`` the same as those of run r21.

2. Verdicts
===========

The sign-off command's verdicts were the following:

    SIGNOFF PASS csb_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed on each revision: its figures lie within 2% of runs/signoff.csv, which
runs r21 and r23 wrote. The lock check was not applicable, since it found no locked files to
compare: the clone lay in the cache folder, outside the project's own folder, where the
locked files are kept. ``signoff run --only lock`` on a
clone of the same commit in the project's folder passed for all three configurations (3, 2
and 2 items), and CI runs the same check. The next release run is to be made from a clone in
the project's folder.

The sign-off figures of the base and of ``csb_port-1200`` equal those of runs r23 and r21, but
for the bench's simulation time; so do the ECO revision's those of run r23. The ECO
revision passed its frozen check against the new base and its change goal at 2.72%.

3. Timing
=========

The timing is that of run r23 for the base and the ECO revision and of run r21 for
``csb_port-1200``, in ps.

==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
Check           Base SS  Base TT  Base FF  ECO SS   ECO TT   ECO FF   1200 SS  1200 TT  1200 FF
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
func setup      +47.2    +153.9   +215.6   +44.3    +154.8   +215.4   +10.0    +92.0    +134.2
func hold       +31.7    +17.9    +10.2    +31.7    +17.9    +10.2    +23.6    +15.9    +8.4
shift setup     +654.1   +754.9   +807.9   +654.0   +754.9   +807.9   +507.5   +623.7   +686.5
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======

The worst setup path at SS is the ``rst_core_n`` crossing in the base and the ECO revision and
the WREADY fan-out in ``csb_port-1200``. Port-register skew is 19.3, 19.7 and 12.9 ps. The
memory-port paths of ``csb_port-1200`` on the flow's extraction (``make grade-port-paths``, part
of the run) have +14.3 ps on the WREADY fan-out, +24.3 ps on AWREADY and +13.0 ps on ARREADY.

4. Clock-tree slew
==================

The project's clock-tree slew check read every pin of both trees at SS, TT and FF in both
modes, on its own extraction of each routed layout. The worst slew of each tree is given in
the following table, in ps; both modes read the same.

==========================  =========  =========  =========  ===============
Layout, tree                SS         TT         FF         Pins over 50 ps
==========================  =========  =========  =========  ===============
Base, ``clk_core``          41.86      36.57      34.59      0
Base, ``clk_link``          38.24      32.88      30.73      0
ECO, ``clk_core``           42.24      36.94      34.95      0
ECO, ``clk_link``           37.28      32.05      29.96      0
1200, ``clk_core``          46.24      41.45      39.89      0
1200, ``clk_link``          37.12      31.21      29.50      0
==========================  =========  =========  =========  ===============

Release 1.1 (run r16) had 71.89, 63.71 and 61.40 ps on the base's ``clk_core`` and 53.49,
51.30 and 51.09 ps on ``csb_port-1200``'s. The worst pin of the base is now the leaf buffer
``clkbuf_leaf_6__021782_/A`` below a clock gate. Run r22 gave 44.94 ps for the same layout at
SS on the flow's own parasitics; the check's extraction reads it 3.1 ps lower, as it read run
r21's layout 3.0 ps lower than run r20's reading.

The clock-gate enable pins are reported by the check and not held to the clock-path limit
(up to 198.8 ps at SS on ``u_line_store.g_group[0].u_rdata_gate.u_icg/SE``); they are data
pins.

5. Own checks
=============

===========================  ==============  ==============  ==============
Check                        Base            ECO             csb_port-1200
===========================  ==============  ==============  ==============
Scan shift, 16 chains        0 wrong bits    0 wrong bits    0 wrong bits
Four-state, RTL and netlist  pass            pass            pass
SLVT share                   0% of 77,876    0% of 79,464    0% of 79,395
Clock-tree slew, 50 ps       pass, 41.86 ps  pass, 42.24 ps  pass, 46.24 ps
Memory-port paths, 515 ps    not in the run  not in the run  pass, +13.0 ps
===========================  ==============  ==============  ==============

The routed base and ECO revision, with cells coloured by unit, are drawn in
r24_base_routed.png and r24_eco_routed.png beside this record, from the work build's layouts,
which are the same byte for byte.

6. Views
========

``make views``, ``make eco-views`` and ``make views-1200`` wrote the views in the work build,
from routed databases that are the same byte for byte as the release run's (section 1), and
``make views-load``, ``make eco-views-load`` and ``make views-1200-load`` read them as the chip
would. All twelve model sessions (three revisions, SS and FF, both modes) and the three GDS
loads passed. The worst slack through the models in functional mode is given in the
following table, in ps.

==============  ==========  ==========  ==========  ==========  ==========  ==========
Interface       Base, SS    Base, FF    ECO, SS     ECO, FF     1200, SS    1200, FF
==============  ==========  ==========  ==========  ==========  ==========  ==========
Read return     +51.5       +13.6       +16.8       +8.5        +11.0       +9.8
Read address    +58.2       +19.7       +57.6       +19.7       +16.8       +22.2
Write           +51.3       +16.7       +52.3       +17.6       +16.9       +21.3
Cameras         +25.5       +9.8        +25.5       +9.8        +24.1       +14.2
Link            +58.3       +18.2       +58.2       +18.1       +61.2       +20.4
Resets          +58.6       +18.8       +59.3       +19.3       +64.2       +23.5
Test            +70.6       +19.1       +69.4       +18.0       +26.0       +22.1
==============  ==========  ==========  ==========  ==========  ==========  ==========

The base's models give an internal clock latency at SS of 301.1 to 353.6 ps on ``clk_core``
and 324.0 to 353.6 ps on ``clk_link``, against 249.3 to 337.7 and 200.7 to 326.2 ps in run
r21, whose loads failed. The pending rows ``views_load_base`` and ``views_load_eco`` are
removed.

7. CI
=====

After the release run had ended, a fresh clone of commit b589c60 in the project's folder ran
the test command of the README (``.ci/run``) with nothing else running on the machine, and
passed in 14 minutes 25 seconds (865 s), the lock check among its items. Only the records and
documents differ from commit 255c27d.

8. Not checked
==============

The lock check was not applicable in this run (section 2). The antenna check has no rules in
the kit. The SRAMs' timing and power views are typical only, so paths through them, the power
and the IR drop are estimates. The flow's own equivalence checker was not run on these
netlists; the sign-off command's equiv and rtl checks prove them. The memory-port paths of
the base and the ECO revision are not part of ``make signoff``; run r23 read them on the
sign-off command's parasitics.
