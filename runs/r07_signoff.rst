..
   ----------------------------------------------------------------------------
   r07_signoff.rst : whole sign-off with the reset crossings by mode
   ----------------------------------------------------------------------------

===========================================
Run r07, whole sign-off, reset pins by mode
===========================================

1. What was run
===============

The layout of commit 053a6d8 (reset crossings by mode, read-return pin
registers at mid-height, strong reset port buffers), built at 01:36 to 01:44,
then ``signoff run signoff/csb_port.toml --record`` from 01:48 to 03:07 with
an empty pending list. The run wrote runs/signoff.csv. The project's own
checks ran on the same layout at 01:40.

2. Verdicts
===========

The verdict was SIGNOFF FAIL, with 27 checks passed and one failed:

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad
          between: rst_link_n

Slack, clocks, sdc, constrained and exceptions passed in both modes. Routing
read 0 violations, DRC 0 besides 78,772 markers in the rules that stock
blocks break too, and LVS passed with the SRAMs as black boxes. The scan
shift through the 16 chains (0 wrong bits), the four-state runs on RTL and
netlist and the SLVT share check (0%) passed.

3. Figures
==========

The run's timing is given in the following table, in ps.

============  ======  ======  ======
Check         SS      TT      FF
============  ======  ======  ======
func setup    +14.2   +131.2  +194.2
func hold     +32.9   +19.4   +7.9
shift setup   +658.7  +756.2  +806.5
shift hold    +32.9   +19.4   +7.9
============  ======  ======  ======

The worst functional setup paths at SS are the reset crossings: rst_core_n
to u_rst_core_in_link.first_stage at +14.2 ps and rst_link_n to
u_rst_link_in_core.first_stage at +53.3 ps, then capture CRC paths at
+58.5 ps. The mean ``clk_core`` arrival was 368 ps at SS, against 340 ps in
run r06, so the reset bound, which counts the reset input delay from that
mean, has 28 ps less. Clock skew was 51.9 ps, port-register skew 20.6 ps and
clock-pin slew 31.5 ps at TT. The layout had 82,177 placed cells in
13,177 um2 at 51.3% utilization, 878,164 um of signal wire, 121.6 mW and an
IR drop of 1.18%.

On this layout, with the sign-off command's SS parasitics, the memory-port
paths have the following slack (``scripts/port_paths.tcl``), in ps.

=========  ======  ======
Paths      420 ps  515 ps
=========  ======  ======
WREADY     +139.9  +44.9
AWREADY    +161.8  +66.8
ARREADY    +148.4  +53.4
inputs     +180.0  +85.0
outputs    +235.9  +140.9
=========  ======  ======

.. image:: r07_routed.png
   :width: 200

4. Cause and fix
================

``rst_link_n`` had no port buffer, because its loads were buffers when the
tree stage buffered the inputs, and repair later put the other domain's first
stage on the port's own net beside a slew buffer. The input buffering is now
a procedure of the backend settings that the tree stage, both repair rounds
of the route stage and both repair rounds of the ECO run, so that no repair
can leave a port without its buffer.
