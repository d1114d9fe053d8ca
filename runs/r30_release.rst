..
   ----------------------------------------------------------------------------
   r30_release.rst : release run of release 1.4
   ----------------------------------------------------------------------------

===============================
Run r30, release run of 1.4
===============================

1. What was run
===============

A fresh clone of commit 01b99b0 in the project's folder, with ``build/`` a link to an empty
cache folder, ran one ``make signoff`` from 19:25:22. It built the release netlist, the netlist
of the frozen RTL with the frame-number patch and the reference netlist of the RTL with both
patches, then ran two lanes: the release base, the frame-number and configuration-type ECOs on
it and the ECO revision on cores 0 to 6, and ``csb_port-1200``, laid out from the frame-number
netlist and given the configuration-type ECO on its routed layout, on cores 7 to 14, each
sign-off run with 7 jobs. It ended at 22:25:14 with exit status 0, after 2 hours 59 minutes 52 seconds (10,792 s).

The machine's used memory, sampled every 10 seconds, was 0.7 GB before the run and peaked
at 43.0 GB, 23 minutes in, while both lanes' sign-off runs had started; nothing else ran
beside it. The machine had a
16 GB swap file for this run, and it was not used (0 bytes at every sample read).

1.1 The first try
-----------------

The same run was started first at commit 18e50f9, at 18:40:29, and stopped after 39 minutes,
when ``csb_port-1200``'s coverage check had failed. The frame-number test, which the
revision's configuration runs beside the testbench since commit 534cc6d, ran there for the
first time at 0.833 ns, and its ``response`` case failed on its own precondition::

    ERROR coverage     1 of 2 items passed, 1481 s
        error run: run case=response of csb_frame_number_tb does not pass: BENCH FAIL
    frame number MISS: bench: channel 0, read answered at edge 10483, due edge 10482
    frame number: case response, 80 link resets, 64 numbers given back, 12 flushed, 22 misses

