..
   ----------------------------------------------------------------------------
   r32_release.rst : release run of release 1.5
   ----------------------------------------------------------------------------

===============================
Run r32, release run of 1.5
===============================

1. What was run
===============

A fresh clone of commit 59423bd in the project's folder, with ``build/`` a link to an empty
cache folder, ran one ``make signoff`` from 18:01:25. It built the release netlist, the netlist
of the frozen RTL with the frame-number patch and the reference netlist of the RTL with the
three patches, then ran two lanes: the release base, the frame-number, configuration-type and
replay ECOs on it and the ECO revision on cores 0 to 6, and ``csb_port-1200``, laid out from
the frame-number netlist and given the configuration-type and replay ECOs on its routed
layout, on cores 7 to 14, each sign-off run with 7 jobs. It ended at 20:00:14 with exit status
0, after 1 hour 58 minutes 48 seconds (7,128 s).

The machine's used memory with swap, sampled every 5 seconds, peaked at 45.6 GB, 13 minutes
in, while both lanes' sign-off runs had started. After ``csb_port-1200``'s lane had ended, its
hand-off views, their loads and the layout pictures ran on cores 7 to 14 beside the ECO
revision's sign-off run (section 5).

1.1 The first try
-----------------

The same run was started first at commit ba67313, at 16:49, and stopped after 69 minutes, when
the base's and ``csb_port-1200``'s verdicts had come out as SIGNOFF FAIL on the lock check
alone::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 9 locked files are missing or changed: tb/csb_ref_pkg.sv

The race case of the ring-count test had changed the reference model, so that its ring
pointer stepped by the wrap rule and a raced write could reach the old ring. The model is
locked, so commit 59423bd puts it back as it was and does both in the test itself: the model
takes the raced BUF_COUNT write only once the raced frame has completed, and the test then
steps the model's ring pointer by the wrap rule. The case passed again on the patched RTL at
both periods and on the three routed netlists of the work build, and failed on the RTL whose
claims never set the restart flag. Every other figure of the first try equalled run r31's.

2. Tests added since run r31
============================

Three cases were added to the directed tests after run r31, and each was run on an RTL with
one fault put in by hand in a copy outside the repository, to see it fail. The results are
given in the following table.

========================  ==========================================  =====================================
Case                      RTL with the fault                          Patched RTL and routed netlists
========================  ==========================================  =====================================
ring count                camera 2's capture flag inverted at every   pass at 0.938 and 0.833 ns
``hold_camera2``          claim write: FAIL, 5 of 6 frames sent
ring count ``race``       claims never set the restart flag: FAIL,    pass, claims to buffer 2 at 9 or 11
                          29 of 30 frames sent at FS offset 422       offsets and to buffer 0 at the rest
lineless frame ``short``  FRAME_TIME 0 reloaded as 2^28 - 1: FAIL,    pass, 280 of 280 frames
                          no frame sent at FRAME_TIME 0
========================  ==========================================  =====================================

The first fault is the mutant that run r31's mutant check left alive; the ``hold`` case on
camera 0 passes on it. In the ``race`` case the claim sweep moves the raced FS in steps of two
core cycles from 4 to 50 cycles after the BUF_COUNT write's packet is queued on ``link_rx``,
and the response sweep moves the held frame's last write response from 61 cycles before to 55
after the write's packet is taken (65 before to 50 after at 0.833 ns). The claim outcome is
seen at the ports; the cycle at which the write reaches the frame table is not, so the
response sweep's width, not an observation, says that it met the write in one cycle.

3. Verdicts
===========

The sign-off command's verdicts were the following::

    SIGNOFF PASS csb_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran and passed in every configuration. Each functional ECO's frozen check
passed against its own start, release 1.4's base for the base and release 1.4's final layout
for ``csb_port-1200``, with 0 changes to ports, pins, outline and placement and only the 36 new
clock sinks and the listed removed cells beyond them; the ECO revision's passed against the
new delivered base. The change goals were 0.4439% for the base and 0.4337% for
``csb_port-1200`` (at most 0.5%) and 2.7851% for the ECO revision (at most 3%). The
equivalence check proved all three routed netlists equal to the reference netlist, and the
RTL check to the RTL with the three patches. The record check passed in each revision against
runs/signoff.csv, whose figures come from run r31. Excerpts of the base's log follow::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 503 s
    PASS  coverage     3 of 3 items passed, 938 s
    PASS  slack        36 of 36 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 2541 s
    PASS  record       18 of 18 items passed, 0 s

The mutant check of the base and of ``csb_port-1200`` caught 30 of 30 mutants and 19 of 20
control mutants. The survivor is the control mutant of earlier releases in ``u_cap1.fs_ok``
(README); the survivor of run r31 in camera 2's capture flag was caught. Line and branch
coverage were 99.2% and 98.2% in both, against 99.2% and 97.9% in run r31.

Every figure of the base's and ``csb_port-1200``'s reports that run r31 gave equals it:
setup, hold and shift slack in every corner, cell area, placed cells, change counts, skew,
clock-pin slew, power, IR drop and capture rate. The delivered base's and
``csb_port-1200``'s final databases and DEFs have the SHA-256 digests of run r31's work
build (section 6).

4. Timing and own checks
========================

The sign-off command's worst slack of each mode and corner is given in the following table,
in ps.

