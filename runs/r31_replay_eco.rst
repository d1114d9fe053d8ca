..
   ----------------------------------------------------------------------------
   r31_replay_eco.rst : replay ECO and sign-off of all three
   ----------------------------------------------------------------------------

=============================================================
Run r31, the replay ECO and the sign-off of all three
=============================================================

1. What was run
===============

The work build was rebuilt from the committed files first: the release netlist, the release
1.2 base, the frame-number and configuration-type ECOs and both layouts of ``csb_port-1200``
gave the SHA-256 digests that run r30 records, so the starts of the new ECO are release 1.4's
databases. ``eco/replay_fix.tcl`` then ran on the delivered base at 0.938 ns and on
``csb_port-1200``'s final layout at 0.833 ns, and the pin ECO ran unchanged on the new base.
One ``make signoff`` of the work build at commit a259cff, with ``--record`` added to each
sign-off run so that runs/signoff.csv takes the figures that the ECO moved, gave SIGNOFF PASS
for all three revisions, 29 checks each, and every own check passed. It took 2 hours 14
minutes, and memory with swap peaked at 45.2 GB.

2. Tests before and after
=========================

The ring-count and lineless-frame tests were run on release 1.4's RTL and routed netlists and
on the patched RTL and new routed netlists. The results are given in the following table.

==========================================  ==============================  ==========================
Case                                        Release 1.4, RTL and netlist    Patched RTL and netlist
==========================================  ==============================  ==========================
ring count ``shrink``                       FAIL, 5 of 11 frames sent       pass
ring count ``stored``                       FAIL, buffers 0 and 1 skipped   pass
ring count ``drop``                         FAIL, 5 of 9 frames sent        pass
ring count ``shrink_stored``                FAIL, buffer 4 skipped          pass
ring count ``hold``                         pass (old step)                 pass
ring count ``refused``                      pass (old step)                 pass
lineless frame ``sweep``                    FAIL, 36 of 41 sent             pass, 41 of 41
lineless frame ``short``                    FAIL, 58 of 260 sent at 0.938   pass, 260 of 260
==========================================  ==============================  ==========================

The first form of the patch had no capture flag, and its ``hold`` case failed on the RTL::

    ring count MISS: case hold: link: camera frames replayed in the order 0 2 3 4 5, expected 0 1 2 3 4 5

A review of the change had shown the case: a claim restarted at buffer 0 found that buffer
FREE and was answered while the previous frame's writes were outstanding, and the restart
made the replay pointer jump over that frame. The flag was added, and the first sign-off of
that form (stopped after the base and ``csb_port-1200`` had passed all but their record
checks) was not used.

3. Figures
==========

The sign-off command's figures are given in the following table.

==============================  ============  ============  ===============
Figure                          Base          ECO           ``csb_port-1200``
==============================  ============  ============  ===============
Setup at SS                     +23.3 ps      +38.8 ps      +9.2 ps
Hold                            +9.8 ps       +10.2 ps      +8.1 ps
Cell area                       12,941 um2    13,052 um2    13,118 um2
Change against the start        0.44%         2.79%         0.43%
Power                           122.32 mW     122.39 mW     133.19 mW
==============================  ============  ============  ===============

The base ECO added 294 cells (36 registers) and removed 53, and ``csb_port-1200``'s added 283
(36 registers) and removed 62; no start cell moved or changed size. The frame-number,
configuration-type, ring-count and lineless-frame tests passed in all 63 runs on the three
routed netlists, each at its revision's period.

4. Not checked
==============

The mutant check left a survivor in the capture flag of camera 2 (bit 2 of the value set at
OP_CLAIM_WRITE), since the ``hold`` case uses one camera, and the survivor of earlier releases
in ``u_cap1.fs_ok``. No layout picture and no hand-off view was made from this build, the
release run of one ``make signoff`` from a fresh clone was not made, and CI was not run on the
landed commit before the stop.