The test queued its register read 23 core edges before the FS offer, a lead that holds at
0.938 ns, but the read's words cross on the link clock, so at 0.833 ns the read was answered up
to two edges after the offer (``D-3 to D--2`` in its summary), the FS no longer waited behind
the response, and the expected numbers of the sweep no longer held. Commit 056578c makes the
lead a time, 21.574 ns rounded to whole edges at the run's period (23 edges at 0.938 ns, 26 at
0.833 ns). Then all three cases passed at 0.938 and 0.833 ns on the RTL with both patches in
both simulators (Verilator as the sign-off command builds it, and the simulator of the
project's own checks), with the read answered one to six edges before the offer at 0.833 ns,
and in the latter all three failed at both periods on the frozen RTL (12, 32 and 40 misses). At 0.938 ns the test is unchanged, so
the base's and the ECO revision's runs see the same test as in run r29. The first try's
memory peaked at 45.8 GB, 17 minutes in, with no swap on the machine then; the swap file was
added before the second start.

2. Verdicts
===========

The sign-off command's verdicts were the following::

    SIGNOFF PASS csb_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran and passed in every configuration, since the clone lay in the project's
folder. Each functional ECO's frozen check passed against its own start, the release base of
release 1.3 for the base and the routed layout of release 1.2 for ``csb_port-1200``, with 0
changes to ports, pins, outline, clock tree and placement beyond the eight new clock sinks
that its exceptions list; the ECO revision's passed against the new delivered base. The
change goals were 0.2077% for the base and 0.2003% for ``csb_port-1200`` (at most 0.5%) and
2.78% for the ECO revision (at most 3%). The equivalence check proved all three routed
netlists equal to the reference netlist, and the RTL check to the RTL with both patches. The
record check passed in each revision against runs/signoff.csv, whose figures come from run
r29; the release run did not rewrite them. Excerpts of the base's log and of its record
follow::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 739 s
    PASS  coverage     3 of 3 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 3884 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    setup_slack_ns    0.023348, recorded as 0.023348 (within 0.0188)
    fix_change_pct    0.20766, recorded as 0.20766 (within 0.00415)

The mutant check of the base and of ``csb_port-1200`` caught 29 of 30 mutants (96.7%) and 19
of 20 control mutants (95%). In both the survivors are the two outside the patches that run
r29 left in the base (the frame table's base step and a capture unit's FS check, README); the
survivor in the configuration-type patch's lines, which the test's ``gaps`` case was written
for, and the three that had survived ``csb_port-1200``'s run in run r29 were caught. Line and
branch coverage were 99.2% and 97.9% in both.

Every figure of the base's and ``csb_port-1200``'s reports that run r29 gave equals it: setup,
hold and shift slack in every corner, cell area, placed cells, change counts, skew, clock-pin
slew, IR drop and capture rate. So does every figure of the ECO revision's report that run r29 gave: setup +45.6 ps at SS, hold +10.2 ps at FF, 1,909 cells added, 122 resized, 143 moved and 264 removed (2.78%), and its cell area of 13,017.6 um2. The work build of run r29 was lost with its machine
before this run, so the databases were not compared byte for byte; their SHA-256 digests are
given in section 6 for the next comparison.

3. Timing
=========

The sign-off command's worst slack of each mode and corner is given in the following table,
in ps.

==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
Check           Base SS  Base TT  Base FF  ECO SS   ECO TT   ECO FF   1200 SS  1200 TT  1200 FF
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
func setup      +23.3    +154.1   +216.4   +45.6    +154.4   +215.3   +8.7     +91.3    +134.9
func hold       +31.7    +17.9    +10.2    +27.3    +17.9    +10.2    +28.2    +16.3    +8.4
shift setup     +654.1   +754.9   +807.9   +654.0   +754.9   +807.9   +507.5   +623.7   +686.5
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======

The base's worst setup path is the capture unit's packet-start signal that the
configuration-type ECO added, the ECO revision's the ``rst_core_n`` crossing into the link domain's reset synchronizer and ``csb_port-1200``'s the WREADY
fan-out, as in run r29. Port-register skew is 19.3, 19.8 and 12.9 ps. The memory-port
paths of ``csb_port-1200`` (``make grade-port-paths``, part of the run) have +13.7 ps on the
WREADY fan-out, +23.7 ps on AWREADY, +12.4 ps on ARREADY, +15.4 ps on the other inputs and
+64.7 ps on the outputs.

4. Own checks
=============

The project's own checks on each routed layout are given in the following table.

================================  ==============  ==============  ==============
Check                             Base            ECO             csb_port-1200
================================  ==============  ==============  ==============
Scan shift, 16 chains             0 wrong bits    0 wrong bits    0 wrong bits
Four-state, RTL and netlist       pass            pass            pass
SLVT share                        0% of 78,176    0% of 79,821    0% of 79,554
Clock-tree slew, 50 ps            pass, 41.86 ps  pass, 42.05 ps  pass, 46.24 ps
Frame-number test, 3 cases        pass            pass            pass
Configuration-type test, 10       pass, 0.938 ns  pass, 0.938 ns  pass, 0.833 ns
Memory-port paths, 515 ps         not in the run  not in the run  pass, +12.4 ps
================================  ==============  ==============  ==============

The scan-shift check found 19,397 scan flip-flops in 16 chains in each layout.

5. Views, pictures and CI
=========================

After the run, ``make views``, ``make eco-views`` and ``make views-1200`` wrote the hand-off
views of the three revisions from the release build's folders, one corner a session, and
``make views-load``, ``make eco-views-load`` and ``make views-1200-load`` read them back as the
chip reads them, each at SS and FF in both modes, and the GDS with the kit's cells. All
passed: each model holds 2,028 arcs (465 setup, 465 hold, 1,090 clock-to-output), every one
of the 1,026 signal pins lies on its edge, and the GDS holds the 20 SRAMs as black boxes and
all pin labels. The base's worst slack through its models at SS is +25.4 ps on the camera
interface and at least +50.8 ps on the others. No flow stage ran again for them.

``make pictures`` and ``make pictures-1200`` drew the release build's layouts:
r30_base_routed.png, r30_eco_routed.png, r30_1200_routed.png and r30_base_small.png. They
differ from run r29's pictures only in their titles.

The continuous-integration check of commit 01b99b0 is given in section 5.1.

5.1 CI
------

After the release run a fresh clone of commit 01b99b0 in the project's folder ran
``.ci/run`` with an empty home folder and passed in 11 minutes 20 seconds (680 s), with nothing
else running, the lock check among its items. A first attempt of this check was started with
the environment emptied as well as the home folder; it stopped in synthesis, since the flow
platform's location is given by the machine's environment, and is not counted.

6. Digests
==========

The first 16 hexadecimal digits of the SHA-256 digest of each stage output of the release
build are given in the following table. A later build of commit 01b99b0 must give the same.

==================================================  ================
File                                                SHA-256, first 16
==================================================  ================
``synth/csb_port.v``, release netlist               a4fdcea0d87ee9e9
``frame_synth/csb_port.v``, frame-number netlist     b8f6426a76b37e12
``reference/csb_port.v``, reference netlist          6b15e118b90723b1
``flow/6_final.odb``, release base                   8252de1ec3d4f131
``frame_fix/6_final.odb``, frame-number ECO          6927637289365909
``config_type_fix/6_final.odb``, delivered base      79319c161634324b
``config_type_fix/final.def``                        d29b80f142b92b03
``config_type_fix/final.v``                          6faaab3cf13a497b
``eco/6_final.odb``, ECO revision                    a3fe21b6569390dd
``eco/final.def``                                    0e3c2d7cf68e07bb
``grade1200/6_final.odb``, 1,200 MHz layout          65bc39fbdb99c145
``grade1200_config_type/6_final.odb``, its ECO       98da07f507e31ce4
``grade1200_config_type/final.def``                  7a8cb6a3fb5651cb
==================================================  ================

7. Not checked
==============

The antenna check has no rules in the kit. The SRAMs' timing and power views are typical
only, so paths through them, the power and the IR drop are estimates. The flow's own
equivalence checker was not run; the sign-off command's equiv and rtl checks prove every
routed netlist. The memory-port paths of the base and the ECO revision are not part of
``make signoff``; run r29 read them on the sign-off command's parasitics. The release build
was not compared byte for byte with run r29's (section 2).
