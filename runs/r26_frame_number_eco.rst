..
   ----------------------------------------------------------------------------
   r26_frame_number_eco.rst : frame-number ECO and sign-off of both databases
   ----------------------------------------------------------------------------

===========================================================================
Run r26, the frame-number ECO and the sign-off of the base and ECO revision
===========================================================================

1. What was run
===============

In the work build, on the release 1.2 layouts that run r24 made, ``make reference`` applied
the patch in eco/ to a copy of the frozen RTL and synthesized it as the release's netlist. The
reference netlist came out byte for byte equal to run r24's ``csb_port-1200`` netlist, 59,820
cells. ``scripts/compare_builds.py --folders synth,flow`` found the release base's netlist and
all 13 layout outputs equal to those of the release 1.2 build, so the ECO started from release
1.2's routed base. ``make frame-fix`` then ran ``eco/frame_number.tcl`` (commit ff805fa) on
8 threads in under two minutes, and ``make eco`` ran the unchanged pin ECO script on its
database. A second run of the frame-number ECO in another folder gave the same database, DEF
and netlist, byte for byte.

Both revisions were signed off in whole runs of the sign-off command side by side, with the
configurations of commit e89df88: the base on cores 8 to 14 with 7 jobs (72 minutes) and the
ECO revision on cores 0 to 6 with 7 jobs (73 minutes). The project's own checks (scan shift,
four-state RTL and netlist, SLVT share, clock-tree slew and the frame-number test) ran on
both routed layouts, the memory-port classes were read by ``scripts/port_paths.tcl`` on each
run's SS parasitics, and ``scripts/cell_kinds.tcl`` counted the placed cells by kind.

2. The ECO's timing, three tries
================================

The first form decoded the sender's FS write with four gates, one per channel, on the
sender state's next-state net, which arrives at 1,146 ps at SS. Placed at the centre of their
other pins, those gates stood far from the net's driver, whose load rose from 2.6 to 7.0 fF,
and the reports missed by 44 ps after repair. The second form took that net into one gate
and decoded the channel after it, and missed by 21 ps, two gates and a 12 fF wire after the
late net. The third, which landed, decodes the channel from early registers first and meets
the next-state net in the last gate of each report, and the placement pulls eight times
harder toward a late net's other pins, so those gates stand beside its driver. It met with
+19.0 ps on the flow's extraction, and +39.8 ps at sign-off.

Two repair settings were set by what the runs showed. Hold repair at a 4 ps margin, with no
changed path short of it, still padded 41 endpoints in the capture units and the line store,
so it now runs only where a changed register misses the margin (the worst had 13.1 ps). Setup
repair at a 15 ps margin inserted 174 buffers on the reset copies to gain 19 ps that were not
needed, so the margin is 5 ps, which only the new paths miss.

3. Verdicts
===========

The verdicts of the two whole runs were the following::

    SIGNOFF PASS csb_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL csb_port (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): fix_change_pct

The base failed only its record check, because its new change goal had no recorded figure.
``signoff run signoff/csb_port.toml --only frozen,placement,goals --record`` then wrote that
figure and the base's new cell area (12,889.8 um2) into runs/signoff.csv; that partial run's
goals item could not judge the bench figure, which it does not measure. The equivalence
check proved both routed netlists equal to the reference netlist and the RTL check to the
patched RTL; the frozen check of the base passed
with its only exceptions the eight new clock sinks, and that of the ECO revision against the
delivered base.

4. Change
=========

The frozen checks counted the changes given in the following table.

=========================  ======================  ===================
Figure                     Frame-number ECO        Pin ECO
=========================  ======================  ===================
Start, placed cells        77,876                  78,014
Added                      138                     1,873
Resized                    0                       122
Moved                      0                       143
Removed                    0                       264
Nets routed again          422                     3,660
Goal figure                0.18% (at most 0.5%)    2.74% (at most 3%)
=========================  ======================  ===================

The 138 cells are 8 scan flip-flops, 119 gates (64 frame-number selects, 55 of the select
terms, flags and FS decode) and 11 inverters. The new registers' clock leaves and places in
the scan chains, traced from the routed netlist, are given in the following table.

=====================================  ====================  =====  ==================
Register                               Leaf                  Chain  Place from scan_in
=====================================  ====================  =====  ==================
``g_channel[0].u_channel.fs_unsent``   ``clknet_leaf_336``    8      789
``g_channel[1].u_channel.fs_unsent``   ``clknet_leaf_337``    9      502
``g_channel[2].u_channel.fs_unsent``   ``clknet_leaf_337``    9      506
``g_channel[3].u_channel.fs_unsent``   ``clknet_leaf_336``    9      500
``u_sender.item_fs_written[0]``        ``clknet_leaf_333``    5      863
``u_sender.item_fs_written[1]``        ``clknet_leaf_333``    7      738
``u_sender.item_fs_written[2]``        ``clknet_leaf_333``    7      440
``u_sender.item_fs_written[3]``        ``clknet_leaf_333``    7      740
=====================================  ====================  =====  ==================

