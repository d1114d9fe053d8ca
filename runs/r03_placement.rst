..
   ----------------------------------------------------------------------------
   r03_placement.rst : synthesis and placement of the fixed RTL
   ----------------------------------------------------------------------------

=====================================
Run r03, placement of the fixed RTL
=====================================

1. What was run
===============

``make detail_place`` at commit 11a8c0f, after the RTL fixes found by the
bench, the four-state check and the protocol models. Synthesis, floorplan,
scan swap, power grid, global placement, stitching and detailed placement ran
at eight threads with the memory-port budget at 515 ps and ideal clocks.
``make flow-check equivalence-placed early`` followed on the placed design.

2. Figures
==========

The run gave the following figures. r02 is the placement of the earlier RTL.

========================  ===================  ===================
Figure                    r02                  r03
========================  ===================  ===================
Cells after synthesis     58,709               59,846
Flip-flops                19,365               19,381
Standard-cell area        11,109 um2 scanned   9,785 um2 synthesized
Setup WNS, clk_core       +35.2 ps             +43.4 ps
Setup TNS                 0                    0
Setup WNS, clk_link       not read             +1,423 ps
Placed utilization        48.8%                49.5%
Routing estimate          2 tracks over        6 tracks over, 6 gcell edges
SLVT share                0%                   0%
========================  ===================  ===================

The floorplan check passed on every item, among them 15 ``clk_core`` chains
of 1,262 or 1,263 registers and one ``clk_link`` chain of 450. The placed
netlist was proved equal to the RTL with ``scan_en`` held at 0.

3. Worst paths
==============

The tightest paths at placement are the configuration read-back mux and the
capture units' byte counters, both logic depth. The timing report reads

::

   u_config.resp_data[25]      slack  +43.39 ps
   u_cap1.bytes_total[20]      slack  +44.06 ps
   u_cap0.bytes_total[21]      slack  +47.04 ps

4. Memory-port paths
====================

``scripts/port_paths.tcl`` read the placed DEF with placement parasitics and
ideal clocks at each memory-port budget. The READY fan-out to the output
registers' load enables (finding R9) meets at both.

=================================  =========  =========
Worst setup slack, ps              at 420 ps  at 515 ps
=================================  =========  =========
``m_axi_wready`` to 290 W enables  +228.2     +133.2
``m_axi_awready``                  +188.2     +93.2
``m_axi_arready``                  +244.6     +149.6
R and B inputs                     +381.0     +286.0
AXI4 outputs                       +276.3     +181.3
=================================  =========  =========

5. Weaknesses found
===================

The scan swap and repair leave 18,443 of the 19,381 scan flip-flops as RVT
cells, although the plan asks for LVT flip-flops. Timing meets with them;
whether LVT flip-flops help after the clock tree is open. The equivalence
job treats an X of the RTL as either value.

6. Not checked
==============

Clock trees, routing, parasitics and the sign-off timing were not run on
this placement, so the slack above rests on ideal clocks and estimated wires.
