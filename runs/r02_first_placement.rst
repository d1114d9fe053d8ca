..
   ----------------------------------------------------------------------------
   r02_first_placement.rst : first floorplan and placement at full size
   ----------------------------------------------------------------------------

==============================
Run r02, first placement
==============================

1. What was run
===============

Floorplan, scan swap, power grid, global placement, scan stitching and
detailed placement (``make detail_place``, eight threads) on the netlist
synthesized from the working-tree RTL of 2026-12-25 20:38 (sha256
a64eb301...), with the memory-port budget at 515 ps. Clocks were ideal.
Two runs on the same netlist gave the same slack.

2. Figures
==========

The placed design gave the following figures.

========================  ==================================================
Figure                    Value
========================  ==================================================
Die, core                 138.89 x 542.70 um, 134.57 x 538.38 um (3.91:1)
Utilization               48.0% at the floorplan, 48.8% placed
Standard cells            65,674 (7,261 from repair), 14,001 taps, 20 macros
Setup WNS, TNS            +35.2 ps, 0 (SS, ideal clocks)
Hold                      -7.2 ps (not repaired at this stage)
Routing estimate          2 overflowing tracks on 2 gcell edges
Scan chains               15 of 1,261 on ``clk_core``, 1 of 450 on ``clk_link``
Floorplan check           pass
========================  ==================================================

3. Causes and fixes
===================

An earlier placement of the 20:13 netlist read -118 ps on
``u_link_rx.cfg_req_addr[3]`` to ``u_config.q_addr[3]``, a configuration
request held across the clock crossing that the constraints timed as a
plain path. Repair spent itself there and left the capture units at -85 ps.
The crossing's held data got its maximum-delay bound in
``constraints/crossings.tcl``, and the capture paths then closed.

Timing-driven placement turned ``scan_en``, held at 0 in functional mode,
into a chain 33 buffers deep. The flow now leaves ``scan_en`` and the
temporary scan-input ties untouched during placement, and repair builds an
eleven-level tree for it. Sorting each chain by y alone gave chains up to
5.8 mm long where a stripe crossed a bank column; ordering in 1.08 um bands
cut the total chain wire from 38.6 to 29.6 mm.

4. Worst paths
==============

The tightest paths are inside the capture units and come from logic depth,
not wire. The following lines are from the timing report.

::

   u_cap1.word_data[3] -> u_cap1.crc_acc[10]     +35.2 ps  (32-bit CRC-16 update)
   u_cap*.bytes_total adders                    +43 to +48 ps
   m_axi_wready -> W output register enables     +84 ps at 515 ps

5. Not checked
==============

Hold was not repaired, and the clock tree, routing and sign-off timing were
not run on this placement. The IR-drop figure of the placement stage (1.25%)
is an estimate with a guessed activity and is not used.