Each leaf drives registers of the re-pacer, and each new register follows the chain link that
it was placed beside, so chains 5 and 8 gained one register each and chains 7 and 9 three. The placed cells of the delivered base by kind, from
``scripts/cell_kinds.tcl``, are given in the following table, against the 59,826 cells of the
release synthesis.

==================  ======  ======
Kind                Cells   Share
==================  ======  ======
Registers           19,389  24.9%
Logic               43,013  55.1%
Clock-tree cells    1,979   2.5%
Hold cells          8,753   11.2%
Repair buffers      4,434   5.7%
Port buffers        250     0.3%
Tie cells           196     0.3%
Placed              78,014
==================  ======  ======

5. Timing
=========

The sign-off command's worst slack of each mode and corner is given in the following table,
in ps, beside release 1.2's (run r24).

==============  ==========  ========  ========  ========  ========  ========  ========
Check           Base SS,    Base SS   Base TT   Base FF   ECO SS    ECO TT    ECO FF
                r24
==============  ==========  ========  ========  ========  ========  ========  ========
func setup      +47.2       +39.8     +155.0    +216.3    +44.7     +153.4    +215.6
func hold       +31.7       +31.7     +17.9     +10.2     +31.7     +17.9     +10.2
shift setup     +654.1      +654.1    +754.9    +807.9    +654.0    +754.9    +807.9
==============  ==========  ========  ========  ========  ========  ========  ========

The base's worst setup path runs from ``u_repacer.rst_q`` through the sender's next-state
logic into ``u_repacer.u_sender.item_fs_written[1]`` (+39.8 ps), and the four FS-write
reports and channel 2's flag are its five worst register paths (+39.8 to +42.3 ps). The two
reset crossings give +45.3 and +55.9 ps. In the
ECO revision the reset crossing is worst (+44.7 ps), then the ``rst_link_n`` crossing and a
sender path into ``fifo_wr_data`` (+60.9 ps), and the ARREADY fan-out (+63.1 ps). Port-register
skew is 19.3 and 19.6 ps, and the clock-pin slew at TT 29.8 and 30.1 ps.

The memory-port classes at SS (``scripts/port_paths.tcl``) are given in the following table,
in ps.

===============  ============  ============  ============
Paths            Base, 420 ps  Base, 515 ps  ECO, 515 ps
===============  ============  ============  ============
WREADY fan-out   +202.7        +107.7        +103.1
AWREADY fan-out  +171.4        +76.4         +64.6
ARREADY fan-out  +157.7        +62.7         +55.3
Other inputs     +211.4        +116.4        +67.6
Outputs          +262.3        +167.3        +133.8
===============  ============  ============  ============

No path of these classes changed, but the port budgets' reference register, the one whose
clock arrives nearest the tree's mean, did: the eight new sinks moved the mean, and the
sign-off command now takes ``u_cap0.g_entry[2].g_lane[3].lane_word[22]`` in the base where
release 1.2 took ``u_line_store.write_row[2]``. Against run r23 the script reads every input
class about 6 ps worse and the outputs about 6 ps better, and in the ECO revision it reads
the ARREADY class 7.8 ps worse than the sign-off command.

6. The project's own checks
===========================

The results on both routed layouts are given in the following table.

==================  =============================================  =============================================
Check               Base                                           ECO revision
==================  =============================================  =============================================
Scan shift          16 chains, 0 wrong bits                        16 chains, 0 wrong bits
Four-state          RTL and netlist pass                           RTL and netlist pass
SLVT share          0.00% of 78,014 cells                          0.00% of 79,623 cells
Clock-tree slew     41.86, 36.54, 34.57 ps at SS, TT, FF, 0 over   41.98, 36.70, 34.72 ps at SS, TT, FF, 0 over
Frame-number test   free and full pass (13 s and 17 s)             free and full pass (13 s and 21 s)
==================  =============================================  =============================================

The same frame-number test fails on the release 1.2 base netlist (run r25).

7. The response case
====================

Both whole runs' mutant checks passed, but one survivor lay in the patch's own lines: the
sender's TX_SHORT condition of the FS-write report stuck at 1. Such a design fires the report
on any beat loaded while the scheduler's last packet was an FS, which at the ports means the
beats of a configuration response sent while an FS waits, and it then loses that FS's number
at a link reset where the specification gives it back. The free and full cases never send a
register read near an FS offer, so they could not see it.

