==========================================
Camera Speed-Bridge Port ECO Revision Note
==========================================

------------
1. Revisions
------------

Release 1.5 delivers three databases built by ECO scripts on routed layouts. The base
revision is the release 1.2 routed base with three functional ECOs: the frame-number fix, so
that a link reset between an FS offer and its FIFO write gives the frame number back
(Camera Speed-Bridge Port Specification, sections 5.6 and 7.11), the configuration-type fix,
so that a camera's DT 0x39 long packet is never stored as a line and has its CRC checked
(sections 5.1 and 7.12), and the replay fix, so that the replay pointer stays on the capture
pointer's buffers across a BUF_COUNT write and a frame without lines starts at the next due
time (sections 5.2, 5.5 and 7.13). The ECO revision follows the memory subsystem's revised
floorplan on that base. Its 265 read-return pins (``m_axi_rid``, ``m_axi_rdata``,
``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rvalid`` and ``m_axi_rready``) stand in the northern
half of the east edge, between the write-channel pins, and its memory-port budget is 515 ps on
every input and output. Its RTL, netlist logic, macros, clock tree and every other pin are
those of the base revision. The method is given in the specification, section 7.8. The final
layout of ``csb_port-1200`` is its release 1.2 routed layout with the configuration-type and
replay ECOs.

``make frame-fix`` builds release 1.3's base from the release base's routed database, ``make
type-fix`` release 1.4's base from it, ``make replay-fix`` the delivered base from that,
``make eco`` the ECO revision from the delivered base and ``make grade-final`` the final
layout of ``csb_port-1200``, and ``make signoff-base``, ``make signoff-eco`` and ``make
signoff-1200`` sign them off with their own configurations. The frame-number ECO's figures
come from the sign-off run r26 of release 1.3, the configuration-type ECO's from run r29 of
release 1.4, and the other figures of this note from the sign-off run r31 of release 1.5,
unless another run is named.

--------------------
2. Frame-number ECO
--------------------

The functional ECO adds the patch's own logic to the release base, built from the base's
registers by name. The change, as the sign-off command's frozen check counts it, is given in
the following table.

=============================  ======
Cells                          Count
=============================  ======
Release base, placed           77,876
Added                          138
Resized                        0
Moved                          0
Removed                        0
Changed share                  0.18%
Nets routed again              422
=============================  ======

The 138 added cells are 8 scan flip-flops (``fs_unsent`` of each channel and
``item_fs_written[0]`` to ``[3]`` of the sender, named as in the reference netlist), 64 AO22
selects in front of the frame-number registers, 55 gates of the select terms, the flags'
next-state logic and the sender's FS decode, and 11 inverters (4 select complements and 7
register copies that the base lacked). The goal of at most 0.5% counts added, resized, moved
and removed cells against the release base's placed cells. No cell of the base moved or
changed, so the frozen check's placement, ports, pins and outline items have no change, and
its clock-tree item only the eight new sinks, which the configuration names. No clock buffer
or clock gate was added, removed, moved or resized.

Each new register joins the leaf of the nearest register of the ungated core tree
(``clknet_leaf_333``, ``336`` and ``337``) and a core scan chain where the detour through it is
shortest. Chains 5 and 8 gained one register each, and chains 7 and 9 three each, so chains 5,
7, 8, 9 and 14 now invert.

The worst slack of the base before and after the change is given in the following table, in
ps. The flow's figures are the script's own on its extraction; the sign-off figures are the
command's.

==============================  ======================  ======================
Figure                          Release base (r24)      Delivered base (r26)
==============================  ======================  ======================
Setup at SS, sign-off           +47.2 (reset crossing)  +39.8 (FS-write report)
Hold at FF, sign-off            +10.2                   +10.2
Re-pacer channel registers, SS  +178.1 (flow)           +19.0 (flow), +39.8
Re-pacer channel registers, FF  +35.8 (flow)            +36.0 (flow)
==============================  ======================  ======================

The worst setup path of the delivered base runs from ``u_repacer.rst_q`` through the sender's
next-state logic into the new FS-write report ``item_fs_written[1]``, since the report reads
that next state in its last gate. Every other path of the base keeps its release slack.

-------------------------
3. Configuration-type ECO
-------------------------

The same script adds the patch's own logic to release 1.3's base and to the routed layout of
``csb_port-1200``, each against its own start. The change, as the sign-off command's frozen
check counts it, is given in the following table.

=============================  ==============  =================
Cells                          Base            ``csb_port-1200``
=============================  ==============  =================
Start, placed                  78,014          79,395
Added                          162             159
Resized                        0               0
Moved                          0               0
Removed                        0               0
Changed share                  0.21%           0.20%
Nets routed again              422             443
=============================  ==============  =================

