..
   ----------------------------------------------------------------------------
   r29_config_type_eco.rst : configuration-type ECO and sign-off of all three
   ----------------------------------------------------------------------------

====================================================================
Run r29, the configuration-type ECO and the sign-off of all three
====================================================================

1. What was run
===============

In the work build, ``make reference`` synthesized the RTL with both patches into
``build/reference`` (59,777 cells, 19,397 registers), and the 1,200 MHz revision's make
synthesized the frame-number copy alone into ``build/frame_synth``. Before the ECO ran,
``scripts/compare_builds.py`` compared the rebuilt stages with the release run r27's build:
the release netlist, the 12 stage outputs of the release 1.2 base that r27 built, the
frame-number netlist (``build/frame_synth`` against r27's ``patched_synth``), release 1.3's
base (``frame_fix``) and all 13 stages of ``csb_port-1200`` were equal, byte for byte (GDS
with its time stamps blanked). The base's ``final.gds``, which ``make signoff`` does not build,
was not compared.

``eco/config_type.tcl`` (commit 534cc6d) then ran on release 1.3's base at 0.938 ns and on
``csb_port-1200``'s routed layout at 0.833 ns, each in under two minutes on 7 or 8 threads,
and the pin ECO ran unchanged on the new base. A second run of the base's ECO in another
folder gave the same database and DEF, byte for byte.

One ``make signoff`` of the work build then signed off all three revisions in two lanes, with
the configurations of commit 7d6f156. The ``csb_port-1200`` lane was killed by the kernel's
out-of-memory handler 13 minutes in, when a layout stage was started beside the two lanes by
mistake, and was run again on its own (``make signoff-1200``) while the base lane went on.
Each revision then failed only its record check, and ``signoff run --only
frozen,placement,goals,slack --record`` on the base and ``--only frozen,placement,goals
--record`` on ``csb_port-1200`` and the ECO revision wrote their new figures into
runs/signoff.csv (commits 46a90b0 and later). The whole ``make signoff`` took 3 hours 13
minutes (11,605 s) in the work build, where the layouts were up to date, and ended with exit
status 2, from the record checks and the killed lane. Memory peaked at 47.8 GB at the moment of
the out-of-memory kill, with the stray layout stage beside the two lanes; the rerun of the
``csb_port-1200`` lane took 99 minutes beside the base lane.

2. How the ECO finds its nets
=============================

The patch's registers and gates are built from the capture units' registers by name, as in
run r26. The packet registers, though, load at a line start and update on a line's payload
word, and synthesis merges both signals into the unit's logic, so they have no name. The
script's net finder ``eco/type_nets.py`` simulates the start's netlist on 65,536 random register
states and takes every net whose value equals one of the two signals, or the line check, or
their complements, in every state. The line start is read from the DT register, which loads at
a line start and holds otherwise. The loads of those nets that lead only to the packet
registers move to the new signals, and a gate that leads to them and to other logic is copied.

Three tries were needed. The first used 16,384 states with even odds on every register but
the framing registers. On the base its routed netlist passed a random comparison with the
reference netlist, but the sign-off command's proofs then failed::

    FAIL  rtl          5 of 6 items passed, 1987 s
        fail registers: 3 of 19425 registers' next states differ from the RTL: u_cap0.ev_crc_error, u_cap3.remain[0], u_cap3.remain[1]

In ``csb_port-1200`` the comparison found ``u_cap0.remain[0]`` wrong in one state of 16,384.
The cause was nets taken for the line start that are the line start and a condition that
even odds almost never make false: one net was the line start with "more than four bytes
remain", which needs 14 register bits at zero to fail. The second try put the patterns into
four blocks, in which the units' other registers take even odds, lean towards 0, lean towards
1, and in the last every register takes even odds, and used 65,536 states. That removed the
false nets on both starts, and the comparison found one register left in ``csb_port-1200``
(``u_cap3.remain[15]``), whose logic rebuilt the line start from its own gates. The third try
added the check that names such registers: with the found nets driven by a new start, a
register whose next value is not the load there gets a select of its own. Both routed
netlists then passed the comparison and the sign-off command's equiv and rtl checks. The
net finder stops with a failure where a target is set in too few states to tell nets apart or no
net carries it, and its first run stopped so, with 4 line starts in 16,384 states.
``scripts/cell_change.py`` was seen to fail on a file with no placed cells.

3. Verdicts
===========

The verdicts of the whole runs were the following::

    SIGNOFF FAIL csb_port (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
        fail fix_change_pct: 0.20766, recorded as 0.17721 (within 0.00354)
        fail setup_slack_ns: 0.023348, recorded as 0.04715 (within 0.0188)
    SIGNOFF FAIL csb_port-1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): fix_change_pct
    SIGNOFF FAIL csb_port-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
        fail eco_change_pct: 2.7809, recorded as 2.7171 (within 0.0543)

Every other check passed in all three, the lock check among them. The equivalence check
proved each routed netlist equal to the reference netlist and the RTL check to the RTL with
both patches. The frozen check of each functional ECO passed against its own start, with the
eight new clock sinks as its only exceptions, and that of the ECO revision against the new
base. The mutant check of the base and ``csb_port-1200`` left one survivor in the patch's lines
(``is_data & config_payload`` held at 1 in the payload flag), which the test's tenth case
(``gaps``, commit 85bb936) now catches: it fails on that mutant with 8 misses and passes on
the design. ``csb_port-1200``'s run also left three mutants that the frame-number, capture
queue and read-back tests catch in the base's run, since its configuration ran only the
configuration-type test beside the testbench; commit 534cc6d adds the three.

4. Change
=========

The frozen checks counted the changes given in the following table.

=========================  =====================  =====================  ===================
Figure                     Type ECO, base         Type ECO, 1200         Pin ECO
=========================  =====================  =====================  ===================
Start, placed cells        78,014                 79,395                 78,176
Added                      162                    159                    1,909
Resized                    0                      0                      122
Moved                      0                      0                      143
Removed                    0                      0                      264
Nets routed again          422                    443                    3,758
Goal figure                0.21% (at most 0.5%)   0.20% (at most 0.5%)   2.78% (at most 3%)
=========================  =====================  =====================  ===================

By kind, ``scripts/cell_change.py`` on the start's and the final DEF gives 8 registers, 133
gates, 20 inverters and 1 buffer in the base, and 8 registers, 132 gates and 19 inverters in
``csb_port-1200``. In the base they are the 120 gates and 8 inverters of the patch's logic, 7
inverters for register values that the start lacked, 26 copies of gates on the payload word
and one repair buffer. In ``csb_port-1200`` 22 copies (5 on the line start and 17 on the
payload word) and the select of ``u_cap3.remain[15]`` with its inverter take the place of the
base's. The new registers' clock leaves and scan places are given in the following table, for
the base.

========================================  ======================  =============================================
Register                                  Leaf                    Scan place
========================================  ======================  =============================================
``u_cap0.config_payload``                 ``clknet_leaf_116``     after ``u_cap0.ls_wr_data[17]``
``u_cap0.config_check``                   ``clknet_leaf_104``     before ``u_line_store.read4_select[1]``
``u_cap1.config_payload``                 ``clknet_leaf_143``     after ``u_spill.u_writer.read_walk[1]``
``u_cap1.config_check``                   ``clknet_leaf_146``     after ``u_cap3.wp[2]``
``u_cap2.config_payload``                 ``clknet_leaf_140``     before ``u_cap2.line_open``
``u_cap2.config_check``                   ``clknet_leaf_140``     after ``u_cap3.cur_start[5]``
``u_cap3.config_payload``                 ``clknet_leaf_120``     before ``u_cap1.fifo_count[2]``
``u_cap3.config_check``                   ``clknet_leaf_150``     after ``u_repacer.u_sender.ls_rd_bank[1]``
========================================  ======================  =============================================

Chains 1 and 3 gained two registers each and chains 6 to 9 one each, and the scan shift
through all 16 chains of each routed netlist gave 0 wrong bits. Together with the
frame-number ECO, the delivered base differs from the release 1.2 base by 300 added cells
(16 registers, 252 gates, 31 inverters, 1 buffer), and none resized, moved or removed, 0.39%
of 77,876. Against release 1.3's ECO revision, the new ECO revision has 366 cells added, 359
resized, 1,703 moved and 168 removed, by name: the pin ECO's repair names its buffers and hold
cells in order, so the same names land on other cells, and the name-by-name count overstates
the change, whose own figure against its base is 2.78% as in release 1.3's 2.74%.

The placed cells of each layout by kind, from ``scripts/cell_kinds.tcl``, are given in the
following table.

==================  ======  ======  ======
Kind                Base    ECO     1200
==================  ======  ======  ======
Registers           19,397  19,397  19,397
Logic               43,166  43,369  44,492
Clock-tree cells    1,979   1,979   1,958
Hold cells          8,753   9,312   9,046
Repair buffers      4,435   5,279   4,235
Port buffers        250     289     230
Tie cells           196     196     196
Placed              78,176  79,821  79,554
==================  ======  ======  ======

5. Timing
=========

The sign-off command's worst slack of each mode and corner is given in the following table,
in ps, beside release 1.3's (run r27).

==============  ========  ========  ========  ========  ========  ========  ========  ========
Check           Base r27  Base SS   Base FF   ECO SS    ECO FF    1200 r27  1200 SS   1200 FF
==============  ========  ========  ========  ========  ========  ========  ========  ========
func setup      +39.8     +23.3     +216.4    +45.6     +215.3    +10.0     +8.7      +134.9
func hold       +10.2     +31.7     +10.2     +27.3     +10.2     +8.4      +28.2     +8.4
shift setup     +654.1    +654.1    +807.9    +654.0    +807.9    +507.5    +507.5    +686.5
==============  ========  ========  ========  ========  ========  ========  ========  ========

The base's worst setup path now runs from ``u_cap0.word_sot`` through the line start and the
new packet-start gate (a NOR2 with nine loads and a 126 ps slew) to ``u_cap0.crc_acc[15]``,
+23.3 ps. The script's own extraction read it at +5.2 ps, within its 5 ps repair margin, so
repair left it. The pin ECO's repair, at a 15 ps margin, took it up in the ECO revision, whose
worst path stays the ``rst_core_n`` reset crossing (+45.6 ps, +44.7 ps in release 1.3), and
its worst memory-port path is the ARREADY fan-out (+64.0 ps, +63.1 ps in release 1.3). In ``csb_port-1200`` the worst path stays a WREADY fan-out path into
``u_spill.u_writer.m_axi_wdata[178]`` (+8.7 ps, from +10.0 ps), and the worst path into the
packet registers reads +5.9 ps on the script's extraction. Port-register skew is 19.3 ps in
the base and 12.9 ps in ``csb_port-1200``, and the clock-pin slew at TT 29.8 and 27.3 ps.

6. The project's checks
=======================

Scan shift (0 wrong bits in 16 chains), the four-state runs, the SLVT share (0%), the
clock-tree slew (worst 41.86 ps in the base, 42.05 ps in the ECO revision and 46.24 ps in
``csb_port-1200``, limit 50 ps),
the frame-number test in its three cases and the configuration-type test in its nine cases
passed on each routed netlist, and at 1,200 MHz the memory-port paths (13.7, 23.7, 12.4, 15.4 and 64.7 ps for the WREADY, AWREADY and ARREADY fan-outs, the inputs and the outputs). The
configuration-type test on the routed netlists of release 1.3 (the base, the ECO revision of
run r27 and ``csb_port-1200``) failed every case, and its tenth case, run on its own, passed on
the three new routed netlists and failed on the three old ones.

7. Not checked
==============

The whole sign-off runs used the nine cases of the configuration-type test; the tenth case and
``csb_port-1200``'s three further benches are in the configuration since, and run in the next
whole run. The hand-off views of all three revisions were written from the new databases and loaded as
the chip reads them (each model 2,028 arcs, every pin on its edge, the GDS with the 20 SRAMs as
black boxes and all 1,028 pin labels), all passing. The flow's own equivalence checker was not run on the
new databases.