==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
Check           Base SS  Base TT  Base FF  ECO SS   ECO TT   ECO FF   1200 SS  1200 TT  1200 FF
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======
func setup      +23.3    +154.6   +216.1   +38.8    +155.1   +213.6   +9.2     +91.2    +134.8
func hold       +31.7    +17.9    +9.8     +27.3    +17.9    +10.2    +28.2    +16.3    +8.1
shift setup     +655.0   +755.5   +808.3   +655.0   +755.5   +808.3   +507.5   +623.7   +686.5
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======

The base's worst setup path is the capture unit's packet-start signal of release 1.4, the ECO
revision's the sender's FS-write report ``item_fs_written[1]`` from ``u_repacer.xrst_q`` and
``csb_port-1200``'s the WREADY fan-out. Port-register skew is 19.2, 19.5 and 12.9 ps. The
memory-port paths of ``csb_port-1200`` (``make grade-port-paths``, part of the run) have +12.6
ps on the WREADY fan-out, +22.6 ps on AWREADY, +11.3 ps on ARREADY, +14.3 ps on the other
inputs and +65.8 ps on the outputs. ``scripts/port_paths.tcl`` read the base's and the ECO
revision's classes on this run's SS parasitics after the run; the ECO note, section 7, gives
them.

The project's own checks on each routed layout are given in the following table.

================================  ==============  ==============  ==============
Check                             Base            ECO             csb_port-1200
================================  ==============  ==============  ==============
Scan shift, 16 chains             0 wrong bits    0 wrong bits    0 wrong bits
Four-state, RTL and netlist       pass            pass            pass
SLVT share                        0% of 78,417    0% of 80,072    0% of 79,775
Clock-tree slew, 50 ps            pass, 43.09 ps  pass, 43.01 ps  pass, 46.24 ps
Frame-number test, 3 cases        pass            pass            pass
Configuration-type test, 10       pass            pass            pass
Ring-count test, 8 cases          pass            pass            pass
Lineless-frame test, 2 cases      pass            pass            pass
Memory-port paths, 515 ps         not in the run  not in the run  pass, +11.3 ps
================================  ==============  ==============  ==============

The directed tests ran at 0.938 ns on the base and the ECO revision and at 0.833 ns on
``csb_port-1200``. The scan-shift check found 19,433 scan flip-flops in 16 chains in each
layout.

5. Views, pictures and CI
=========================

``make views-1200``, ``make views`` and ``make eco-views`` wrote the hand-off views of the three revisions
from the release build's folders, one corner a session, and ``make views-1200-load``, ``make
views-load`` and ``make eco-views-load`` read them back as the chip reads them, each at SS and FF in both
modes, and the GDS with the kit's cells. All passed: each model holds 2,028 arcs (465 setup,
465 hold, 1,090 clock-to-output), every pin lies on its edge, and the GDS holds the 20 SRAMs
as black boxes and all 1,028 pin labels on their pins. The worst slack through the models is
given in the integration notes, section 7. No flow stage ran again for them.

``make pictures`` and ``make pictures-1200`` drew the release build's layouts:
r32_base_routed.png, r32_eco_routed.png, r32_1200_routed.png and r32_base_small.png.

After the run a fresh clone of commit a2f5df7, which differs from 59423bd in documents and run
records only, ran ``.ci/run`` with an empty home folder and passed in 7 minutes 26 seconds
(446 s), with nothing else running, the lock check and the ring-count and lineless-frame
tests at 0.938 and 0.833 ns among its items.

6. Digests
==========

The first 16 hexadecimal digits of the SHA-256 digest of each stage output of the release
build are given in the following table. A later build of commit 59423bd must give the same.

==================================================  ================
File                                                SHA-256, first 16
==================================================  ================
``synth/csb_port.v``, release netlist               a4fdcea0d87ee9e9
``frame_synth/csb_port.v``, frame-number netlist    b8f6426a76b37e12
``reference/csb_port.v``, reference netlist         3523c1e71b3bc579
``flow/6_final.odb``, release base                  8252de1ec3d4f131
``frame_fix/6_final.odb``, frame-number ECO         6927637289365909
``config_type_fix/6_final.odb``, release 1.4 base   79319c161634324b
``replay_fix/6_final.odb``, delivered base          70d3cbd685e130fc
``replay_fix/final.def``                            1d9c6c8d38af5af1
``replay_fix/final.v``                              0f4f154f2df4efe6
``eco/6_final.odb``, ECO revision                   f5be132207c2efed
``eco/final.def``                                   94d2df9a9ff8140a
``grade1200/6_final.odb``, 1,200 MHz layout         65bc39fbdb99c145
``grade1200_config_type/6_final.odb``, first ECO    98da07f507e31ce4
``grade1200_replay_fix/6_final.odb``, final         3e67fc80e1e61fe0
``grade1200_replay_fix/final.def``                  b6e155b7e52394b3
==================================================  ================

The release netlist, the frame-number netlist and every database up to release 1.4's equal
run r30's digests, and every file of the table equals run r31's work build.

7. Not checked
==============

The antenna check has no rules in the kit. The SRAMs' timing and power views are typical
only, so paths through them, the power and the IR drop are estimates. The flow's own
equivalence checker was not run; the sign-off command's equiv and rtl checks prove every
routed netlist. The memory-port paths of the base and the ECO revision are not part of
``make signoff``; ``scripts/port_paths.tcl`` read them after the run. The read-back latency
bound that specification section 2.3 now gives was derived, not run.