In the base the added cells are 8 scan flip-flops (``config_payload`` and ``config_check`` of
each capture unit, named as in the reference netlist), 120 gates of the patch's logic (the DT
decodes, the gate on ``hdr_long``, the header, last-word and next-state terms and the new
packet-start, payload-word and check signals), 7 inverters for register values that the start
lacked, 26 copies of gates that fed the packet registers and other logic, and one buffer of the
repair. In ``csb_port-1200`` there are 22 copies, and one packet register (``remain[15]`` of
camera 3), whose logic saw the line start through its own gates, has a select of its own with
its inverter. No cell of either start moved or changed, so the frozen check's placement, ports,
pins and outline items have no change, and its clock-tree item only the eight new sinks, which
each configuration names. No clock buffer or clock gate was added, removed, moved or resized.

Each new register joins the leaf of the nearest register of the ungated core tree and a core
scan chain where the detour through it is shortest. In the base chains 1 and 3 gained two
registers each and chains 6, 7, 8 and 9 one each, so chains 5, 6 and 14 now invert (section 9
of the integration notes gives the lengths).

The worst slack before and after the change is given in the following table, in ps. The
flow's figures are the script's own on its extraction; the sign-off figures are the command's.

================================  =================  =================  =================  =================
Figure                            Base, start (r27)  Base (r29)         1200, start (r27)  1200 (r29)
================================  =================  =================  =================  =================
Setup at SS, sign-off             +39.8              +23.3              +10.0              +8.7
Hold at FF, sign-off              +10.2              +10.2              +8.4               +8.4
Packet registers, SS (flow)       +57.8              +5.2               +31.5              +5.9
Packet registers, FF (flow)       +27.5              +27.5              +31.8              +29.0
================================  =================  =================  =================  =================

The worst setup path of release 1.4's base runs from ``u_cap0.word_sot`` through the line
start into the new packet-start signal and on to ``u_cap0.crc_acc[15]``, since the new gate
joins the line start late in the cycle and drives the packet registers' loads. In
``csb_port-1200`` the worst path of the packet registers runs from a camera's BUF_LINES
register through the line start to ``u_cap1.crc_acc[7]``.

Together with the frame-number ECO, release 1.4's base differs from the release 1.2 base by
300 added cells (16 registers, 252 gates, 31 inverters and one buffer) and none resized, moved
or removed, 0.39% of 77,876 (``scripts/cell_change.py``).

----------------
4. Replay ECO
----------------

The script ``eco/replay_fix.tcl`` adds the third patch's logic to release 1.4's base and to
the final layout of ``csb_port-1200``, each against its own start, and removes the replay
pointers' old next-state logic, which nothing else reads. The change, as the sign-off
command's frozen check counts it, is given in the following table.

=============================  ==============  =================
Cells                          Base            ``csb_port-1200``
=============================  ==============  =================
Start, placed                  78,176          79,554
Added                          294             283
Resized                        0               0
Moved                          0               0
Removed                        53              62
Changed share                  0.44%           0.43%
Nets routed again              571             560
=============================  ==============  =================

In the base the added cells are 36 scan flip-flops (``capturing``, ``replay_wrap`` and
``restart_pending`` of each camera, ``restart_buffer[0]`` to ``[19]`` and ``reset_on_take`` of
each replay channel, named as in the reference netlist), 211 gates, 43 inverters and, from the
repair, one buffer and three hold cells. The specification, section 7.13, breaks the gates
down by function. In ``csb_port-1200`` there are 208 gates, 33 inverters, five buffers and one
hold cell. Every removed cell is named in the frozen table of its revision's configuration.
No cell of either start moved or changed size, so the frozen check's placement, ports, pins and
outline items have no change, and its clock-tree item only the 36 new sinks. No clock buffer or
clock gate was added, removed, moved or resized.

Each new register joins the leaf of the nearest register of the ungated core tree
(``clknet_leaf_336`` to ``377`` in the base, ``clknet_leaf_172`` to ``385`` in
``csb_port-1200``) and a core scan chain where the detour through it is shortest. In the base
chains 1 and 3 gained ten registers each, chain 4 six, chain 2 five, chain 9 three and chains 5
and 8 one each, so chains 2, 6, 8, 9 and 14 now invert (section 9 of the integration notes
gives the lengths).

The worst slack before and after the change is given in the following table, in ps. The
flow's figures are the script's own on its extraction, for the paths into the registers that
the patch changes or adds; the sign-off figures are the command's.

==================================  =================  =================  =================  =================
Figure                              Base, start (r29)  Base (r31)         1200, start (r29)  1200 (r31)
==================================  =================  =================  =================  =================
Setup at SS, sign-off               +23.3              +23.3              +8.7               +9.2
Hold at FF, sign-off                +10.2              +9.8               +8.4               +8.1
Changed registers, SS (flow)        +93.4              +54.3              +92.4              +34.9
Changed registers, FF (flow)        +49.5              +39.6              +37.0              +30.9
==================================  =================  =================  =================  =================

