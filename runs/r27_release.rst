..
   ----------------------------------------------------------------------------
   r27_release.rst : release run of release 1.3
   ----------------------------------------------------------------------------

===============================
Run r27, release run of 1.3
===============================

1. What was run
===============

A fresh clone of commit 0a150ca in the project's folder, with ``build/`` a link to an empty
cache folder, ran one ``make signoff`` from 09:52:31. It built the release netlist and the
reference netlist of the patched RTL, then ran two lanes: the release base, the frame-number
ECO on it and the ECO revision on cores 0 to 6, and ``csb_port-1200`` beside them on cores 7
to 14, each sign-off run with 7 jobs. It ended at 13:02:35 with exit status 0, after 3 hours
10 minutes 4 seconds (11,404 s).

The machine's used memory, sampled every 10 seconds, was 0.7 GB before the run and peaked at
43.3 GB, 17 minutes in, while both lanes' sign-off runs were under way and a testbench was
being compiled beside them (two simulator builds of the RTL at 4 jobs, 10:00 to 10:14). From
25 minutes on, with nothing else running but a few checks of a minute or less, the peak was
38.9 GB, 53 minutes in. Run r24's peak was 38.0 GB.

``scripts/compare_builds.py`` compared the release build with the work build of run r26 and
with the release 1.2 build of run r24. The results are given in the following table. The GDS
files were compared with their time stamps blanked.

=========================================  ==================  ==================
Stage outputs                              Against r26         Against r24
=========================================  ==================  ==================
Release netlist and the 13 base stages     equal               equal
Reference netlist                          equal               equal, to the 1,200 MHz netlist
Delivered base (frame-number ECO), 4       equal               not in r24
ECO revision, 4                            equal               not compared
``csb_port-1200``, 13 stages and GDS       equal               equal
=========================================  ==================  ==================

The release base's GDS (``flow/final.gds``) is not written by ``make signoff``, since the
delivered base is the ECO's own folder, so it was not compared.

2. Verdicts
===========

The sign-off command's verdicts were the following::

    SIGNOFF PASS csb_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran this time and passed in every configuration (3, 2 and 2 items), since the
clone lay in the project's folder. The base's frozen check passed against the release 1.2
routed base, with the eight new clock sinks as its only exceptions, and its change goal at
0.18% (at most 0.5%); the ECO revision's passed against the delivered base, with its goal at
2.74% (at most 3%). The equivalence check proved both delivered netlists and that of
``csb_port-1200`` equal to the reference netlist, and the RTL check to the patched RTL. The
record check passed on each revision against runs/signoff.csv, whose figures come from runs
r21, r23 and r26; the release run did not rewrite them. Excerpts of the base's log and of two
of its record items follow::

    PASS  frozen       6 of 6 items passed, 842 s
    PASS  slack        36 of 36 items passed, 2030 s
    PASS  mutants      2 of 2 items passed, 4359 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    setup_slack_ns    0.039843, recorded as 0.04715 (within 0.0188)
    fix_change_pct    0.1772, recorded as 0.17721 (within 0.00354)

Every figure of the three reports equals that of runs r26 (base and ECO revision) and r24
(``csb_port-1200``), but for the simulation times.

3. Timing
=========

The sign-off command's worst slack of each mode and corner is given in the following table,
in ps.

==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
Check           Base SS  Base TT  Base FF  ECO SS   ECO TT   ECO FF   1200 SS  1200 TT  1200 FF
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
func setup      +39.8    +155.0   +216.3   +44.7    +153.4   +215.6   +10.0    +92.0    +134.2
func hold       +31.7    +17.9    +10.2    +31.7    +17.9    +10.2    +23.6    +15.9    +8.4
shift setup     +654.1   +754.9   +807.9   +654.0   +754.9   +807.9   +507.5   +623.7   +686.5
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======

The base's worst setup path is the FS-write report into
``u_repacer.u_sender.item_fs_written[1]``, the ECO revision's the ``rst_core_n`` crossing and
``csb_port-1200``'s the WREADY fan-out, as in runs r26 and r24. Port-register skew is 19.3,
19.6 and 12.9 ps. The memory-port paths of ``csb_port-1200`` (``make grade-port-paths``, part
of the run) have +14.3 ps on the WREADY fan-out, +24.3 ps on AWREADY, +13.0 ps on ARREADY,
+16.0 ps on the other inputs and +64.1 ps on the outputs.

4. Own checks
=============

The project's own checks on each routed layout are given in the following table.

===========================  ==============  ==============  ==============
Check                        Base            ECO             csb_port-1200
===========================  ==============  ==============  ==============
Scan shift, 16 chains        0 wrong bits    0 wrong bits    0 wrong bits
Four-state, RTL and netlist  pass            pass            pass
SLVT share                   0% of 78,014    0% of 79,623    0% of 79,395
Clock-tree slew, 50 ps       pass, 41.86 ps  pass, 41.98 ps  pass, 46.24 ps
Frame-number test, 3 cases   pass            pass            pass
Memory-port paths, 515 ps    not in the run  not in the run  pass, +13.0 ps
===========================  ==============  ==============  ==============

The placed cells of each layout by kind, from ``scripts/cell_kinds.tcl`` on the release
build's DEF files, are given in the following table, against the 59,820 cells of the
reference netlist.

==================  ======  ======  =============
Kind                Base    ECO     csb_port-1200
==================  ======  ======  =============
Registers           19,389  19,389  19,389
Logic               43,013  43,214  44,341
Clock-tree cells    1,979   1,979   1,958
Hold cells          8,753   9,290   9,046
Repair buffers      4,434   5,262   4,235
Port buffers        250     293     230
Tie cells           196     196     196
Placed              78,014  79,623  79,395
==================  ======  ======  =============

The layouts are, byte for byte (section 1), those drawn in r26_base_routed.png and
r26_eco_routed.png and, for ``csb_port-1200``, in r21_1200_routed.png, so no new picture was
drawn.

5. Views and CI
===============

The views of both delivered databases were written and read back in run r26 from layouts
that are the same byte for byte as the release run's, and those of ``csb_port-1200`` in run
r24; they were not written again.

After the release run a fresh clone of commit 906a379 in the project's folder ran
``.ci/run`` and passed in 14 minutes 18 seconds (858 s), with the lock check among its items
and the configuration-type listed miss reported as expected; three cell counts of a minute
each (section 4) ran beside it in its first minutes. Commits after 0a150ca add the configuration-type test, which stays in as a listed
miss (README), its make target and the specification's text, and change no RTL, constraint or
layout script.

6. Not checked
==============

The antenna check has no rules in the kit. The SRAMs' timing and power views are typical
only, so paths through them, the power and the IR drop are estimates. The flow's own
equivalence checker was not run in this run; it ended inconclusive on the delivered base in
run r26, and the sign-off command's equiv and rtl checks prove every netlist. The memory-port
paths of the base and the ECO revision are not part of ``make signoff``; run r26 read them on
the sign-off command's parasitics.