The test's new ``+case=response`` (commit 76d8195) first leaves an FS as the scheduler's last
packet by a reset at D - 1, then times a register read so that it is answered at Q, three to
one edges before the next FS offer, and sweeps a link reset from Q + 2 to Q + 10 and once at
Q + 52. The waiting FS enters the FIFO at Q + 10, so resets up to Q + 7 must give its number
back, and the response must arrive whole or not at all. The two rows of the timing table in
section 5.6 of the specification that this needs were added with it. The results are given in
the following table.

=================================  ====================  =====================================
Design                             response case         free and full cases
=================================  ====================  =====================================
Frozen RTL                         FAIL, 40 misses       FAIL, 12 and 32 misses
Patched RTL                        pass                  pass
Patched RTL with the survivor      FAIL, 16 misses       pass
Release 1.2 routed base netlist    FAIL, 40 misses       FAIL, 12 and 32 misses
Delivered base, ECO revision       pass                  pass
1,200 MHz routed netlist (r24)     pass                  pass
=================================  ====================  =====================================

With the new case in the configuration, ``signoff run signoff/csb_port.toml --only
lock,design,bench,coverage,mutants`` passed, and the survivor was caught::

    PASS  mutants      2 of 2 items passed, 691 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release

The five survivors that remain (two in the capture units' queue pointers, one in the spill
reader's idle report, one in the frame table's base step and one in a capture unit's FS
check) lie outside the patch, and the same ones survived in release 1.2's run r23. Two more
directed tests were then written from the specification and run against the sign-off
command's mutated design, each mutant selected by its number, as the following table gives.

===========================  ==========================================  ===================
Test                         What it does                                Survivors caught
===========================  ==========================================  ===================
``csb_capture_queue_tb``     a dropped line queued ahead of a short one  both queue-pointer
                             with five line-store writers, and lines     mutants
                             held in the write channel while the ring
                             shrinks, every camera through every
                             descriptor entry
``csb_readback_tb``          STOP of each channel while the others       the idle-report
                             stream long read-back bursts                mutant
===========================  ==========================================  ===================

The survivor in a capture unit's FS check cannot change an output: its stuck term matters
only with a frame's end pending, no claim open and no push, and the claim handshake never
reaches that state, which the command's proof cannot see because it cuts the units apart.
The survivor in the frame table's base step only makes each claim after the first three
core cycles slower, with the same addresses, and the specification bounds no claim latency.
Both stay as survivors. With the two tests in the base's configuration, ``signoff run
signoff/csb_port.toml --only lock,design,bench,coverage,mutants`` passed, and only those two
survived::

    PASS  mutants      2 of 2 items passed, 458 s
            note: survivor 9 (all): csb_frame_table.sv:235: u_frame_table.op_state[0] stuck at 1 in 'if (done_valid) begin', in the logic of u_frame_table.base_step
            note: survivor 105 (control): csb_capture.sv:321: '~term_pending | term_push' stuck at 1 in '~claim_req & (~term_pending | term_push)', in the logic of u_cap1.fs_ok

A probe bench written for the capture test found that a camera long packet of data type 0x39
inside a captured frame is written to the frame memory as a line, where section 5.1 of the
specification says it is not stored. No project test checks it yet, and this release does not
change the RTL.

8. Views, the 1,200 MHz layout and CI
=====================================

``make views``, ``make eco-views`` and their loads passed on both databases, in both modes at
SS and FF, with every interface's slack positive through the models (Integration Notes,
section 7). ``make grade-final`` rebuilt ``csb_port-1200`` from the reference netlist under its
new folder names, and ``scripts/compare_builds.py --folders grade1200`` found all 13 stage
outputs equal to run r24's. A fresh clone of commit e89df88 inside the project's folder passed
``.ci/run`` in 17 minutes 8 seconds, with other runs on the machine, and its stages up to
detailed placement of the base and of ``csb_port-1200`` equal those of release 1.2. A fresh
clone of commit 7322282, with the response case, passed it in 14 minutes 24 seconds on an
otherwise idle machine, and one of commit 754ca28, with the capture queue and read-back tests
as well, in 13 minutes 34 seconds.

9. What was not run or is open
==============================

- No whole run of the base has yet given SIGNOFF PASS: its record figure was written after
  run r26, and the release run is to come.
- The flow's own equivalence checker, run on the delivered base's routed netlist against the
  patched RTL (``make eqcheck-eco`` with the frame-number ECO's database), ended inconclusive
  after 16 minutes, finding no relation for 3,334 registers, as it did on run r21's netlists
  with split clock gates. The sign-off command's equiv and rtl checks prove both netlists.

The pictures r26_base_routed.png and r26_eco_routed.png beside this record show both layouts,
cells by unit and pins by interface.