The worst changed path of both revisions runs from a camera's BUF_COUNT register through the
claim pointer's compare into ``claim_state``, which now also reads the capture flag. Before the
repair the routed layout missed by up to 186.6 ps in the base and 384.7 ps in
``csb_port-1200``, on the new NOR4 gates that decode the operation state and a zero line count
and drive long wires, and the repair's resizing closed them. Every other path keeps its
release 1.4 slack, and the worst setup path of the base is still the capture unit's packet
start.

-------
5. Pins
-------

The moved pins are on M4 of the east edge. Their positions in each revision, read from the
revisions' abstracts, are given in the following table.

========  ================================  =================
Revision  ``m_axi_r*``, um from the south    Share of the edge
========  ================================  =================
Base      0.78 to 257.48                    0.001 to 0.474
ECO       274.14 to 540.73                  0.505 to 0.995
========  ================================  =================

In the ECO revision the pins are spread evenly over the northern half from 2 um above
mid-height, each on a free M4 track at least three tracks from every pin that stays, in the
order of their registers' height. Ten of them (``m_axi_rid``, ``m_axi_rvalid``,
``m_axi_rresp``, ``m_axi_rlast`` and two data bits) lie between 274.1 and 282.5 um, inside the
span of ``clk_core`` and ``rst_core_n`` but clear of both pins. Every other pin is where the
base has it.

-------------------------
6. Pin ECO instance delta
-------------------------

The pin ECO's change to the delivered base, as the sign-off command's frozen check counts it,
is given in the following table. A cell that was resized and moved counts in both rows.

===============================  ======
Cells                            Count
===============================  ======
Delivered base, placed           78,417
Added                            1,919
Resized                          122
Moved                            143
Removed                          264
Added, resized, moved            2.79%
Added, resized, moved, removed   3.12%
===============================  ======

The goal of at most 3% counts added, resized and moved cells, and 2.79% is measured against it,
with the frozen table's start moved to the delivered base so that it counts the pin move alone.
The added cells are buffers on the new long wires and hold cells. The moved cells are the port
buffers of the read-return inputs, which follow their pins. The removed cells are the 145 hold
cells behind those buffers, which the script takes out, and 119 cells that the later repair
removed. No clock buffer or clock gate changed, the base's split clock gates and their nets
among them, and no flip-flop was added. On release 1.4's base the same script changed 2.78% of
78,176 cells (run r30), on release 1.3's base 2.74% of 78,014 cells (run r26), on release 1.2's
base 2.72% of 77,876 (run r23), on run r21's unbounded tree 1.41% of 76,010, and in release 1.1
1.71% of 82,149.

The base names each input pin's buffer ``port_<port>`` and the hold cells behind it
``port_<port>_hold<k>``. The frozen check holds ports, clock tree, logic, placement, pins and
outline to the base, and excuses only the read-return pins and the cells named after them
(``m_axi_r*``, ``port_m_axi_r*``). Its items are given in the following table.

==========  =======================================================
Item        Result
==========  =======================================================
ports       0 changes
clock_tree  0 changes
logic       0 changes
placement   0 changes beyond those of the excepted read-return cells
pins        0 changes beyond the 265 excepted read-return pins
outline     0 changes
listed      every excepted name matches a change
==========  =======================================================

---------------------
7. Memory-port timing
---------------------

The memory-port paths at SS, on the sign-off command's extracted parasitics of each revision
in the release run r32 (``scripts/port_paths.tcl``), have the setup slack given in the
following table.

===============  ============  ============  ============
Paths            Base, 420 ps  Base, 515 ps  ECO, 515 ps
===============  ============  ============  ============
WREADY fan-out   +207.4 ps     +112.4 ps     +108.9 ps
AWREADY fan-out  +175.6 ps     +80.6 ps      +65.1 ps
ARREADY fan-out  +162.8 ps     +67.8 ps      +57.2 ps
Other inputs     +216.5 ps     +121.5 ps     +80.2 ps
Outputs          +257.7 ps     +162.7 ps     +123.8 ps
===============  ============  ============  ============

The worst memory-port slack of the ECO revision is +60.3 ps as the sign-off command reads it,
on the ARREADY fan-out to ``u_spill.u_reader.m_axi_arlen[2]``, against +64.0 ps in release
1.4. The replay ECO touched no memory-port path, but its 36 new clock sinks moved the
register that the port budgets count from, so in the base every input class reads 4.2 to 5.1
ps better and the outputs 4.6 ps worse than in release 1.4. In the ECO revision, whose pin ECO
ran again on the new base, the classes moved by -5.4 to +6.0 ps. The sign-off command, which weighs
all three corners, and the script, which loads the slow corner alone, choose that register
differently, so the two read the ARREADY class a few ps apart. The revision's worst setup path
is the sender's FS-write report, +38.8 ps. Hold is met at every corner in both revisions, +9.8
ps at FF in the base and +10.2 ps in the ECO revision. Figures that rest on the typical-only
SRAM views are estimates.
